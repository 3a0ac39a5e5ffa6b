set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

proc macro_boxes {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
    }
    lsort -real -index 1 $boxes
}

# ports of each member in bit order: a bus is listed from bit 0 up
proc interface_ports {members} {
    set ports {}
    foreach member $members {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $member} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^$member\\\[(\\d+)\\\]\$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {$bits eq {}} {
            error "pins: no port $member"
        }
        foreach item [lsort -integer -index 0 $bits] {
            lappend ports [lindex $item 1]
        }
    }
    return $ports
}

# track of a layer nearest a position along the edge
proc nearest_track {layer value} {
    set layer [$::tech findLayer $layer]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $value * $::dbu) < abs($best - $value * $::dbu)} {
            set best $track
        }
    }
    expr {$best / double($::dbu)}
}

# the pin's centre lies half its length inside the edge, so that the whole shape stays in the die
proc place_interface {ports side first} {
    set inset [expr {$::pin_length / 2.0}]
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $::pin_pitch}]
        switch $side {
            west {
                place_pin -pin_name $port -layer $::pin_layer_horizontal -location [list $inset $along] \
                    -pin_size [list $::pin_length $::pin_width]
            }
            east {
                place_pin -pin_name $port -layer $::pin_layer_horizontal -location [list [expr {$::die_width - $inset}] $along] \
                    -pin_size [list $::pin_length $::pin_width]
            }
            south {
                place_pin -pin_name $port -layer $::pin_layer_vertical -location [list $along $inset] \
                    -pin_size [list $::pin_width $::pin_length]
            }
        }
        incr index
    }
    expr {$first + ($index - 1) * $::pin_pitch}
}

proc span {ports} {
    expr {([llength $ports] - 1) * $::pin_pitch}
}

# interfaces, each in order along its edge: northwards on the west and east edges, eastwards on the south
set input_stream [interface_ports {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}]
set output_stream [interface_ports {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}]
set core_clock [interface_ports {clk rst_n}]
set register_port [interface_ports {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_rdata reg_ack reg_err}]
set tap [interface_ports {tap_tck tap_trst_n tap_tms tap_tdi tap_tdo}]
set scan [interface_ports {scan_en scan_in scan_out}]
set placed [concat $input_stream $output_stream $core_clock $register_port $tap $scan]
set signals [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
if {[lsort $placed] ne [lsort $signals]} {
    error "pins: [llength $placed] placed of [llength $signals] signal ports"
}

# input stream: west edge, centred on the input macro, which the unpacker writes from the macro's pin edge
lassign [lindex [macro_boxes $input_master] 0] - input_bottom - input_top
set first [nearest_track $pin_layer_horizontal [expr {($input_bottom + $input_top - [span $input_stream]) / 2.0}]]
place_interface $input_stream west $first

# output stream: east edge, centred in the channel between the two lowest weight banks, through which
# the output queue leaves
set weights [macro_boxes $weight_master]
lassign [lindex $weights 0] weight_left - - lowest_top
lassign [lindex $weights 1] - middle_bottom
set first [nearest_track $pin_layer_horizontal [expr {($lowest_top + $middle_bottom - [span $output_stream]) / 2.0}]]
place_interface $output_stream east $first

# south edge: the scan, TAP, core clock and register port groups in that order eastwards, the register port
# towards the weight column that it loads. On a die wide enough, clk stands on the track nearest the middle,
# where the clock trunk starts, with rst_n beside it; on a narrower one the groups start a fixed distance east
# of the east feature macro's pin channel, and clk follows them.
set feature_right 0.0
foreach box [macro_boxes $feature_master] {
    lassign $box - bottom right
    if {$bottom < $core_margin + 1.0} {
        set feature_right [expr {max($feature_right, $right)}]
    }
}
if {$south_pin_offset eq ""} {
    set clk_x [nearest_track $pin_layer_vertical [expr {$die_width / 2.0}]]
    set tap_first [expr {$clk_x - $pin_group_gap - [span $tap]}]
    set scan_first [expr {$tap_first - $pin_group_gap - [span $scan]}]
} else {
    set scan_first [nearest_track $pin_layer_vertical [expr {$feature_right + $macro_channel + $south_pin_offset}]]
    set tap_first [expr {$scan_first + [span $scan] + $pin_group_gap}]
    set clk_x [expr {$tap_first + [span $tap] + $pin_group_gap}]
}
set last [place_interface $core_clock south $clk_x]
set register_last [place_interface $register_port south [expr {$last + $pin_group_gap}]]
place_interface $tap south $tap_first
place_interface $scan south $scan_first

# no south pin in front of a macro
if {$scan_first < $feature_right || $register_last > $weight_left} {
    error "pins: south pins run from $scan_first to $register_last um, macros end at $feature_right and start at $weight_left um"
}
