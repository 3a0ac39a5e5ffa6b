source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco1_settings.tcl

# a scratch session from the ECO's netlist, in which only the changed nets are routed
read_views
read_def $build/eco1_netlist.def
set block [ord::get_db_block]

set file [open $build/eco1_nets.txt]
set routed [split [string trim [read $file]] "\n"]
close $file

# every other net, the clock included, becomes special with its wires as special wires, so that the
# router keeps them as they are and routes round them; a via's origin is its shape's corner less the
# corner of the via's own box
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted -dictionary $routed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco 1 route: $held nets held, [llength $routed] to route"

set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
global_route -congestion_report_file $build/reports/eco1_congestion.rpt -verbose
detailed_route -output_drc $build/reports/eco1_route_drc.rpt -verbose 1 -top_routing_layer $eco_top_layer
set antenna_violations [check_antennas -report_file $build/reports/eco1_antenna.rpt]
puts "antenna violations: $antenna_violations"

write_def $build/eco1_routed.def
