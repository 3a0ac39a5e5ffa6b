package require json

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set core_clock clk
set near_limit 15.0
set ps 1e12

# views and layout
suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[file extension $::env(LAYOUT)] eq ".odb"} {
    read_db $::env(LAYOUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(LAYOUT)
}
# a placed design has no parasitics yet: its wires are estimated from the placement and its clocks are ideal
set placed [expr {![info exists ::env(SPEF)] || $::env(SPEF) eq ""}]
if {!$placed} {
    read_spef $::env(SPEF)
}

# constraints
# the port budgets count from the mean clock arrival of the routed tree, which the constraints measure as
# they are read, so the parasitics come first; they are read once more afterwards, because the port loads
# set in the constraints do not reach nets whose reduced models that measurement has already built
if {$placed} {
    set ::clock_tree_built 0
    source $root/constraints/$mode.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    source $root/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {!$placed} {
    read_spef $::env(SPEF)
}

# the register or port group that a pin belongs to: its name with bit and generate indices taken out
proc pin_group {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
    } else {
        set name [get_full_name [$pin instance]]
    }
    regsub -all {\\} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set instance [$pin instance]
    if {[get_property $instance is_memory]} {
        return SRAM
    }
    if {[get_property $instance is_clock_gate]} {
        return "clock gate"
    }
    return register
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

# class of a path end, by its exception, check, clocks and the kinds of its start and end
proc path_class {end} {
    set start [get_property $end startpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [$end target_clk]]
    set start_kind [pin_kind $start]
    set end_kind [pin_kind [$end pin]]
    if {[$end is_path_delay]} {
        if {$start_kind eq "port"} {
            return "max delay from [get_full_name $start]"
        }
        if {$end_kind eq "port"} {
            return "max delay $launch to ports"
        }
        return "max delay $launch to $capture"
    }
    if {[$end check_role] in {recovery removal}} {
        return "recovery and removal"
    }
    if {[$end is_gated_clock] || $end_kind eq "clock gate"} {
        return "clock gate enable"
    }
    if {$launch ne "" && $capture ne "" && $launch ne $capture} {
        return "crossing $launch to $capture"
    }
    if {$capture ne $::core_clock} {
        return "$capture domain"
    }
    set from [expr {$start_kind eq "port" ? "input" : $start_kind}]
    set to [expr {$end_kind eq "port" ? "output" : $end_kind}]
    if {$end_kind eq "register" && ([$end is_latch_check] || [get_name [$end pin]] eq "SI")} {
        set to "scan input"
    }
    return "$from to $to"
}

# a key that the report leaves out for some paths
proc field {check key default} {
    if {[dict exists $check $key]} {
        return [dict get $check $key]
    }
    return $default
}

proc report_path {end format} {
    sta::set_report_path_format $format
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    set text [sta::redirect_string_end]
    sta::set_report_path_format full
    return $text
}

# launch edge, launch and capture latency, and the common-path credit as applied, from the plain report,
# which gives the latency of a port's reference pin too
proc clock_terms {text} {
    set terms [dict create edge 0.0 launch 0.0 capture 0.0 credit 0.0]
    set side launch
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            set side capture
        } elseif {$side eq "launch" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            dict set terms edge $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
            dict set terms $side $delay
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
            dict set terms credit $delay
        }
    }
    return $terms
}

# what the worst path of a class spends: launch (clock to output, SRAM access or input budget), cells and
# wires on the way, the end's own requirement, and the skew after the common-path credit
proc path_detail {end side} {
    set clock [clock_terms [report_path $end full]]
    set skew [expr {([dict get $clock capture] + [dict get $clock credit] - [dict get $clock launch]) / $::ps}]
    set check [lindex [dict get [json::json2dict [report_path $end json]] checks] 0]
    set requirement [field $check margin 0.0]

    # the path's own times count from the launch clock's arrival at the start, which a port lacks
    set launch_clock [field $check source_clock_path {}]
    if {[llength $launch_clock] > 0} {
        set launched [dict get [lindex $launch_clock end] arrival]
    } else {
        set launched [expr {([dict get $clock edge] + [dict get $clock launch]) / $::ps}]
    }

    # cell arcs join two pins of one instance, and the others are wires; the timer counts the time to
    # charge a wire into its driver's delay, so the wire's share of each driven load is taken too
    set points [dict get $check source_path]
    set arrival [dict get [lindex $points 0] arrival]
    set launch_delay [expr {$arrival - $launched}]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set span 0.0
    set previous [lindex $points 0]
    set nets [list [field $previous net ""]]
    foreach point [lrange $points 1 end] {
        set delay [expr {[dict get $point arrival] - $arrival}]
        if {[dict get $point instance] ne "" && [dict get $point instance] eq [dict get $previous instance]} {
            incr cells
            set cell_delay [expr {$cell_delay + $delay}]
            lappend nets [field $point net ""]
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
            set span [expr {$span + abs([dict get $point x] - [dict get $previous x]) + abs([dict get $point y] - [dict get $previous y])}]
        }
        set arrival [dict get $point arrival]
        set previous $point
    }
    set data_delay [expr {$arrival - $launched}]
    set wire_load 0.0
    set total_load 0.0
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        set wire_load [expr {$wire_load + [$net wire_capacitance [sta::cmd_scene] max]}]
        set total_load [expr {$total_load + [$net capacitance [sta::cmd_scene] max]}]
    }

    set start_kind [pin_kind [get_property $end startpoint]]
    set end_kind [pin_kind [$end pin]]
    set sram {}
    if {$start_kind eq "SRAM"} {
        lappend sram [format "access %.1f" [expr {$launch_delay * $::ps}]]
    }
    if {$end_kind eq "SRAM"} {
        lappend sram [format "%s %.1f" $side [expr {$requirement * $::ps}]]
    }

    # the largest term that the path spends names its limit; a register's own clock to output and
    # setup or hold time are left out, since no change to the path moves them
    set terms {}
    if {$side eq "setup"} {
        dict set terms "logic depth" $cell_delay
        dict set terms wire $wire_delay
        if {![$end is_path_delay]} {
            dict set terms skew [expr {-$skew}]
        }
        if {$start_kind eq "SRAM"} {
            dict set terms "SRAM access" $launch_delay
        } elseif {$start_kind eq "port"} {
            dict set terms "port budget" $launch_delay
        }
        if {$end_kind eq "SRAM"} {
            dict set terms "SRAM setup" $requirement
        } elseif {$end_kind eq "port"} {
            dict set terms "port budget" $requirement
        }
    } else {
        dict set terms skew $skew
        dict set terms [expr {$end_kind eq "SRAM" ? "SRAM hold" : "hold time"}] $requirement
    }
    set limit ""
    set largest -1e9
    dict for {name value} $terms {
        if {$value > $largest} {
            set limit $name
            set largest $value
        }
    }

    return [list [dict get $check startpoint] [dict get $check endpoint] $cells \
        [format %.1f [expr {$data_delay * $::ps}]] \
        [format %.0f [expr {$data_delay > 0 ? 100.0 * $wire_delay / $data_delay : 0.0}]] \
        [format %.0f [expr {$total_load > 0 ? 100.0 * $wire_load / $total_load : 0.0}]] \
        [format %.0f [expr {$span * 1e6}]] \
        [expr {[$end is_path_delay] ? "" : [format %.1f [expr {$skew * $::ps}]]}] \
        [join $sram ", "] $limit]
}

set out [open $::env(OUT) w]
puts $out [join [list layout $::env(LAYOUT)] "\t"]
puts $out [join [list parasitics [expr {$placed ? "estimated from placement, ideal clocks" : $::env(SPEF)}]] "\t"]
foreach {side path_delay} {setup max hold min} {
    set worst_slack [expr {[sta::worst_slack_cmd $path_delay] * $ps}]
    puts $out [join [list worst $side [format %.1f $worst_slack]] "\t"]

    # every endpoint's worst path in every path group, so an endpoint reached by two classes counts in both
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "no $side path ends in mode $mode at $corner"
        exit 1
    }
    set endpoint_slack [dict create]
    set class_count [dict create]
    set class_near [dict create]
    set class_failing [dict create]
    set class_worst [dict create]
    foreach end $ends {
        set slack [expr {[$end slack] * $ps}]
        set endpoint [get_full_name [$end pin]]
        if {![dict exists $endpoint_slack $endpoint] || $slack < [dict get $endpoint_slack $endpoint]} {
            dict set endpoint_slack $endpoint $slack
        }
        set class [path_class $end]
        if {[info exists ::env(GROUPS)] && $::env(GROUPS) ne ""} {
            set class "$class: [pin_group [get_property $end startpoint]] to [pin_group [$end pin]]"
        }
        dict incr class_count $class
        if {$slack < $near_limit} {
            dict incr class_near $class
        }
        if {$slack < 0} {
            dict incr class_failing $class
        }
        if {![dict exists $class_worst $class] || $slack < [lindex [dict get $class_worst $class] 0]} {
            dict set class_worst $class [list $slack $end]
        }
    }
    set near 0
    set failing 0
    foreach slack [dict values $endpoint_slack] {
        if {$slack < $near_limit} {
            incr near
        }
        if {$slack < 0} {
            incr failing
        }
    }
    puts $out [join [list endpoints $side [dict size $endpoint_slack] $near $failing] "\t"]

    dict for {class entry} $class_worst {
        lassign $entry slack end
        set near_class [expr {[dict exists $class_near $class] ? [dict get $class_near $class] : 0}]
        set failing_class [expr {[dict exists $class_failing $class] ? [dict get $class_failing $class] : 0}]
        puts $out [join [concat [list class $side $class [dict get $class_count $class] $near_class $failing_class [format %.1f $slack]] \
            [path_detail $end $side]] "\t"]
    }
}
close $out
puts "timing margin, mode $mode, $corner: written to $::env(OUT)"
