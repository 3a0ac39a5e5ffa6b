source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco1_settings.tcl

set base $::env(BASE)
read_views
read_db $base/6_1_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail {message} {
    error "eco 1: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# instance names as the database holds them, with brackets escaped
proc find_inst {name} {
    $::block findInst [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
    string map {\\ {}} $name
}

proc pin {instance name} {
    set inst [find_inst $instance]
    if {$inst eq "NULL"} {
        fail "no instance $instance"
    }
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        fail "no pin $name on $instance"
    }
    return $iterm
}

# nets of the base that the change reads, each with the cell that must drive it; the names are those of
# the 1.1 database, which the base check holds to its digest
set sources {
    frame_active        _13086_   _39375_
    frame_not_ending    _11518_   u_sequencer.frame_ending$_SDFFE_PP0P_
    datapath_running    net1326   rebuffer1326
    step_idle           _24635_   _50066_
    output_space        _24633_   _50064_
    head_not_emitting   _11515_   u_sequencer.head_next_emit$_SDFF_PP0_
    input_not_next      _11516_   u_sequencer.input_next$_SDFFE_PP0P_
    pixel_full          _15043_   _41333_
    status_address_low  _14743_   _41033_
    status_address_high _14384_   _40674_
    issued_n            _11495_   u_regport.issued$_SDFF_PP0_
    write_n             _11497_   u_regport.request_write$_DFFE_PP_
    write               net967    rebuffer967
    data3_n             _02962_   {u_regport.request_data[3]$_DFFE_PP_}
    data4_n             _02963_   {u_regport.request_data[4]$_DFFE_PP_}
    response_load       net1434   rebuffer1434
    core_reset          net3215   rebuffer3265
    read_data3          _15156_   _41446_
    read_data4          _15388_   _41678_
}
set signal_net [dict create]
set signal_place [dict create]
foreach {signal name driver} $sources {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name for $signal"
    }
    set iterm [driver_of $net]
    if {$iterm eq "" || [plain [[$iterm getInst] getName]] ne $driver} {
        fail "net $name for $signal is not driven by $driver"
    }
    dict set signal_net $signal $net
    dict set signal_place $signal [centre [$iterm getInst]]
}

# the two status flops, each the free spare flop nearest to the response register of its bit, and
# their read words' loads, which move to the new read logic
set used {}
set flops [dict create]
foreach {bit flop_signal response} {3 stall_bit_n {u_regport.response_data[3]$_DFFE_PP_} 4 late_bit_n {u_regport.response_data[4]$_DFFE_PP_}} {
    set target [centre [[pin $response D] getInst]]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]] || [lsearch -exact $used [$inst getName]] >= 0} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    set flop [lindex $best 1]
    lappend used [$flop getName]
    dict set flops $bit $flop
    dict set signal_place $flop_signal [centre $flop]
}

# the change, gate by gate: a name, the kind of spare, its inputs by signal, and where its output goes
# when that is a pin of the base; the read word's bits join the response registers' data last, with an
# inverter and a NAND2, because the register port's read path has little slack in capture mode
set gates {
    due_a               nand2 {frame_active frame_not_ending}                    {}
    due_b               nand2 {datapath_running step_idle}                       {}
    due                 nor2  {due_a due_b}                                      {}
    output_blocked      nor2  {output_space head_not_emitting}                   {}
    stall_set_n         nand2 {due output_blocked}                               {}
    input_blocked       nor2  {input_not_next pixel_full}                        {}
    late_set_n          nand2 {due input_blocked}                                {}
    status_n            nand2 {status_address_low status_address_high}           {}
    write_access        nor2  {issued_n write_n}                                 {}
    status_read         nor2  {status_n write}                                   {}
    read_load_n         nand2 {status_read response_load}                        {}
    read_load           inv   {read_load_n}                                      {}
    stall_clear_data    nor2  {status_n data3_n}                                 {}
    stall_clear_n       nand2 {stall_clear_data write_access}                    {}
    stall_value         inv   {stall_bit_n}                                      {}
    stall_hold_n        nand2 {stall_value stall_clear_n}                        {}
    stall_next          aoi22 {stall_set_n stall_hold_n core_reset core_reset}   {flop 3 D}
    stall_read_term_n   nand2 {read_load stall_value}                            {}
    stall_read_old_n    inv   {read_data3}                                       {}
    stall_read          nand2 {stall_read_old_n stall_read_term_n}               {{u_regport.response_data[3]$_DFFE_PP_} D}
    late_clear_data     nor2  {status_n data4_n}                                 {}
    late_clear_n        nand2 {late_clear_data write_access}                     {}
    late_value          inv   {late_bit_n}                                       {}
    late_hold_n         nand2 {late_value late_clear_n}                          {}
    late_next           aoi22 {late_set_n late_hold_n core_reset core_reset}     {flop 4 D}
    late_read_term_n    nand2 {read_load late_value}                             {}
    late_read_old_n     inv   {read_data4}                                       {}
    late_read           nand2 {late_read_old_n late_read_term_n}                 {{u_regport.response_data[4]$_DFFE_PP_} D}
}

# nets on the register port's read path count this many times over, to keep their gates next to the
# response registers
set critical [dict create read_data3 10 read_data4 10 stall_read_old_n 10 late_read_old_n 10 stall_read 10 late_read 10]

proc sink_pin {sink} {
    lassign $sink instance name
    if {$instance eq "flop"} {
        return [[dict get $::flops [lindex $sink 1]] findITerm [lindex $sink 2]]
    }
    return [pin $instance $name]
}

# free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(inv|nand2|nor2|aoi22)$} [$inst getName] -> kind]} {
        dict lappend free $kind $inst
    }
}

# each gate first takes the free spare nearest to the middle of the cells that it joins, then gates move
# to other free spares or swap spares while that shortens the change's wire, counted as the half
# perimeter of each net it touches, with the stand-in cost for a spare of another kind
proc gate_target {gate inputs sink} {
    set points {}
    foreach signal $inputs {
        if {[dict exists $::signal_place $signal]} {
            lappend points [dict get $::signal_place $signal]
        }
    }
    if {$sink ne ""} {
        lappend points [centre [[sink_pin $sink] getInst]]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc wire_length {} {
    set total 0.0
    foreach signal [dict keys $::signal_place] {
        lassign [dict get $::signal_place $signal] x0 y0
        set x1 $x0
        set y1 $y0
        set points {}
        foreach {gate - inputs sink} $::gates {
            if {[lsearch -exact $inputs $signal] >= 0 && [dict exists $::signal_place $gate]} {
                lappend points [dict get $::signal_place $gate]
            }
            if {$gate eq $signal && $sink ne ""} {
                lappend points [centre [[sink_pin $sink] getInst]]
            }
        }
        foreach point $points {
            lassign $point x y
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
        }
        set weight [expr {[dict exists $::critical $signal] ? [dict get $::critical $signal] : 1}]
        set total [expr {$total + $weight * (($x1 - $x0) + ($y1 - $y0))}]
    }
    foreach {gate kind - -} $::gates {
        if {[dict exists $::chosen $gate] && [lindex [dict get $::chosen $gate] 1] ne $kind} {
            set total [expr {$total + $::eco_stand_in_cost * $::dbu}]
        }
    }
    return $total
}

proc fits {gate as} {
    set kind [dict get $::gate_kind $gate]
    expr {$as eq $kind || ([dict exists $::eco_stand_ins $kind] && [dict get $::eco_stand_ins $kind] eq $as)}
}

proc place_gate {gate inst as} {
    dict set ::chosen $gate [list $inst $as]
    dict set ::signal_place $gate [centre $inst]
}

set gate_kind [dict create]
foreach {gate kind - -} $gates {
    dict set gate_kind $gate $kind
}
set chosen [dict create]
set taken {}
set first_critical {}
foreach {gate kind inputs sink} $gates {
    if {[dict exists $critical $gate]} {
        lappend first_critical $gate $kind $inputs $sink
    }
}
foreach {gate kind inputs sink} $gates {
    if {![dict exists $critical $gate]} {
        lappend first_critical $gate $kind $inputs $sink
    }
}
foreach {gate kind inputs sink} $first_critical {
    lassign [gate_target $gate $inputs $sink] tx ty
    set best ""
    dict for {as spares} $free {
        if {![fits $gate $as]} continue
        foreach inst $spares {
            if {[lsearch -exact $taken $inst] >= 0} continue
            lassign [centre $inst] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty) + ($as eq $kind ? 0.0 : $eco_stand_in_cost * $dbu)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst $as]
            }
        }
    }
    if {$best eq ""} {
        fail "no free spare for $gate ($kind)"
    }
    lappend taken [lindex $best 1]
    place_gate $gate [lindex $best 1] [lindex $best 2]
}

set length [wire_length]
puts [format "eco 1: first choice of spares, %.1f um of wire" [expr {$length / $dbu}]]
for {set round 0} {$round < 20} {incr round} {
    set best ""
    foreach {gate - - -} $gates {
        lassign [dict get $chosen $gate] own own_as
        set moves {}
        dict for {as spares} $free {
            if {![fits $gate $as]} continue
            foreach inst $spares {
                if {[lsearch -exact $taken $inst] < 0} {
                    lappend moves [list $inst $as ""]
                }
            }
        }
        foreach {other - - -} $gates {
            if {$other eq $gate} continue
            lassign [dict get $chosen $other] inst as
            if {[fits $gate $as] && [fits $other $own_as]} {
                lappend moves [list $inst $as $other]
            }
        }
        foreach move $moves {
            lassign $move inst as other
            place_gate $gate $inst $as
            if {$other ne ""} {
                place_gate $other $own $own_as
            }
            set trial [wire_length]
            if {$trial < $length - 1 && ($best eq "" || $trial < [lindex $best 0])} {
                set best [list $trial $gate $move]
            }
            place_gate $gate $own $own_as
            if {$other ne ""} {
                place_gate $other $inst $as
            }
        }
    }
    if {$best eq ""} break
    lassign $best length gate move
    lassign $move inst as other
    lassign [dict get $chosen $gate] own own_as
    place_gate $gate $inst $as
    if {$other ne ""} {
        place_gate $other $own $own_as
    } else {
        set taken [lsearch -all -inline -not -exact $taken $own]
        lappend taken $inst
    }
}
puts [format "eco 1: spares after %d moves, %.1f um of wire" $round [expr {$length / $dbu}]]

# connections: every spare input leaves its group's tie for the signal, unused inputs of a stand-in stay tied
set changed [dict create]
proc changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] $net
    }
}
# spares and their ties are dont_touch, and stay so once joined
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        changed $old
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    changed $net
}

dict for {bit flop} $flops {
    set name [expr {$bit == 3 ? "stall_bit_n" : "late_bit_n"}]
    set net [odb::dbNet_create $block eco1_$name]
    join_pin [$flop findITerm QN] $net
    dict set signal_net $name $net
}
foreach {gate kind inputs sink} $gates {
    set net [odb::dbNet_create $block eco1_$gate]
    dict set signal_net $gate $net
}
set pins_of {inv {A} nand2 {A B} nor2 {A B} aoi22 {A1 A2 B1 B2}}
set report [open $build/eco1_spares.txt w]
foreach {gate kind inputs sink} $gates {
    lassign [dict get $chosen $gate] inst as
    lappend used [$inst getName]
    foreach signal $inputs pin [lrange [dict get $pins_of $as] 0 [expr {[llength $inputs] - 1}]] {
        join_pin [$inst findITerm $pin] [dict get $signal_net $signal]
    }
    join_pin [$inst findITerm Y] [dict get $signal_net $gate]
    if {$sink ne ""} {
        join_pin [sink_pin $sink] [dict get $signal_net $gate]
    }
    lassign [centre $inst] x y
    puts $report [format "%-18s %-6s %-20s %8.3f %8.3f" $gate $kind [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
dict for {bit flop} $flops {
    lassign [centre $flop] x y
    puts $report [format "%-18s %-6s %-20s %8.3f %8.3f" [expr {$bit == 3 ? "output_stall" : "input_late"}] flop [$flop getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $report

# each status flop joins the chain between two flops on the root clock, nearest to it, that its scan
# output feeds directly, so that no lockup latch is needed; it takes the second flop's scan enable
proc root_clocked {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set splices {}
dict for {bit flop} $flops {
    lassign [centre $flop] fx fy
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        lassign [centre $inst] x y
        if {abs($x - $fx) + abs($y - $fy) > 20 * $dbu} continue
        set link [[$inst findITerm SI] getNet]
        set driver [driver_of $link]
        if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} continue
        set previous [$driver getInst]
        if {[string match spare_* [$previous getName]] || ![root_clocked $inst] || ![root_clocked $previous]} continue
        lassign [centre $previous] px py
        set distance [expr {abs($x - $fx) + abs($y - $fy) + abs($px - $fx) + abs($py - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $previous $inst]
        }
    }
    if {$best eq ""} {
        fail "no chain link on the root clock near [$flop getName]"
    }
    lassign $best - previous next
    set link [[$next findITerm SI] getNet]
    set enable [[$next findITerm SE] getNet]
    join_pin [$flop findITerm SI] $link
    join_pin [$next findITerm SI] [[$flop findITerm QN] getNet]
    join_pin [$flop findITerm SE] $enable
    lappend splices [list [$previous getName] [$flop getName] [$next getName]]
    puts "eco 1: [$flop getName] joins the chain between [$previous getName] and [$next getName]"
}

# the stitched chains with the status flops in their places
set file [open $base/scan_chains.txt]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set output {}
foreach line $lines {
    lappend output $line
    if {[regexp {^  (\S+) \S+$} $line -> name]} {
        foreach splice $splices {
            if {[plain $name] eq [plain [lindex $splice 0]]} {
                lappend output "  [lindex $splice 1] clk"
            }
        }
    }
}
set chain_header -1
for {set index 0} {$index < [llength $output]} {incr index} {
    if {[regexp {^chain } [lindex $output $index]]} {
        set chain_header $index
        set count 0
    } elseif {[regexp {^  } [lindex $output $index]] && ![regexp {^  lockup } [lindex $output $index]]} {
        incr count
        lset output $chain_header [regsub {length \d+$} [lindex $output $chain_header] "length $count"]
    }
}
set file [open $build/scan_chains.txt w]
puts $file [join $output "\n"]
close $file

# the used spares, which the project's spare, scan and constraint checks take as logic
set file [open $build/spares_used.txt w]
puts $file "# spare cells that ECO 1 uses, written by flow/eco1.tcl"
foreach name [lsort -dictionary $used] {
    puts $file $name
}
close $file

# the nets whose pins changed lose their wires, and the router gives them new ones on the ECO's layers
set file [open $build/eco1_nets.txt w]
foreach name [lsort -dictionary [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
puts "eco 1: [llength $used] spares used, [dict size $changed] nets to route"

write_db $build/eco1_netlist.odb
write_def $build/eco1_netlist.def
