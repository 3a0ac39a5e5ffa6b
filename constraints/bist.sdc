source /opt/signoff/sdc.tcl

# core clock period in ps, by grade: 1000 under the specification's limits, 833 for the 1.2 GHz grade;
# each sign-off configuration sets CLK_PERIOD_PS in its modes, and the layout flow in its environment
if {[info exists ::CLK_PERIOD_PS]} {
    set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    error "CLK_PERIOD_PS is not set: 1000 for the 1.0 GHz grade, 833 for the 1.2 GHz grade"
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# outputs of the test mode register in u_tap (bit 0 scan, bit 1 BIST), whose flops may hold the
# complement on QN
foreach register [get_cells u_tap.test_mode*] {
    regexp {test_mode\\?\[(\d)} [get_full_name $register] -> bit
    set mode_pin($bit) [get_pins -of_objects $register -filter "direction == output"]
    set mode_low($bit) [string match *QN [get_full_name $mode_pin($bit)]]
}
# scan mode off: the register port stays on reg_clk behind its reset synchronizer
set_case_analysis $mode_low(0) $mode_pin(0)
# BIST mode on: the memory test runs and holds the datapath in reset
set_case_analysis [expr {!$mode_low(1)}] $mode_pin(1)
# scan shift is off outside the shift mode
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# input stream
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream
set_input_delay {*}$outside -max 550 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 550 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {reg_ack reg_rdata[*] reg_err}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*] reg_err}]

# test access port
set outside [at_mean_arrival tap_tck]
set_input_delay {*}$outside -max 8000 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_output_delay {*}$outside -max 8000 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# core reset
# rst_n is asserted asynchronously and released through the reset synchronizer; its paths to the
# synchronizer, the clock gates and the masked handshake outputs are bounded to one core clock period
# whatever its input delay
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# the three clocks are asynchronous and every crossing passes a two-flop synchronizer or is held by a
# synchronized handshake; each direction is bounded to one core clock period without a hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
# read data and error leave from core registers that are loaded two reg_clk cycles or more before
# reg_ack rises and hold while it is high, so they get one reg_clk period less the port budget
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {reg_rdata[*] reg_err}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
