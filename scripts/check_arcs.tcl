# times the block's ports through its timing model and holds each slack to the block's own, which the
# model's session wrote from the routed layout with the same constraints
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF)
set top $::env(DESIGN_TOP)
# a slack may differ from the block's by this much, in ps
set tolerance 2.0

set libraries [expr {$corner eq "FF" ? $::env(FAST_CELL_LIBS) : $::env(CELL_LIBS)}]
foreach lib $libraries {
    read_liberty $lib
}
read_liberty $handoff/${top}_$corner.lib

# a wrapper with the model as its only cell, port for port
set directions [dict create]
set file [open $handoff/${top}_$corner.lib]
foreach line [split [read $file] "\n"] {
    if {[regexp {^    (?:pin|bus)\("([^"\[]+)(?:\[\d+\])?"\)} $line -> name]} {
        set current $name
    } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
        dict set directions $current $direction
    }
}
close $file
set block_slack [dict create]
set widths [dict create]
set file [open $handoff/timing/block_$corner.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line port setup hold
    regsub {\[\d+\]$} $port {} base
    # the supply ports have no timing in either
    if {![dict exists $directions $base] && $setup > 1e20 && $hold > 1e20} continue
    dict set block_slack $port [list $setup $hold]
    dict incr widths $base
}
close $file
dict for {name direction} $directions {
    if {![dict exists $widths $name]} {
        dict set widths $name 1
    }
}

set wrapper [open $handoff/timing/wrapper_$corner.v w]
puts $wrapper "module ${top}_wrapper ("
set declarations {}
set connections {}
dict for {base width} $widths {
    if {![dict exists $directions $base]} {
        error "arcs $corner: port $base is not in the model"
    }
    set direction [dict get $directions $base]
    lappend declarations [expr {$width > 1 ? "    $direction \[[expr {$width - 1}]:0\] $base" : "    $direction $base"}]
    lappend connections "    .$base\($base\)"
}
puts $wrapper "[join $declarations ",\n"]\n);"
puts $wrapper "  $top block (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $handoff/timing/wrapper_$corner.v
link_design ${top}_wrapper

# the model's own constraints, less what lies inside the block: the test mode's case analysis and the
# memories' derates. The model's checks hold the derated paths, its delays do not, so the global
# derates stay as the chip would set them.
set file [open $handoff/timing/func_view_$corner.sdc]
set text [read $file]
close $file
set kept {}
set skipping 0
foreach line [split $text "\n"] {
    if {[string match "foreach register *" $line]} {
        set skipping 1
    }
    if {$skipping} {
        if {$line eq "\}"} {
            set skipping 0
        }
        continue
    }
    if {[regexp {mode_pin|mode_low|^set_timing_derate .*fakeram} $line]} continue
    lappend kept $line
}
set file [open $handoff/timing/ports_$corner.sdc w]
puts $file [join $kept "\n"]
close $file
proc at_mean_arrival {clock} {
    list -clock $clock
}
read_sdc $handoff/timing/ports_$corner.sdc
set_propagated_clock [all_clocks]

# slack at each port, setup and hold, through the model and in the block
source [file join [file dirname [info script]] port_slack.tcl]
set worst 0.0
set worst_port ""
set compared 0
set failures 0
set report [open $handoff/timing/arcs_$corner.txt w]
puts $report [format "%-20s %10s %10s %10s %10s" port setup_block setup_model hold_block hold_model]
dict for {port slacks} $block_slack {
    set model [list [port_slack $port max] [port_slack $port min]]
    set line [format "%-20s" $port]
    foreach block_value $slacks model_value $model {
        set block_open [expr {$block_value > 1e20}]
        set model_open [expr {$model_value > 1e20}]
        if {$block_open && $model_open} {
            append line [format " %10s %10s" - -]
            continue
        }
        if {$block_open != $model_open} {
            puts "arcs $corner: $port is timed in [expr {$block_open ? "the model" : "the block"}] alone"
            incr failures
            append line [format " %10s %10s" [expr {$block_open ? "-" : $block_value}] [expr {$model_open ? "-" : $model_value}]]
            continue
        }
        set difference [expr {abs($model_value - $block_value)}]
        incr compared
        if {$difference > $worst} {
            set worst $difference
            set worst_port $port
        }
        if {$difference > $tolerance} {
            puts [format "arcs %s: %s differs by %.2f ps (block %.2f, model %.2f)" $corner $port $difference $block_value $model_value]
            incr failures
        }
        append line [format " %10.2f %10.2f" $block_value $model_value]
    }
    puts $report $line
}
puts $report [format "%d slacks compared, worst difference %.2f ps at %s, tolerance %.1f ps" $compared $worst $worst_port $tolerance]
close $report
puts [format "arcs %s: %d slacks compared, worst difference %.2f ps at %s, tolerance %.1f ps, %d failures" \
    $corner $compared $worst $worst_port $tolerance $failures]
if {$failures > 0 || $compared == 0} {
    exit 1
}
