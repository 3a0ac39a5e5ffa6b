set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build $::env(BUILD)
set design_top $::env(DESIGN_TOP)

proc read_views {} {
    set_thread_count $::env(THREADS)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    set_dont_use $::env(DONT_USE)
}

proc load_stage {name} {
    read_views
    read_db $::build/$name.odb
}

# a constraint that names nothing fails the stage
proc read_constraints {} {
    with_output_to_variable messages {
        read_sdc $::flow_dir/../constraints/func.sdc
    }
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            check_fail "constraints: $line"
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# stage checks end the run with an error once all are reported
set check_failures 0
proc check_fail {message} {
    puts "CHECK FAILED: $message"
    incr ::check_failures
}
proc check_end {} {
    if {$::check_failures > 0} {
        error "$::check_failures stage checks failed"
    }
}

proc microns {value} {
    ord::microns_to_dbu $value
}
