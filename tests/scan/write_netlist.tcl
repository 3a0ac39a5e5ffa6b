source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage $::env(STAGE)
write_verilog $::env(NETLIST_OUT)
