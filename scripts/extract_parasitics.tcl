read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT)

# via resistance
# the technology LEF gives every cut layer zero resistance, so the kit's via values are set on the
# database before extraction
set tech [ord::get_db_tech]
set vias 0
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    puts "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
    exit 1
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
write_db $::env(ODB)
