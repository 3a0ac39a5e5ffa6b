source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_final
write_abstract_lef -bloat_occupied_layers $build/views/$design_top.lef
