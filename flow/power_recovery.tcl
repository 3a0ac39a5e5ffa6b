source [file join [file dirname [info script]] common.tcl]

load_stage 5_3_eco

set ::clock_tree_built 1
read_modes
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing and limits on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_4_power_recovery_start.spef
read_spef $build/5_4_power_recovery_start.spef
set start_time [clock seconds]

# floors of the stage's own timing, in ps, each a guard above sign-off's bar (+20 setup, +9 hold)
# on release 1.3 the flow read the worst setup 4.7 ps under sign-off (+19.8 against +24.5) and the worst
# hold 0.6 ps under (+8.7 against +9.3); timed with sign-off's extraction instead, endpoints under 60 ps
# of setup slack moved by -0.3 to +10.8 ps and endpoints under 30 ps of hold slack by -2.7 to +0.7 ps, so
# the guards are 2 ps and 3 ps
set setup_floor 22.0
set hold_floor 12.0
# cells whose worst setup slack is this far above the floor are swapped together before the others are
# judged one at a time; those that then fall below a floor go back and are judged one at a time too
set batch_room 150.0
set core_modes {func capture bist}

# the scan flops are under dont_use only to keep synthesis from choosing them, and a swap keeps their kind
suppress_message LPN 157

# worst slack of one scene
proc scene_slack {mode scene side} {
    set_mode $mode
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
    }
    set worst ""
    foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc limit_violators {} {
    set_mode func
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# worst setup of each core mode at SS, hold of every mode at FF, core clock latency and skew at both corners
proc report_state {label} {
    set summary {}
    foreach mode $::modes {
        set setup [scene_slack $mode ${mode}_slow max]
        set hold [scene_slack $mode ${mode}_fast min]
        puts [format "%s: %-8s setup SS %8.2f ps, hold FF %6.2f ps" $label $mode $setup $hold]
        dict set summary $mode [list $setup $hold]
    }
    foreach mode $::modes {
        set_mode $mode
        foreach corner {slow fast} {
            with_output_to_variable text {report_clock_latency -clocks clk -scenes ${mode}_$corner}
            if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s+([0-9.]+) skew} $text -> early late skew]} {
                check_fail "no clk latency in $mode at $corner"
                continue
            }
            puts [format "%s: %-8s clk at %s: earliest %.2f ps, latest %.2f ps, skew %.2f ps" $label $mode $corner $early $late $skew]
        }
    }
    set_mode func
    return $summary
}

# leakage of each cell at SS, from the state-independent group of its slow library
set leakage [dict create]
foreach lib $::env(CELL_LIBS) {
    if {[file extension $lib] eq ".gz"} {
        set handle [open $lib rb]
        set text [zlib gunzip [read $handle]]
    } else {
        set handle [open $lib r]
        set text [read $handle]
    }
    close $handle
    if {![regexp {leakage_power_unit\s*:\s*"?1(pW|nW)"?} $text -> unit]} {
        check_fail "$lib: no leakage unit in pW or nW"
        continue
    }
    set to_microwatt [expr {$unit eq "pW" ? 1e-6 : 1e-3}]
    set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    for {set i 0} {$i < [llength $starts]} {incr i 2} {
        set from [lindex $starts $i 1]
        set name [string range $text {*}[lindex $starts [expr {$i + 1}]]]
        set to [expr {$i + 2 < [llength $starts] ? [lindex $starts [expr {$i + 2}] 0] : [string length $text]}]
        set body [string range $text $from $to]
        set total 0.0
        foreach {group value} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)\s*;\s*related_pg_pin} $body] {
            set total [expr {$total + $value}]
        }
        dict set leakage $name [expr {$total * $to_microwatt}]
    }
}

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        return [dict get {R RVT L LVT SL SLVT} $suffix]
    }
    return ""
}

proc physical {master} {
    regexp {^(FILLER|DECAP|TAPCELL)} $master
}

proc leakage_by_flavour {label} {
    set totals [dict create RVT {0 0.0} LVT {0 0.0} SLVT {0 0.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set kind [flavour $master]
        if {$kind eq "" || [physical $master]} continue
        lassign [dict get $totals $kind] count power
        dict set totals $kind [list [incr count] [expr {$power + [dict get $::leakage $master]}]]
    }
    set sum 0.0
    dict for {kind entry} $totals {
        puts [format "%s: %-4s %6d cells, leakage at SS %8.2f uW" $label $kind {*}$entry]
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    puts [format "%s: all  leakage at SS %8.2f uW" $label $sum]
}

set before [report_state before]
leakage_by_flavour before
set violators_before [limit_violators]
puts "before: [llength $violators_before] slew, capacitance and fanout violations"

# clock network, traced from each clock's source through every cell that passes it on; the tracing stops
# at register and latch clock pins and at macros, and goes on through clock gates
set block [ord::get_db_block]
set sources {}
foreach mode $modes {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
}
set_mode func

# the timer's cells by their database instances
set sta_cell [dict create]
foreach cell [get_cells *] {
    dict set sta_cell [sta::sta_to_db_inst $cell] $cell
}
set sequential [dict create]
proc sequential {master} {
    if {![dict exists $::sequential $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set ::sequential $master [expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
    }
    return [dict get $::sequential $master]
}

set clock_cells [dict create]
set queue {}
foreach source [lsort -unique $sources] {
    set port [$block findBTerm $source]
    if {$port eq "NULL"} {
        check_fail "clock source $source is no port"
        continue
    }
    lappend queue [$port getNet]
}
set seen_nets [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[sequential [$master getName]]} {
            if {[string match DLL* [$master getName]]} {
                dict set clock_cells [$inst getName] latch
            }
            continue
        }
        dict set clock_cells [$inst getName] tree
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
# the test clock mux's select inverter is off the clock path, and gates and lockup latches are named too
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|DLL)} $master] || [string match u_reg_clock_mux.* [$inst getName]]} {
        if {![dict exists $clock_cells [$inst getName]]} {
            dict set clock_cells [$inst getName] named
        }
    }
}
set kinds [dict create tree 0 latch 0 named 0]
dict for {name kind} $clock_cells {
    dict incr kinds $kind
}
puts "clock network: [dict size $clock_cells] cells left out, [dict get $kinds tree] traced from the clock sources,\
 [dict get $kinds latch] lockup latches, [dict get $kinds named] found by name alone"

# the same footprint: size, and every pin's shapes on every layer
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}
set db [ord::get_db]
set same_footprint [dict create]
proc swap_target {master to} {
    regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$to" target
    if {![dict exists $::same_footprint $master,$target]} {
        set from [$::db findMaster $master]
        set other [$::db findMaster $target]
        dict set ::same_footprint $master,$target [expr {$other ne "NULL" && [footprint $from] eq [footprint $other]
            && [llength [get_lib_cells -quiet */$target]] > 0}]
    }
    if {[dict get $::same_footprint $master,$target]} {
        return $target
    }
    return ""
}

# the pins whose slack a swap can move: the cell's own, and the drivers of its input nets, which carry
# every path that its input capacitance can slow
set judged_pins [dict create]
set cell_of [dict create]
proc judged_pins {name} {
    if {![dict exists $::judged_pins $name]} {
        set cell [dict get $::cell_of $name]
        set pins {}
        foreach pin [get_pins -of_objects $cell] {
            lappend pins $pin
            if {[get_property $pin direction] eq "input"} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
                }
            }
        }
        dict set ::judged_pins $name $pins
    }
    return [dict get $::judged_pins $name]
}

# an unconstrained pin reads INF
proc through_slack {name} {
    set setup 1e30
    set hold 1e30
    foreach pin [judged_pins $name] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold} {
            set hold $slack
        }
    }
    return [list $setup $hold]
}

# a swap may take no slack below its floor, nor lower one that already is
proc breaks_floor {slack_before slack_after} {
    lassign $slack_before setup_before hold_before
    lassign $slack_after setup_after hold_after
    expr {($setup_after < $::setup_floor && $setup_after < $setup_before)
        || ($hold_after < $::hold_floor && $hold_after < $hold_before)}
}

proc swap {name master} {
    replace_cell [dict get $::cell_of $name] [lindex [get_lib_cells */$master] 0]
}

# candidates of one step, most leakage to gain first
proc candidates {from to} {
    set list {}
    set differ 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $master] || [physical $master]} continue
        if {[dict exists $::clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
        set target [swap_target $master $to]
        if {$target eq ""} {
            incr differ
            continue
        }
        dict set ::cell_of [$inst getName] [dict get $::sta_cell $inst]
        lappend list [list [$inst getName] $master $target [expr {[dict get $::leakage $master] - [dict get $::leakage $target]}]]
    }
    puts "$from to $to: [llength $list] candidates, $differ left out for a footprint that differs"
    return [lsort -real -decreasing -index 3 $list]
}

set original [dict create]
set step_counts {}
foreach {from to} {SL L L R} {
    set step_start [clock milliseconds]
    set list [candidates $from $to]

    # batch of the cells with ample room
    set batch {}
    set single {}
    foreach entry $list {
        lassign $entry name master target
        set slack [through_slack $name]
        if {[lindex $slack 0] >= $setup_floor + $batch_room && [lindex $slack 1] >= $hold_floor} {
            lappend batch [list {*}$entry $slack]
        } else {
            lappend single $entry
        }
    }
    foreach entry $batch {
        lassign $entry name master target
        swap $name $target
    }
    set kept $batch
    set rounds 0
    while 1 {
        set failed {}
        set still {}
        foreach entry $kept {
            if {[breaks_floor [lindex $entry 4] [through_slack [lindex $entry 0]]]} {
                lappend failed $entry
            } else {
                lappend still $entry
            }
        }
        if {[llength $failed] == 0} break
        foreach entry $failed {
            lassign $entry name master target
            swap $name $master
            lappend single [lrange $entry 0 3]
        }
        set kept $still
        incr rounds
    }
    puts "$from to $to: [llength $kept] of [llength $batch] swapped in one batch, [expr {[llength $batch] - [llength $kept]}] taken back in $rounds rounds"
    set single [lsort -real -decreasing -index 3 $single]

    # the rest one at a time, each on the timing left by the swaps before it
    set accepted 0
    set no_room 0
    set refused_setup 0
    set refused_hold 0
    foreach entry $single {
        lassign $entry name master target
        set slack_before [through_slack $name]
        if {[lindex $slack_before 0] < $setup_floor} {
            incr no_room
            continue
        }
        swap $name $target
        set slack_after [through_slack $name]
        if {[breaks_floor $slack_before $slack_after]} {
            swap $name $master
            if {[breaks_floor [list [lindex $slack_before 0] 1e30] [list [lindex $slack_after 0] 1e30]]} {
                incr refused_setup
            } else {
                incr refused_hold
            }
        } else {
            lappend kept $entry
            incr accepted
        }
    }
    foreach entry $kept {
        lassign $entry name master target
        if {![dict exists $original $name]} {
            dict set original $name $master
        }
    }
    puts [format "%s to %s: %d swapped one at a time, %d taken back for setup and %d for hold, %d without room, %.0f s" \
        $from $to $accepted $refused_setup $refused_hold $no_room [expr {([clock milliseconds] - $step_start) / 1000.0}]]
    lappend step_counts "$from to $to" [llength $kept]
}

# a swap that left a new slew or load violation goes back, when the violating pin is the swapped cell's or
# on a net that it drives
set new_violations 0
set rounds 0
while 1 {
    set undone 0
    foreach pin [limit_violators] {
        if {[lsearch -exact $violators_before $pin] >= 0} continue
        set names [list [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne ""} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend names [get_full_name [get_cells -of_objects $driver]]
            }
        }
        foreach name $names {
            set odb_name [[sta::sta_to_db_inst [get_cells $name]] getName]
            if {[dict exists $original $odb_name]} {
                swap $odb_name [dict get $original $odb_name]
                dict unset original $odb_name
                incr undone
            }
        }
    }
    if {$undone == 0} break
    incr new_violations $undone
    incr rounds
}
set violators_after [limit_violators]
puts "slew and load: $new_violations swaps taken back in $rounds rounds, [llength $violators_after] violations against [llength $violators_before] before"

# a flop's clock pin load moves its leaf's latency, which the slack through the flop does not show; where
# a mode's worst slack fell under its floor, the swapped cells on its worst path go back, then those on the
# path's nets, clock nets included
proc path_cells {mode scene side} {
    set_mode $mode
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded
    }
    set_mode func
    set cells {}
    foreach {line name} [regexp -all -inline -line {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+)/[^/\s]+ \(} $text] {
        lappend cells [get_cells $name]
    }
    return $cells
}

proc swapped_of {cells} {
    set names {}
    foreach cell $cells {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $::original $name]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

set path_undone 0
set fanin_levels 6
foreach mode $modes {
    lassign [dict get $before $mode] setup_before hold_before
    foreach {side scene floor start} [list max ${mode}_slow $setup_floor $setup_before min ${mode}_fast $hold_floor $hold_before] {
        if {$side eq "max" && $mode ni $core_modes} continue
        while {[set slack [scene_slack $mode $scene $side]] < min($floor, $start)} {
            set cells [path_cells $mode $scene $side]
            set names [swapped_of $cells]
            if {[llength $names] == 0} {
                set neighbours {}
                foreach cell $cells {
                    foreach net [get_nets -quiet -of_objects $cell] {
                        lappend neighbours {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
                    }
                }
                set names [swapped_of $neighbours]
            }
            # the timer takes the worst slew over a cell's inputs, so a slower side input a few levels back
            # slows the path too
            set frontier $cells
            for {set level 0} {[llength $names] == 0 && $level < $fanin_levels} {incr level} {
                set drivers {}
                foreach cell $frontier {
                    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                        set net [get_nets -quiet -of_objects $pin]
                        if {$net ne ""} {
                            lappend drivers {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
                        }
                    }
                }
                set frontier [lsort -unique $drivers]
                set names [swapped_of $frontier]
            }
            if {[llength $names] == 0} break
            foreach name $names {
                swap $name [dict get $original $name]
                dict unset original $name
                incr path_undone
            }
            puts [format "%s at %s: %.2f ps against %.2f ps before, %d swaps on or near its worst path taken back" $side $scene $slack $start [llength $names]]
        }
    }
}

set after [report_state after]
leakage_by_flavour after
puts [format "swapping took %d s" [expr {[clock seconds] - $start_time}]]

# each swapped cell with its first and last master, and the counts by kind
set report [open $build/reports/power_recovery.txt w]
puts $report "# threshold-voltage swaps of the stage 5_4_power_recovery; written by flow/power_recovery.tcl"
puts $report "# instance from to"
set kinds [dict create]
dict for {name master} $original {
    set target [[[$block findInst $name] getMaster] getName]
    puts $report "$name $master $target"
    set cell [dict get $cell_of $name]
    if {[get_property $cell is_sequential]} {
        set group register
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set group "buffer or inverter"
    } else {
        set group logic
    }
    dict incr kinds "[flavour $master] to [flavour $target], $group"
}
close $report
foreach kind [lsort [dict keys $kinds]] {
    puts [format "swaps: %-40s %6d" $kind [dict get $kinds $kind]]
}
puts "swaps: [dict size $original] cells in all, listed in $build/reports/power_recovery.txt"

# the floors against the state before
foreach mode $modes {
    lassign [dict get $before $mode] setup_before hold_before
    lassign [dict get $after $mode] setup_after hold_after
    if {$mode in $core_modes && $setup_after < min($setup_floor, $setup_before)} {
        check_fail "setup of $mode at SS $setup_after ps, under the floor"
    }
    if {$hold_after < min($hold_floor, $hold_before)} {
        check_fail "hold of $mode at FF $hold_after ps, under the floor"
    }
}
if {[llength $violators_after] > [llength $violators_before]} {
    check_fail "[llength $violators_after] slew and load violations against [llength $violators_before] before"
}

# a pure swap keeps every pin and wire, so the routing stands; a repair as on the routed layout follows
# only where something fails
set setup_slack [scene_slack func func_slow max]
foreach mode $modes {
    set setup_slack [expr {min($setup_slack, [scene_slack $mode ${mode}_slow max])}]
}
set hold_slack [scene_slack func func_fast min]
foreach mode $modes {
    set hold_slack [expr {min($hold_slack, [scene_slack $mode ${mode}_fast min])}]
}
if {$setup_slack < 0 || $hold_slack < 0 || [llength $violators_after] > 0} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_margin
    repair_timing -hold -hold_margin $eco_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/power_recovery_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

check_end
save_stage 5_4_power_recovery
