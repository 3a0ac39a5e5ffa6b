source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_place_detail
read_modes
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set_mode $clock_tree_mode
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_mode func

detailed_placement
source $flow_dir/spare_clock.tcl
check_placement -verbose
global_connect

# the root buffer stands at the clock pin and drives the trunk to the first branch
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set root [[lindex [[$block findNet clk] getITerms] 0] getInst]
set trunk [[$root findITerm Y] getNet]
set report [open $build/reports/clock_tree.txt w]
foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    set branch [$iterm getInst]
    lassign [$branch getLocation] x y
    set distance [expr {abs($x / double($dbu) - $centre_x) + abs($y / double($dbu) - $centre_y)}]
    puts $report [format "trunk %s to %s at %.1f um from the die centre" [$root getName] [$branch getName] $distance]
    if {$distance > $clock_branch_reach} {
        check_fail "the first branch of the clock tree stands $distance um from the die centre"
    }
}
close $report
check_end
foreach mode $modes {
    set_mode $mode
    report_clock_latency -scenes ${mode}_slow
}

save_stage 4_1_clock_tree
