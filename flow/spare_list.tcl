source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
load_stage $stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail {message} {
    error "spare list: $message"
}

# spares as the placement stage made them
set planned {}
set file [open $::env(PLANNED)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\S+) (\S+) \S+ \S+$} $line -> group master name]} {
        fail "$::env(PLANNED): unreadable line: $line"
    }
    lappend planned [list $group $master $name]
}
close $file
if {[llength $planned] == 0} {
    fail "$::env(PLANNED) lists no spare"
}

# spares that a change in the metal layers has taken into use
set used {}
set file [open $::env(USED_SPARES)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\S+)$} $line -> name]} {
        fail "$::env(USED_SPARES): unreadable line: $line"
    }
    if {[lsearch -exact -index 2 $planned $name] < 0} {
        fail "$::env(USED_SPARES): $name is no planned spare"
    }
    if {$name in $used} {
        fail "$::env(USED_SPARES): $name is listed twice"
    }
    lappend used $name
}
close $file

# every planned spare is still there with its master; a free one drives nothing and has its inputs
# on the group's tie, the flop's clock aside, so that no free spare is on a chain, and a used one
# has an input off the tie and drives a pin
set rows {}
foreach spare $planned {
    lassign $spare group master name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing from the layout of $stage"
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], not $master"
    }
    set in_use [expr {$name in $used}]
    set inputs 0
    set tied 0
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[string match *_tie $name] && ($net eq "NULL" || [$net getName] ne "${name}_low")} {
                fail "$name/$pin is not on ${name}_low"
            }
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set other [[$load getInst] getName]
                if {$other ne $name && !([string match spare_* $other] && $other ni $used)} {
                    incr loads
                }
            }
            if {!$in_use && [string match *_tie $name] == 0 && [llength [$net getITerms]] > 1} {
                fail "$name/$pin drives [expr {[llength [$net getITerms]] - 1}] pins"
            }
            continue
        }
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {$net eq "NULL"} {
                fail "clock pin of $name is unconnected"
            }
            continue
        }
        incr inputs
        if {$in_use && $net eq "NULL"} {
            fail "$name/$pin is unconnected"
        }
        if {$net ne "NULL" && [$net getName] eq "spare_${group}_tie_low"} {
            incr tied
        } elseif {!$in_use} {
            fail "$name/$pin is not tied to spare_${group}_tie_low"
        }
    }
    if {$in_use} {
        if {$inputs > 0 && $tied == $inputs} {
            fail "$name is listed as used, but every input is still tied to spare_${group}_tie_low"
        }
        if {$loads == 0} {
            fail "$name is listed as used, but its output drives nothing in use"
        }
        continue
    }
    lassign [$inst getLocation] x y
    lappend rows [format "%d %s %s %.3f %.3f" $group $master $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [lsearch -exact -index 2 $planned [$inst getName]] < 0} {
        fail "[$inst getName] is not a planned spare"
    }
}

set output $::env(SPARES_OUT)
set file [open $output.tmp w]
puts $file "# spare cells of [$block getName], written by flow/spare_list.tcl from the layout of stage $stage"
puts $file "# group master instance x y, with the cell's origin in um; the form is described in doc/handoff.rst, Spare cells"
foreach row $rows {
    puts $file $row
}
close $file
file rename -force $output.tmp $output
puts "spare list: [llength $rows] cells in [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]] groups"
if {[llength $used] > 0} {
    puts "spare list: [llength $used] used spares left out"
}
