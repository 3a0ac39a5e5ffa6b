source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_final
set handoff $::env(HANDOFF)

# via resistances of the platform's RC settings, which give kilohms and none for V9; V9 takes V8's
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file
set vias [dict create]
foreach {- via kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
    dict set vias $via [expr {$kilohms * 1000.0}]
}
dict set vias V9 [dict get $vias V8]
dict for {via ohms} $vias {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}

# the kit's extraction rules hold one process corner, so the slow corner's maximum and the fast
# corner's minimum wires are the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff/${design_top}_SS.spef
file copy -force $handoff/${design_top}_SS.spef $handoff/${design_top}_FF.spef
