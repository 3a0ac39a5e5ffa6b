# pins: input stream on the west edge above the input macro, output stream on the east edge in the
# channel above the lowest weight bank, clock at the middle of the south edge, the other ports along
# the south edge west of the weight column
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc macro_boxes {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
    }
    lsort -real -index 1 $boxes
}

lassign [lindex [macro_boxes $input_master] 0] - - - input_top
lassign [lindex [macro_boxes $feature_master] end] - north_bottom
set weights [macro_boxes $weight_master]
lassign [lindex $weights 0] weight_left - - lowest_top
lassign [lindex $weights 1] - middle_bottom

set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:[expr {$input_top + 2.0}]-[expr {$north_bottom - 2.0}]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:[expr {$lowest_top + 2.0}]-[expr {$middle_bottom - 2.0}]
set_io_pin_constraint -pin_names [get_ports {rst_n reg_* tap_* scan_*}] -region bottom:$core_left-[expr {$weight_left - 2.0}]
# clk on the vertical pin layer's track nearest the middle of the south edge
set clock_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
set clk_x 0.0
foreach track [$clock_grid getGridX] {
    set x [expr {$track / double($dbu)}]
    if {abs($x - $die_width / 2.0) < abs($clk_x - $die_width / 2.0)} {
        set clk_x $x
    }
}
# the pin's centre lies half its length inside the edge, so that the whole shape stays in the die
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clk_x 0.048] -pin_size {0.024 0.096}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.144
