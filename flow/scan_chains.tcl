source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_place_global
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan flops with place, clock net and the places that their output net already reaches
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm SE] eq "NULL"} continue
    lassign [centre_of $inst] x y
    set clock [[$inst findITerm CLK] getNet]
    set reached [list $x $y]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend reached {*}[centre_of [$iterm getInst]]
            }
        }
    }
    lappend flops [list [$inst getName] $x $y [$clock getName] $reached]
}
set count [llength $flops]

# chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$count * ($chain + 1) / $scan_chains - $count * $chain / $scan_chains}]
}

# clock groups: the flops of one clock net within one tile of the core, with tiles of scan_gate_tile
# for a gate or mux output and of scan_root_tile for the root clock, which spreads over the whole die;
# a gate's flops interleave with those of other gates, so a whole gate group costs far more wire than
# the lockup latches that tiles add
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set groups [dict create]
set root_nets {}
set root_tiles 0
foreach flop $flops {
    lassign $flop name x y clock
    if {$clock ni $root_nets && [llength [[$block findNet $clock] getBTerms]] > 0} {
        lappend root_nets $clock
    }
    set tile [expr {$clock in $root_nets ? $scan_root_tile : $scan_gate_tile}]
    set key $clock
    if {$tile > 0} {
        set column [expr {int(($x - $core_left) / $tile)}]
        set row [expr {int(($y - $core_bottom) / $tile)}]
        set key "$clock $column $row"
    }
    if {![dict exists $groups $key] && $clock in $root_nets} {
        incr root_tiles
    }
    dict lappend groups $key $flop
}

proc centre {flops} {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

set group_list {}
dict for {key members} $groups {
    lappend group_list [list $key {*}[centre $members] $members]
}
set gate_groups [expr {[llength $group_list] - $root_tiles}]

# whole groups go to the chains from west to east by their centres; a group is split, west part
# first, only where a chain is full
set parts {}
set chain 0
set room [lindex $lengths 0]
set splits 0
foreach group [lsort -real -index 1 $group_list] {
    set members [lsort -real -index 1 [lindex $group 3]]
    set key [lindex $group 0]
    while {[llength $members] > 0} {
        if {$room == 0} {
            incr chain
            set room [lindex $lengths $chain]
        }
        set taken [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members [llength $taken] end]
        if {[llength $members] > 0} {
            incr splits
        }
        lappend parts $chain [list $key $taken]
        incr room -[llength $taken]
    }
}
set chain_parts [lrepeat $scan_chains {}]
foreach {chain part} $parts {
    lset chain_parts $chain [concat [lindex $chain_parts $chain] [list $part]]
}

# a link costs the distance from the next scan input to the nearest pin that the flop's output
# net reaches anyway, because the router branches the scan load off the functional wire
proc link_cost {a b} {
    set x [lindex $b 1]
    set y [lindex $b 2]
    set best 1e9
    foreach {near_x near_y} [lindex $a 4] {
        set best [expr {min($best, abs($near_x - $x) + abs($near_y - $y))}]
    }
    return $best
}

# inside a group each flop is followed by the cheapest flop left, from the flop before the group
proc group_path {members previous} {
    if {$previous eq {}} {
        set previous [lindex [lsort -real -index 2 $members] 0]
        set members [lreplace $members [lsearch -exact $members $previous] [lsearch -exact $members $previous]]
        set path [list $previous]
    } else {
        set path {}
    }
    while {[llength $members] > 0} {
        set best_index 0
        set best 1e9
        set index 0
        foreach flop $members {
            set cost [link_cost $previous $flop]
            if {$cost < $best} {
                set best $cost
                set best_index $index
            }
            incr index
        }
        set previous [lindex $members $best_index]
        lappend path $previous
        set members [lreplace $members $best_index $best_index]
    }
    return $path
}

# each chain runs north through the groups of its western half and back south through those of its
# eastern half, so that both of its ends lie near the scan pins on the south edge
set chains {}
foreach chain_part $chain_parts {
    set all [concat {*}[lmap part $chain_part { lindex $part 1 }]]
    set middle [lindex [lsort -real [lmap flop $all { lindex $flop 1 }]] [expr {[llength $all] / 2}]]
    set north {}
    set south {}
    foreach part $chain_part {
        lassign [centre [lindex $part 1]] x y
        if {$x < $middle} {
            lappend north [list $y [lindex $part 1]]
        } else {
            lappend south [list $y [lindex $part 1]]
        }
    }
    set order {}
    foreach part [concat [lsort -real -index 0 $north] [lsort -real -decreasing -index 0 $south]] {
        set previous {}
        if {[llength $order] > 0} {
            set previous [lindex $order end]
        }
        lappend order {*}[group_path [lindex $part 1] $previous]
    }
    lappend chains $order
}

# each run of one clock net is then shortened by reversing stretches of it (2-opt, over scan_reach
# flops ahead), between the flops on either side of the run, which stay in place; a link costs more
# one way than the other, so a reversal also counts the links inside the stretch
proc shorten {path reach} {
    set count [llength $path]
    for {set pass 0} {$pass < 3} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [link_cost $a $b]
            set best 0.0
            set best_j -1
            set inside 0.0
            set last [expr {min($count - 2, $i + $reach)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                set before [lindex $path [expr {$j - 1}]]
                set inside [expr {$inside + [link_cost $c $before] - [link_cost $before $c]}]
                set gain [expr {[link_cost $a $c] + [link_cost $b $d] - $ab - [link_cost $c $d] + $inside}]
                if {$gain < $best - 1e-9} {
                    set best $gain
                    set best_j $j
                }
            }
            if {$best_j >= 0} {
                set first [expr {$i + 1}]
                set path [lreplace $path $first $best_j {*}[lreverse [lrange $path $first $best_j]]]
                set improved 1
            }
        }
        if {!$improved} break
    }
    return $path
}

set index 0
foreach chain $chains {
    set shortened {}
    set run_start 0
    set length [llength $chain]
    for {set position 1} {$position <= $length} {incr position} {
        if {$position < $length && [lindex $chain $position 3] eq [lindex $chain $run_start 3]} continue
        set path [lrange $chain $run_start [expr {$position - 1}]]
        if {$run_start > 0} {
            set path [linsert $path 0 [lindex $chain [expr {$run_start - 1}]]]
        }
        if {$position < $length} {
            lappend path [lindex $chain $position]
        }
        set path [shorten $path $scan_reach]
        if {$run_start > 0} {
            set path [lrange $path 1 end]
        }
        if {$position < $length} {
            set path [lrange $path 0 end-1]
        }
        lappend shortened {*}$path
        set run_start $position
    }
    lset chains $index $shortened
    incr index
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

# scan_out is timed against the core clock, so a chain that would end on a register of another clock (the
# register port's request fields) ends instead on the nearest core clock register before it, moved to the end
# the clock ports that reach a flop, traced back through clock gates, inverters, buffers and the test clock
# muxes in the netlist alone, since a timing query here would change the timing-driven placement below
proc flop_clocks {name} {
    set ports {}
    set pending [list [[[$::block findInst $name] findITerm CLK] getNet]]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]} }]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set inputs [list [$driver findITerm CLK]]
            } elseif {[llength $inputs] > 1 && ![string match AO22* $master]} {
                set inputs {}
            }
            foreach input $inputs {
                lappend pending [$input getNet]
            }
        }
    }
    lsort -unique $ports
}
set index 0
foreach chain $chains {
    if {$scan_out_clock ne "" && [flop_clocks [lindex $chain end 0]] ne $scan_out_clock} {
        for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
            set flop [lindex $chain $position]
            if {[flop_clocks [lindex $flop 0]] eq $scan_out_clock && ![string match {*_sync.stage_*} [lindex $flop 0]]} break
        }
        if {$position < 0} {
            check_fail "chain $index has no core clock register to end on"
        } else {
            puts "chain $index ends on [lindex $flop 0] in place of [lindex $chain end 0]"
            lset chains $index [concat [lreplace $chain $position $position] [list $flop]]
        }
    }
    incr index
}

# stitching
set lockup_cell [$db findMaster ${lockup_master}_ASAP7_75t_R]
set lockups 0
set path_length 0.0
set branch_length 0.0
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
            set branch_length [expr {$branch_length + [link_cost $previous_flop $flop]}]
        }
        set previous_flop $flop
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
puts "scan chains: $gate_groups gate groups and $root_tiles root clock groups by tiles, $splits split to balance"
puts [format "scan chains: %.0f um from flop to flop, %.0f um from the output nets' pins to the next scan inputs" $path_length $branch_length]

# scan pins beside the ends of their chains, then the cells again with the chains in place
source $flow_dir/pins.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

set placement_legal 0
source $flow_dir/checks.tcl

save_stage 3_2_scan_chains
write_verilog $build/3_2_scan_chains.v
