source [file join [file dirname [info script]] common.tcl]

# the base layout with the ECO's nets spliced in, as the ECO's final database
read_views
read_def $build/eco1_spliced.def
check_placement -verbose
set antenna_violations [check_antennas -report_file $build/reports/final_antenna.rpt]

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

# the ECO's own paths: through the status flops and the nets that the change joined
report_checks -path_delay max -through [get_nets eco1_*] -format full_clock_expanded > $build/reports/eco1_setup.txt
report_checks -path_delay min -through [get_nets eco1_*] -format full_clock_expanded > $build/reports/eco1_hold.txt
