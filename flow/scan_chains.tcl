source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_place_global
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan flops with place and clock net
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm SE] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock getName]]
}
set count [llength $flops]

# chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$count * ($chain + 1) / $scan_chains - $count * $chain / $scan_chains}]
}

# each chain takes a strip of the die, up its western half and back down its eastern half in bands
# of alternating direction, so that it starts and ends near the scan pins on the south edge
proc path_order {flops band descending} {
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set row [expr {int(floor($y / $band))}]
        if {$descending} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $item 2 }
}

# the path is then shortened by reversing stretches of it (2-opt, over scan_reach flops ahead), where
# a change of clock net, which costs a lockup latch, counts as scan_clock_step of wire
proc link_cost {a b step} {
    lassign $a - ax ay aclock
    lassign $b - bx by bclock
    expr {abs($ax - $bx) + abs($ay - $by) + ($aclock eq $bclock ? 0.0 : $step)}
}

proc shorten {chain step reach} {
    set count [llength $chain]
    for {set pass 0} {$pass < 3} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $chain $i]
            set b [lindex $chain [expr {$i + 1}]]
            set ab [link_cost $a $b $step]
            set best 0.0
            set best_j -1
            set last [expr {min($count - 2, $i + $reach)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $chain $j]
                set d [lindex $chain [expr {$j + 1}]]
                set gain [expr {[link_cost $a $c $step] + [link_cost $b $d $step] - $ab - [link_cost $c $d $step]}]
                if {$gain < $best - 1e-9} {
                    set best $gain
                    set best_j $j
                }
            }
            if {$best_j >= 0} {
                set first [expr {$i + 1}]
                set chain [lreplace $chain $first $best_j {*}[lreverse [lrange $chain $first $best_j]]]
                set improved 1
            }
        }
        if {!$improved} break
    }
    return $chain
}

set by_x [lsort -real -index 1 $flops]
set first 0
set chains {}
foreach length $lengths {
    set strip [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set order [concat [path_order $west $scan_band 0] [path_order $east $scan_band 1]]
    lappend chains [shorten $order $scan_clock_step $scan_reach]
}

# a synchronizer's first stage is followed by its own second stage, so that it feeds no lockup latch
# and never ends a chain; the flop that stood after it takes the second stage's old place
proc find_flop {chains name} {
    set index 0
    foreach chain $chains {
        set position [lsearch -exact -index 0 $chain $name]
        if {$position >= 0} {
            return [list $index $position]
        }
        incr index
    }
    error "scan flop $name is on no chain"
}

set first_stages {}
foreach chain $chains {
    foreach flop $chain {
        if {[string match $sync_first_stage [lindex $flop 0]]} {
            lappend first_stages [lindex $flop 0]
        }
    }
}
foreach first_name $first_stages {
    set second_name [string map {.stage_1 .stage_2} $first_name]
    lassign [find_flop $chains $first_name] chain_index position
    set chain [lindex $chains $chain_index]
    if {$position == [llength $chain] - 1} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        lset chains $chain_index $chain
        incr position -1
    }
    if {[lindex $chain [expr {$position + 1}] 0] eq $second_name} continue
    lassign [find_flop $chains $second_name] second_chain second_position
    set second [lindex $chains $second_chain $second_position]
    set displaced [lindex $chains $chain_index [expr {$position + 1}]]
    lset chains $second_chain $second_position $displaced
    lset chains $chain_index [expr {$position + 1}] $second
}
foreach first_name $first_stages {
    lassign [find_flop $chains $first_name] chain_index position
    if {[lindex $chains $chain_index [expr {$position + 1}] 0] ne [string map {.stage_1 .stage_2} $first_name]} {
        check_fail "synchronizer stage $first_name is not followed by its second stage"
    }
}

# stitching
set lockup_cell [$db findMaster ${lockup_master}_ASAP7_75t_R]
set lockups 0
set path_length 0.0
set report [open $build/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set net [$scan_in getNet]
    set clock ""
    set previous ""
    puts $report "chain $chain_index scan_in\[$chain_index\] scan_out\[$chain_index\] length [llength $chain]"
    foreach flop $chain {
        lassign $flop name x y flop_clock
        if {$clock ne "" && $flop_clock ne $clock} {
            # lockup latch, open while the launching clock is low, so that the next flop on another
            # clock net takes the bit of the previous cycle
            set latch_name "scan_lockup_${chain_index}_$lockups"
            set latch [odb::dbInst_create $block $lockup_cell $latch_name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [$block findNet $clock]
            set net [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $net
            lassign [[$block findInst $previous] getLocation] latch_x latch_y
            $latch setLocation $latch_x $latch_y
            $latch setPlacementStatus PLACED
            $latch setDoNotTouch 1
            puts $report "  lockup $latch_name $clock"
            incr lockups
        }
        if {$previous ne ""} {
            set path_length [expr {$path_length + abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous_x $x
        set previous_y $y
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm QN] connect $net
        }
        puts $report "  $name $flop_clock"
        set clock $flop_clock
        set previous $name
    }

    # the scan output's buffer, if synthesis left one, now drives from the chain's end
    set tied [$scan_out getNet]
    set driver ""
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set buffer [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
    if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]]} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
    } else {
        $scan_out disconnect
        $scan_out connect $net
    }
    incr chain_index
}
close $report

# ties that now drive nothing
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $count flops in $scan_chains chains of $shortest to $longest, $lockups lockup latches"
puts [format "scan chains: %.0f um from flop to flop" $path_length]

# scan pins beside the ends of their chains, then the cells again with the chains in place
source $flow_dir/pins.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

set placement_legal 0
source $flow_dir/checks.tcl

save_stage 3_2_scan_chains
write_verilog $build/3_2_scan_chains.v
