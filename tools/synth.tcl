# libraries
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)

# registers
# every register of the RTL keeps its own flip-flop, so that the rtl equivalence of sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the test clock mux stays a module of its own, so that its output pin can carry a clock below
set_keep_hierarchy dfu_clock_mux

# design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# gatesyn cuts paths at a constant pin but carries no constant through logic, so both clocks would pass
# the test clock mux; in the functional mode its output carries reg_clk alone
set period [get_property [get_clocks reg_clk] period]
foreach mux [get_cells -hierarchical -filter "ref_name == dfu_clock_mux"] {
    create_clock -name reg_clk -period $period [get_pins -of_objects $mux -filter "direction == output"]
}

synthesize -stages $::env(STAGE_DIR)

# reports
report_results > $::env(REPORT_DIR)/synth_results.txt
report_cell_usage -flat > $::env(REPORT_DIR)/synth_cells.txt
report_estimate > $::env(REPORT_DIR)/synth_estimate.txt
report_checks -path_count 20 > $::env(REPORT_DIR)/synth_checks.txt
report_self_check > $::env(REPORT_DIR)/synth_self_check.txt

write_netlist -flat -paths $::env(NETLIST)
