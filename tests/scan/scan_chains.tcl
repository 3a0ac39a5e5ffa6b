#!/usr/bin/env tclsh

if {[llength $argv] != 4} {
    puts stderr "usage: scan_chains.tcl CHAINS NETLIST USED_SPARES OUTPUT"
    exit 2
}
lassign $argv chain_path netlist_path used_path output_path

proc fail {message} {
    puts stderr "scan chains: $message"
    exit 1
}

# cell of every instance in the netlist
set cells [dict create]
set file [open $netlist_path]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
        if {$cell in {module input output inout wire assign}} continue
        set name [string trimleft $name \\]
        if {[dict exists $cells $name]} {
            fail "$netlist_path:$line_number: instance $name appears twice"
        }
        dict set cells $name $cell
    }
}
close $file
if {[dict size $cells] == 0} {
    fail "$netlist_path: no instances"
}

# spares in use, which are scan flops like any other
set used [dict create]
set file [open $used_path]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(spare_\S+)$} $line -> name] || ![dict exists $cells $name]} {
        fail "$used_path: $line is no spare cell of the netlist"
    }
    if {[dict exists $used $name]} {
        fail "$used_path: $name is listed twice"
    }
    dict set used $name 1
}
close $file

# chain definitions as the layout writes them, with the polarity of each cell's content against the
# bit that entered at scan_in
set chains {}
set listed [dict create]
set file [open $chain_path]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set where "$chain_path:$line_number"
    if {[string trim $line] eq "" || [string match "#*" $line] || [string match "setup *" $line]} continue
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$} $line -> index port_in port_out length]} {
        if {$index != [llength $chains]} {
            fail "$where: chain $index out of order"
        }
        lappend chains [dict create index $index in $port_in out $port_out length $length elements {} where $where]
        continue
    }
    if {[llength $chains] == 0} {
        fail "$where: cell before the first chain"
    }
    set chain [lindex $chains end]
    if {[regexp {^  scan_out (true|inverted)$} $line -> polarity]} {
        if {[dict exists $chain out_polarity]} {
            fail "$where: second scan output of chain [dict get $chain index]"
        }
        dict set chain out_polarity $polarity
        lset chains end $chain
        continue
    }
    if {[dict exists $chain out_polarity]} {
        fail "$where: cell after the scan output"
    }
    if {[regexp {^  flop (\d+) (\S+) (\S+) clk rise \S+ (true|inverted)$} $line -> position name master polarity]} {
        set kind flop
        set flops [llength [lsearch -all -index 0 [dict get $chain elements] flop]]
        if {$position != $flops} {
            fail "$where: flop $position out of order"
        }
    } elseif {[regexp {^  lockup (\S+) (\S+) clk low \S+ (true|inverted)$} $line -> name master polarity]} {
        set kind lockup
    } else {
        fail "$where: unreadable line: $line"
    }

    if {![dict exists $cells $name]} {
        fail "$where: $name is not in the netlist"
    }
    if {[dict exists $listed $name]} {
        fail "$where: $name is listed twice"
    }
    dict set listed $name 1
    set cell [dict get $cells $name]
    if {$cell ne $master} {
        fail "$where: $name is a $cell in the netlist and a $master in the definitions"
    }
    if {!($kind eq "flop" && [regexp {^SDF[HL]x\d+_} $cell]) && !($kind eq "lockup" && [regexp {^DLLx\d+_} $cell])} {
        fail "$where: $name is a $cell, which is no $kind of a chain"
    }
    dict lappend chain elements [list $kind $name [expr {$polarity eq "inverted"}]]
    lset chains end $chain
}
close $file

if {[llength $chains] == 0} {
    fail "$chain_path: no chains"
}

# every scan flop of the netlist is on exactly one chain, the free spare flops aside, which are on none
dict for {name cell} $cells {
    if {[string match spare_* $name] && ![dict exists $used $name]} {
        if {[dict exists $listed $name]} {
            fail "spare cell $name is on a chain"
        }
        continue
    }
    if {[regexp {^SDF[HL]x\d+_} $cell] && ![dict exists $listed $name]} {
        fail "scan flop $name is on no chain"
    }
}

# lengths as stated, and one port pair a chain
set longest 0
set ports_in {}
set ports_out {}
foreach chain $chains {
    set flops 0
    foreach element [dict get $chain elements] {
        if {[lindex $element 0] eq "flop"} {
            incr flops
        }
    }
    if {$flops != [dict get $chain length]} {
        fail "[dict get $chain where]: length [dict get $chain length] stated, $flops flops listed"
    }
    if {$flops == 0} {
        fail "[dict get $chain where]: empty chain"
    }
    if {![dict exists $chain out_polarity]} {
        fail "[dict get $chain where]: no scan output"
    }
    set longest [expr {max($longest, $flops)}]
    lappend ports_in [dict get $chain in]
    lappend ports_out [dict get $chain out]
}
set count [llength $chains]
foreach ports [list $ports_in $ports_out] {
    if {[lsort -integer -unique $ports] ne [lsort -integer $ports] || [tcl::mathfunc::max {*}$ports] >= $count} {
        fail "$chain_path: scan ports are not one of each for $count chains"
    }
}

# chain table for the shift bench
set out [open $output_path w]
puts $out "// generated by tests/scan/scan_chains.tcl from [file tail $chain_path] and [file tail $netlist_path]"
puts $out "localparam int CHAIN_COUNT = $count;"
puts $out "localparam int LONGEST = $longest;"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join [lmap chain $chains {dict get $chain length}] {, }]};"
puts $out "localparam int CHAIN_IN \[CHAIN_COUNT\] = '{[join $ports_in {, }]};"
puts $out "localparam int CHAIN_OUT \[CHAIN_COUNT\] = '{[join $ports_out {, }]};"

# bit p of a chain's mask is set where flop p's QN holds the complement of the bit that entered, that
# is where the flop itself holds the bit as it entered
set masks {}
foreach chain $chains {
    set bits {}
    foreach element [dict get $chain elements] {
        lassign $element kind name inverted
        if {$kind eq "flop"} {
            set bits [linsert $bits 0 [expr {!$inverted}]]
        }
    }
    set bits [concat [lrepeat [expr {$longest - [llength $bits]}] 0] $bits]
    lappend masks "${longest}'b[join $bits {}]"
}
puts $out "localparam logic \[LONGEST-1:0\] CHAIN_INVERT \[CHAIN_COUNT\] = '{"
puts $out "    [join $masks ",\n    "]"
puts $out "};"
set out_masks [lmap chain $chains { expr {[dict get $chain out_polarity] eq "inverted"} }]
puts $out "localparam logic CHAIN_OUT_INVERT \[CHAIN_COUNT\] = '{[join $out_masks {, }]};"

puts $out "wire \[LONGEST-1:0\] flop_output \[CHAIN_COUNT\];"
foreach chain $chains {
    set index [dict get $chain index]
    set position 0
    foreach element [dict get $chain elements] {
        lassign $element kind name
        if {$kind ne "flop"} continue
        puts $out "assign flop_output\[$index\]\[$position\] = dut.\\$name .QN;"
        incr position
    }
    for {} {$position < $longest} {incr position} {
        puts $out "assign flop_output\[$index\]\[$position\] = 1'b0;"
    }
}
close $out

puts "scan chains: $count chains, [dict size $listed] cells listed, longest $longest flops"
