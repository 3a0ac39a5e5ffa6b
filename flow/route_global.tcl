source [file join [file dirname [info script]] common.tcl]

load_stage 4_2_clock_repair
set ::clock_tree_built 1
read_modes
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# timing on the global routes, repaired where the routes cost more than the estimate
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/route_global_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/route_global_hold.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
check_antennas

save_stage 5_1_route_global
