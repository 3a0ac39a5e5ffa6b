source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_route_global
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill and decap go in before the wires, so that the router sees them
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build/reports/antenna.rpt]
puts "antenna violations: $antenna_violations"

save_stage 5_2_route_detail
