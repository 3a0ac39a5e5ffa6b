# arrival of scan_en at its sinks and the setup and hold that its edges need against clk, at one corner
# a session, on the routed layout with the hand-off parasitics
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    puts "scan enable: corner $corner is neither SS nor FF"
    exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libraries [expr {$corner eq "FF" ? $::env(FAST_CELL_LIBS) : $::env(CELL_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(DEF)

# the shift constraints with every port delay counted from the clk edge at the block's pin, and scan_en
# changing exactly on that edge, so that its arrivals and checks count from the port edge
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^source .*sdc\.tcl$} $text {} text
proc at_mean_arrival {clock} {
    list -clock $clock
}
set copy [open $::env(OUT).sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $::env(OUT).sdc
file delete $::env(OUT).sdc
set_input_delay 0 -clock clk [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set period [get_property [get_clocks clk] period]

# spares in use, whose scan enable is a sink like any other
set used {}
set file [open $::env(USED_SPARES)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(spare_\S+)$} $line -> name] || [llength [get_cells -quiet $name]] != 1} {
        puts "scan enable, corner $corner: $::env(USED_SPARES): $line is no spare cell of the layout"
        exit 1
    }
    if {$name in $used} {
        puts "scan enable, corner $corner: $::env(USED_SPARES): $name is listed twice"
        exit 1
    }
    lappend used $name
}
close $file

# sinks: the scan enable pins of scan flops and clock gates; free spare cells have theirs tied
set sinks {}
set spares 0
foreach pin [get_pins */SE] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell] && $cell ni $used} {
        incr spares
        continue
    }
    lappend sinks $pin
}

# early and late arrival of a rising clk edge, or of either edge that a clk edge launched
proc arrival {pin {edges {r f}}} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set times {}
    foreach edge $edges {
        if {[regexp "\\(clk \\^\\) $edge (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times $early $late
        }
    }
    return $times
}

set scan_early 1e30
set scan_late -1e30
set clock_early 1e30
set clock_late -1e30
set unreached {}
foreach pin $sinks {
    set times [arrival $pin]
    if {$times eq ""} {
        lappend unreached [get_full_name $pin]
        continue
    }
    set scan_early [expr {min($scan_early, [tcl::mathfunc::min {*}$times])}]
    set scan_late [expr {max($scan_late, [tcl::mathfunc::max {*}$times])}]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    set times [arrival $clock_pin r]
    if {$times eq ""} {
        lappend unreached [get_full_name $clock_pin]
        continue
    }
    set clock_early [expr {min($clock_early, [tcl::mathfunc::min {*}$times])}]
    set clock_late [expr {max($clock_late, [tcl::mathfunc::max {*}$times])}]
}
if {[llength $sinks] == 0 || [llength $unreached] > 0} {
    puts "scan enable, corner $corner: [llength $unreached] of [llength $sinks] sink pins unreached, [lrange $unreached 0 9]"
    exit 1
}

# the timer's own setup and hold checks at those pins, with the constraints' derates and uncertainty
proc worst_check {side} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set setup [worst_check max]
set hold [worst_check min]
if {$setup eq "" || $hold eq ""} {
    puts "scan enable, corner $corner: no timed path from scan_en"
    exit 1
}

set out [open $::env(OUT).tmp w]
puts $out "# scan_en at $corner, written by scripts/scan_enable.tcl from the routed layout; ps from the clk and scan_en port edges"
puts $out [format "scan_en_sinks_%s %d" $corner [llength $sinks]]
puts $out [format "scan_en_spare_pins_%s %d" $corner $spares]
puts $out [format "scan_en_arrival_earliest_%s %.1f" $corner $scan_early]
puts $out [format "scan_en_arrival_latest_%s %.1f" $corner $scan_late]
puts $out [format "clk_latency_earliest_%s %.1f" $corner $clock_early]
puts $out [format "clk_latency_latest_%s %.1f" $corner $clock_late]
puts $out [format "scan_en_setup_required_%s %.1f" $corner [expr {$period - [lindex $setup 0]}]]
puts $out "# worst setup at [lindex $setup 1]"
puts $out [format "scan_en_hold_required_%s %.1f" $corner [expr {-[lindex $hold 0]}]]
puts $out "# worst hold at [lindex $hold 1]"
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
