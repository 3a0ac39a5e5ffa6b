source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
load_stage $stage
set block [ord::get_db_block]

proc fail {message} {
    error "chain definitions: $message"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# chain cells: scan flops by their scan input, lockup latches by their data input
proc chain_cell {iterm} {
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]x\d+_} $master] && $pin eq "SI"} {
        return flop
    }
    if {[regexp {^DLLx\d+_} $master] && $pin eq "D"} {
        return lockup
    }
    return ""
}

proc buffer_kind {master} {
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^INV} $master]} {
        return inverter
    }
    return ""
}

# the one chain cell or scan output that a net reaches through buffers and inverters, with the
# number of inversions on the way
proc successor {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [chain_cell $iterm]
            if {$kind ne ""} {
                lappend found [list $kind [$iterm getInst] $inversions]
                continue
            }
            set inst [$iterm getInst]
            set buffer [buffer_kind [master_of $inst]]
            if {$buffer eq ""} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend queue [list [$output getNet] [expr {$inversions + ($buffer eq "inverter")}]]
        }
    }
    if {[llength $found] != 1} {
        fail "net [$net getName] reaches [llength $found] chain cells or scan outputs"
    }
    return [lindex $found 0]
}

# clock port, inversions and nearest gate or mux on the way back from a clock pin
proc clock_source {iterm} {
    set gate -
    set inversions 0
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            fail "clock pin of [[$iterm getInst] getName] is unconnected"
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [list [[lindex $bterms 0] getName] $inversions $gate]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            fail "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        set buffer [buffer_kind $master]
        if {$buffer ne ""} {
            set input A
            incr inversions [expr {$buffer eq "inverter"}]
        } elseif {[regexp {^ICGx} $master]} {
            set input CLK
            if {$gate eq "-"} {
                set gate [string map {\\ {}} [$inst getName]]
            }
        } elseif {[regexp {^AO22x} $master]} {
            # the test clock mux passes its A1 input, clk, in scan mode
            set input A1
            if {$gate eq "-"} {
                set gate [string map {\\ {}} [$inst getName]]
            }
        } else {
            fail "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
        }
        set net [[$inst findITerm $input] getNet]
    }
}

# chains from each scan input, by the wires of the layout
set chains {}
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set elements {}
    set parity 0
    set net [$scan_in getNet]
    while {1} {
        lassign [successor $net] kind target inversions
        set parity [expr {($parity + $inversions) % 2}]
        if {$kind eq "port"} {
            set scan_out $target
            break
        }
        set name [string map {\\ {}} [$target getName]]
        if {[llength $elements] > 20000} {
            fail "chain $index does not end"
        }
        lassign [clock_source [$target findITerm CLK]] clock clock_inversions gate
        set master [master_of $target]
        if {$kind eq "flop"} {
            set rising [expr {[string match SDFH* $master] != $clock_inversions % 2}]
            set edge [expr {$rising ? "rise" : "fall"}]
            set output QN
        } else {
            set edge [expr {$clock_inversions % 2 ? "high" : "low"}]
            set output Q
        }
        lappend elements [list $kind $name $master $clock $edge $gate [expr {$parity ? "inverted" : "true"}]]
        if {$output eq "QN"} {
            set parity [expr {1 - $parity}]
        }
        set net [[$target findITerm $output] getNet]
        if {$net eq "NULL"} {
            fail "output of $name is unconnected"
        }
    }
    if {![regexp {^scan_out\[(\d+)\]$} $scan_out -> out_index]} {
        fail "chain $index ends at $scan_out"
    }
    lappend chains [list $index $out_index $elements [expr {$parity ? "inverted" : "true"}]]
}
if {[llength $chains] == 0} {
    fail "the layout has no scan_in\[0\]"
}

# spares in use are scan flops like any other, and the other spares stay off the chains
set used {}
set file [open $::env(USED_SPARES)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(spare_\S+)$} $line -> name] || [$block findInst $name] eq "NULL"} {
        fail "$::env(USED_SPARES): $line is no spare cell of the layout"
    }
    if {$name in $used} {
        fail "$::env(USED_SPARES): $name is listed twice"
    }
    lappend used $name
}
close $file
set on_chains {}
foreach chain $chains {
    foreach element [lindex $chain 2] {
        set name [lindex $element 1]
        if {[string match spare_* $name] && $name ni $used} {
            fail "chain [lindex $chain 0] passes the spare cell $name, which is not listed as used"
        }
        lappend on_chains $name
    }
}
foreach name $used {
    if {[regexp {^SDF} [master_of [$block findInst $name]]] && $name ni $on_chains} {
        fail "spare flop $name is listed as used but is on no chain"
    }
}

# the chains as stitched, if given, must be the ones traced
if {[info exists ::env(STITCHED)]} {
    set file [open $::env(STITCHED)]
    set stitched {}
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) } $line]} {
            lappend stitched {}
        } elseif {[regexp {^  (?:lockup )?(\S+) \S+$} $line -> name]} {
            lset stitched end [concat [lindex $stitched end] [list [string map {\\ {}} $name]]]
        } elseif {[string trim $line] ne ""} {
            fail "$::env(STITCHED): unreadable line: $line"
        }
    }
    close $file
    if {[llength $stitched] != [llength $chains]} {
        fail "[llength $chains] chains traced, [llength $stitched] stitched"
    }
    foreach chain $chains order $stitched {
        # a stitching written before a change never saw the spares that it put on a chain; one written
        # by the change holds them in their places
        set traced {}
        foreach element [lindex $chain 2] {
            if {[lindex $element 1] ni $used || [lindex $element 1] in $order} {
                lappend traced [lindex $element 1]
            }
        }
        if {$traced ne $order} {
            set position 0
            while {[lindex $traced $position] eq [lindex $order $position]} {
                incr position
            }
            fail "chain [lindex $chain 0] differs from its stitching at element $position:\
                [lindex $traced $position] traced, [lindex $order $position] stitched"
        }
    }
}

# test setup, from the scan modes' constraints
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
set constraints $flow_dir/../constraints
if {![regexp -line {^create_clock -name clk -period (\d+) } [read_text $constraints/shift.sdc] -> shift_period]} {
    fail "no clk period in shift.sdc"
}
set capture_holds {}
foreach line [split [read_text $constraints/capture.sdc] "\n"] {
    if {[regexp {^set_case_analysis ([01]) \[get_ports (\{[^\}]*\}|\S+)\]$} $line -> value patterns]} {
        foreach port [get_ports [string trim $patterns "{}"]] {
            lappend capture_holds [list [get_full_name $port] $value]
        }
    }
}
set capture_holds [lsort -dictionary -index 0 $capture_holds]
if {[llength $capture_holds] == 0} {
    fail "no held ports in capture.sdc"
}

set output $::env(CHAINS_OUT)
set file [open $output.tmp w]
puts $file "# chain definitions of [$block getName], written by flow/chain_definitions.tcl from the layout of stage $stage"
puts $file "# the form is described in doc/handoff.rst, Chain definitions"
puts $file "setup tap_reset tap_trst_n 0"
puts $file "setup tap_instruction TEST_MODE 0x2 4"
puts $file "setup tap_data 0x1 2"
puts $file "setup tap_idle tap_tms 0"
puts $file "setup scan_enable scan_en 1"
puts $file "setup shift_clock clk $shift_period rise"
puts $file "setup shift_hold rst_n 1"
puts $file "setup shift_hold reg_rst_n 1"
puts $file "setup shift_hold reg_clk 0"
puts $file "setup capture_hold scan_en 0"
foreach hold $capture_holds {
    puts $file "setup capture_hold [join $hold]"
}
set cells 0
set lockups 0
foreach chain $chains {
    lassign $chain index out_index elements out_polarity
    set length [llength [lsearch -all -index 0 $elements flop]]
    puts $file "chain $index scan_in\[$index\] scan_out\[$out_index\] length $length"
    set position 0
    foreach element $elements {
        lassign $element kind name master clock edge gate polarity
        if {$kind eq "flop"} {
            puts $file "  flop $position $name $master $clock $edge $gate $polarity"
            incr position
        } else {
            puts $file "  lockup $name $master $clock $edge $gate $polarity"
            incr lockups
        }
        incr cells
    }
    puts $file "  scan_out $out_polarity"
}
close $file
file rename -force $output.tmp $output
puts "chain definitions: [llength $chains] chains, $cells cells, $lockups lockup latches"
