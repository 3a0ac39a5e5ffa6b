source [file join [file dirname [info script]] common.tcl]

# the constraints are read again with the tree in place, so that the port budgets count from the mean
# clock arrival at the registers
load_stage 4_1_clock_tree
set ::clock_tree_built 1
read_modes
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup, then hold with room for the wires to come, in every mode at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/clock_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/clock_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/clock_drv.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area

set placement_legal 1
source $flow_dir/checks.tcl

save_stage 4_2_clock_repair
