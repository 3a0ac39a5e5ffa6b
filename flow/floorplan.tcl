source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build/synth.v
link_design $design_top
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cell and macro area, counting every plain flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_master_map {
        if {[string match ${plain}_* $name]} {
            set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
            set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# core of the outline at rtl freeze, fixed so that no later netlist moves it
set site_width 0.054
set row_height 0.27
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# positions count from the core origin, rounded down to the row or site grid
proc snap {value grid} {
    set origin $::core_margin
    expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

# weight banks: one column on the east edge, top and bottom flush with the core, pins facing west
set weights [macros_of $weight_master]
lassign [master_size $weight_master] weight_width weight_height
if {[llength $weights] != 3} {
    error "weight banks: [llength $weights] found"
}
set weight_x [expr {$x1 - $weight_width}]
# bottom of each bank, and the channels between them with the kind of blockage that each gets
if {$weight_output_channel eq ""} {
    set weight_gap [expr {($core_height - [llength $weights] * $weight_height) / ([llength $weights] - 1)}]
    set weight_bottoms {}
    set weight_gaps {}
    for {set index 0} {$index < [llength $weights]} {incr index} {
        lappend weight_bottoms [snap [expr {$y0 + $index * ($weight_height + $weight_gap)}] $row_height]
        if {$index > 0} {
            lappend weight_gaps [list [expr {$y0 + ($index - 1) * ($weight_height + $weight_gap) + $weight_height}] $weight_gap soft]
        }
    }
} else {
    # the output channel above the lowest bank, on whole rows; the highest bank flush with the north edge
    set middle [expr {$y0 + ceil(($weight_height + $weight_output_channel) / $row_height - 1e-6) * $row_height}]
    set top [snap [expr {$y1 - $weight_height}] $row_height]
    set weight_bottoms [list $y0 $middle $top]
}
foreach name $weights y $weight_bottoms {
    place_macro -macro_name $name -location [list $weight_x $y] -orientation R0
}
if {$weight_output_channel ne ""} {
    # the gaps as the banks stand once placed on the macro grid
    set edges {}
    foreach name $weights {
        set box [[$block findInst $name] getBBox]
        lappend edges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set edges [lsort -real -index 0 $edges]
    set weight_gap [expr {[lindex $edges 1 0] - [lindex $edges 0 1]}]
    set weight_gaps [list [list [lindex $edges 0 1] $weight_gap soft] \
        [list [lindex $edges 1 1] [expr {[lindex $edges 2 0] - [lindex $edges 1 1]}] hard]]
    if {[lindex $edges 2 1] > $y1 + 1e-6} {
        error "weight banks: the highest bank ends at [lindex $edges 2 1] um, above the core"
    }
}
if {$weight_gap < $weight_channel} {
    error "weight banks: output channel $weight_gap um, under $weight_channel um"
}

# feature rows: three macros along the south edge and three along the north edge of the west half,
# pins facing east towards the array, each with its pin channel on that side
set features [macros_of $feature_master]
lassign [master_size $feature_master] feature_width feature_height
set west_half [expr {$core_width / 2.0}]
if {$feature_pitch eq ""} {
    set feature_pitch [expr {$west_half / 3.0}]
}
if {[llength $features] != 6 || $feature_pitch - $feature_width < $macro_channel} {
    error "feature macros: [llength $features] found, channel [expr {$feature_pitch - $feature_width}] um"
}
set index 0
foreach name $features {
    set column [expr {$index % 3}]
    set x [snap [expr {$x0 + $column * $feature_pitch}] $site_width]
    if {$index < 3} {
        set y $y0
    } else {
        set y [snap [expr {$y1 - $feature_height}] $row_height]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    incr index
}

# input rows: on the west edge between the feature rows, pins facing east
set inputs [macros_of $input_master]
lassign [master_size $input_master] input_width input_height
if {[llength $inputs] != 1} {
    error "input macro: [llength $inputs] found"
}
set input_y [snap [expr {$y0 + ($core_height - $input_height) / 2.0}] $row_height]
place_macro -macro_name [lindex $inputs 0] -location [list $x0 $input_y] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# soft keep-outs: the pin edge of each macro, left for hold buffers, and the channels between weight banks
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        create_blockage -region [list [expr {$left - $macro_pin_keepout}] $bottom $left $top] -soft
    } else {
        create_blockage -region [list $right $bottom [expr {$right + $macro_pin_keepout}] $top] -soft
    }
}
# soft over the output channel, which the port buffers may use; hard over a gap too narrow for a channel
foreach gap $weight_gaps {
    lassign $gap bottom height kind
    if {$kind eq "soft"} {
        create_blockage -region [list $weight_x $bottom $x1 [expr {$bottom + $height}]] -soft
    } else {
        create_blockage -region [list $weight_x $bottom $x1 [expr {$bottom + $height}]]
    }
}

source $flow_dir/pins.tcl

# rows crossing a blocked gap end short of the weight column, so that no tap or end cap stands in the gap
foreach gap $weight_gaps {
    lassign $gap bottom height kind
    if {$kind ne "hard"} continue
    set gap_bottom [microns $bottom]
    set gap_top [microns [expr {$bottom + $height}]]
    set limit [microns [expr {$weight_x - $macro_row_halo}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $gap_bottom || [$box yMin] >= $gap_top || [$box xMax] <= $limit} continue
        set site [$row getSite]
        set name [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set sites [expr {($limit - $origin_x) / $spacing}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
        }
    }
}

# taps
# rows are cut around the macros here too
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage 2_1_floorplan
