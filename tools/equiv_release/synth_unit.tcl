lassign $argv top netlist stages

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)

# every register keeps its own flip-flop, equal and constant ones too, so that the job can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
synthesize -stages $stages
write_netlist -flat $netlist
