source [file join [file dirname [info script]] common.tcl]

load_stage 5_4_power_recovery
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $build/reports/final_antenna.rpt]

# the layout is written before extraction, which drops the router's patches
save_stage 6_1_final
write_verilog $build/6_1_final.v

# timing on the extracted wires, every mode at both corners
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_1_final.spef
read_modes
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $build/6_1_final.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_drv.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
puts "antenna violations: $antenna_violations"
