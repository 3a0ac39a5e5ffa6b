source [file join [file dirname [info script]] common.tcl]

# one corner a session, so that the view holds that corner's clock-to-output alone
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libraries [expr {$corner eq "FF" ? $::env(FAST_CELL_LIBS) : $::env(CELL_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build/6_1_final.odb

# the functional constraints without the driving cell, which the model would count into every arc, and
# with the port delays from the clock edge at the block's pin, as the chip times them against the model
set source [open $flow_dir/../constraints/func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^source .*sdc\.tcl$} $text {} text
# a model holds the clock latency inside its arcs, so the bounds at ports that ignore it are kept with it
regsub -all -line {^(set_max_delay \S+) -ignore_clock_latency( .*\[get_ports )} $text {\1\2} text
set copy [open $handoff/timing/func_view_$corner.sdc w]
puts -nonewline $copy $text
close $copy
proc at_mean_arrival {clock} {
    list -clock $clock
}
set ::clock_tree_built 1
read_sdc $handoff/timing/func_view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/${design_top}_$corner.spef

set model $handoff/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner $model.tmp
set file [open $model.tmp]
set text [read $file]
close $file
regsub {^/\*[^\n]*\*/\n} $text "/* ${design_top} at $corner, written by flow/timing_view.tcl from the routed layout */\n" text
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.tmp

# the block's own slack at every port, for the check of the model's arcs
source $flow_dir/../scripts/port_slack.tcl
set file [open $handoff/timing/block_$corner.txt w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {[llength [get_clocks -quiet $port]] > 0} continue
    puts $file [format "%s %.3f %.3f" $port [port_slack $port max] [port_slack $port min]]
}
close $file
