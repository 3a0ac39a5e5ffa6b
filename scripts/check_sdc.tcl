# reads one mode's hand-off constraints against the routed netlist and fails on any message, since a
# name that matches nothing is only a warning to the timer
set netlist $::env(NETLIST)
set sdc $::env(SDC)

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_TOP)

with_output_to_variable messages {
    read_sdc $sdc
}
set found 0
foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} continue
    puts "$sdc: $line"
    incr found
}
set clocks [llength [all_clocks]]
set cases [llength [regexp -all -inline -line {^set_case_analysis } [read [open $sdc]]]]
puts "$sdc: $clocks clocks, $cases case analysis lines, $found messages"
if {$found > 0 || $clocks == 0} {
    exit 1
}
