# reads one mode's hand-off constraints against the routed netlist with the kit's own libraries and fails
# on any message, since a name that matches nothing is only a warning to the timer, and on any register
# clock pin that no clock reaches or endpoint that nothing times
set netlist $::env(NETLIST)
set sdc $::env(SDC)

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_TOP)

# the timer's messages of a script, as text
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $result
    }
    return $text
}

set messages [captured {read_sdc $sdc}]
set found 0
foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} continue
    puts "$sdc: $line"
    incr found
}
set clocks [llength [all_clocks]]
set file [open $sdc]
set cases [llength [regexp -all -inline -line {^set_case_analysis } [read $file]]]
close $file

# spares in use, which are checked like every other cell
set used {}
set file [open $::env(USED_SPARES)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(spare_\S+)$} $line -> name] || [llength [get_cells -quiet $name]] != 1} {
        puts "$sdc: $::env(USED_SPARES): $line is no spare cell of the netlist"
        exit 1
    }
    if {$name in $used} {
        puts "$sdc: $::env(USED_SPARES): $name is listed twice"
        exit 1
    }
    lappend used $name
}
close $file

# unclocked register clock pins and unconstrained endpoints, each listed by pin; free spare cells have
# their inputs tied by design, so the pins of instances named spare_* are left out and counted apart,
# unless the cell is in use
set report [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]
set counts {unclocked 0 unconstrained 0}
set stated {}
set spares 0
set kind ""
set unparsed 0
foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?\.} $line -> count]} {
        set kind unclocked
        dict set stated $kind $count
        continue
    }
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> count]} {
        set kind unconstrained
        dict set stated $kind $count
        continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        set slash [string last / $pin]
        set inst [string range $pin 0 $slash-1]
        if {$slash > 0 && [string match spare_* $inst] && $inst ni $used} {
            incr spares
        } else {
            dict incr counts $kind
            if {[dict get $counts $kind] <= 10} {
                puts "$sdc: $kind $pin"
            }
        }
        continue
    }
    puts "$sdc: unparsed line of the constraint check: $line"
    incr unparsed
}
set listed [expr {[dict get $counts unclocked] + [dict get $counts unconstrained] + $spares}]
set total [tcl::mathop::+ 0 {*}[dict values $stated]]
if {$listed != $total} {
    puts "$sdc: the constraint check states $total pins and lists $listed"
    incr unparsed
}

puts "$sdc: $clocks clocks, $cases case analysis lines, $found messages, [dict get $counts unclocked] unclocked register pins, [dict get $counts unconstrained] unconstrained endpoints, $spares spare cell pins left out"
if {$found > 0 || $clocks == 0 || $unparsed > 0 || [dict get $counts unclocked] > 0 || [dict get $counts unconstrained] > 0} {
    exit 1
}
