# every spare flop takes its clock from the leaf of the nearest functional flop on the ungated core clock,
# so that a later change in the metal layers can chain it beside that flop without crossing a clock branch;
# flops behind a clock gate or the test clock mux are passed over, because their clock can stop
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::spare_clock_nets {}

# source of a clock net back through the tree's buffers and inverters: a port name, or nothing where
# another cell drives it
set clock_sources [dict create]
proc clock_source {net} {
    set name [$net getName]
    if {[dict exists $::clock_sources $name]} {
        return [dict get $::clock_sources $name]
    }
    set source ""
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set source [[lindex $bterms 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
                set input [[$driver findITerm A] getNet]
                if {$input ne "NULL"} {
                    set source [clock_source $input]
                }
            }
            break
        }
    }
    dict set ::clock_sources $name $source
    return $source
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare flops, and the functional flops on the core clock with their leaf nets
set spare_flops {}
set references {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        lappend spare_flops [list $name $inst]
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_source $net] eq $spare_clock} {
        lappend references [list $name {*}[centre $inst] $net]
    }
}
if {[llength $spare_flops] == 0 || [llength $references] == 0} {
    error "spare clock: [llength $spare_flops] spare flops and [llength $references] flops on $spare_clock"
}

# nearest by the distance between cell centres; ties go to the first name
set references [lsort -index 0 $references]
set moved 0
set farthest 0
set report [open $build/reports/spare_clock.txt w]
foreach spare [lsort -index 0 $spare_flops] {
    lassign $spare name inst
    lassign [centre $inst] x y
    set best {}
    foreach reference $references {
        set distance [expr {abs([lindex $reference 1] - $x) + abs([lindex $reference 2] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance {*}$reference]
        }
    }
    lassign $best distance flop - - leaf
    set farthest [expr {max($farthest, $distance)}]
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
    if {$old_name ne [$leaf getName]} {
        $clock disconnect
        $clock connect $leaf
        incr moved
        if {$old ne "NULL"} {
            lappend ::spare_clock_nets $old
        }
        lappend ::spare_clock_nets $leaf
    }
    puts $report [format "%s %s %.3f %s %s" $name $flop [expr {$distance / double($dbu)}] [$leaf getName] $old_name]
}
close $report
puts [format "spare clock: %d of %d spare flops moved to the leaf of their nearest flop on %s, farthest %.2f um" \
    $moved [llength $spare_flops] $spare_clock [expr {$farthest / double($dbu)}]]
