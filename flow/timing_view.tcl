source [file join [file dirname [info script]] common.tcl]

# one corner a session, so that the view holds that corner's clock-to-output alone
set corner $::env(VIEW_CORNER)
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

# the functional constraints without the driving cell, which the model would count into every arc
set source [open $flow_dir/../constraints/func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views/func_view.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $build/views/func_view.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_1_final.spef

write_timing_model -library_name ${design_top}_$corner $build/views/${design_top}_$corner.lib
