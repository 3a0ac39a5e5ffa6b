# the compact die: release 1.4's netlist at 65% starting utilization, signed off at 1.0 GHz alone; read after
# flow/settings.tcl, whose values it changes, and derived in the plan's section on the compact die
# core of 2905 sites by 581 rows: (6754 + 9233) um2 of cells and macros at 65%, flops at their scan twins' size
set core_utilization 0.65
set core_width 156.870
set core_height 156.870

# the weight column: the output channel between banks 0 and 1 keeps the 12 um minimum, bank 2 stands flush
# with the north core edge, and the gap of about 4.5 um below it is blocked
set weight_output_channel 12.0
# feature macros at 495 sites, for pin channels of 10.01 um
set feature_pitch 26.730
# south groups one group gap east of the east feature macro's pin channel
set south_pin_offset 1.44

# M9 strap pairs aligned with the compact die's bump array
set mesh_m9 {width 1.6 spacing 1.4 pitch 10.0 offset 1.935}

# at 1.0 GHz the global routes' repair at the ordinary margin leaves the die +25 ps of setup at sign-off
set route_setup_margin 10

# Gate groups go in smaller tiles than on the standard die, because the denser die's chains took 4.03% of
# routed signal wire at 8.64 um, over the 4% limit; the smaller tiles cost lockup latches instead.
set scan_gate_tile 6.48

# chain 11 of the first layout ended on a register port request register, whose output then crossed into
# the core clock at scan_out[11]
set scan_out_clock clk

# placement
set place_density 0.66
