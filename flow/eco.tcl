source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_route_detail

# the routed layout as it stands is this stage's result unless a repair follows; it is written before
# extraction, which drops the router's patches
save_stage 5_3_eco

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
write_spef $build/5_3_eco_start.spef
read_spef $build/5_3_eco_start.spef
proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side]
    regexp {worst slack \S+ (\S+)} $text -> slack
    return $slack
}
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    regexp -all {VIOLATED} $text
}
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set violations [limit_violations]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew and load violations" $setup_slack $hold_slack $violations]

# ports that the setup repair left meeting logic directly, since its rebuffering can take out the buffer
# that placement put at the port
set block [ord::get_db_block]
set unbuffered {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"} continue
    foreach load [$net getITerms] {
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            lappend unbuffered $port
            break
        }
    }
}
puts "input ports without a buffer: [llength $unbuffered] [lmap port $unbuffered { $port getName }]"

# the clock repair and the routing move cells and split leaves, so the spare flops take the leaf of their
# nearest flop once more, and again after this stage's own placement
source $flow_dir/spare_clock.tcl
set spare_clock_changed [lsort -unique $::spare_clock_nets]

# a round of repair on the routed layout, only where something fails: the fill makes way, the changed
# cells are placed and their nets routed again, then the fill returns
if {$setup_slack < 0 || $hold_slack < 0 || $violations > 0 || [llength $unbuffered] > 0 || [llength $spare_clock_changed] > 0} {
    remove_fillers
    global_route -start_incremental

    # the buffer goes at the pin and takes over every load of the port's net, whose wires are routed anew
    set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    foreach port $unbuffered {
        set net [$port getNet]
        set name [regsub -all {[^A-Za-z0-9]} [$port getName] _]
        set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
        set buffered [odb::dbNet_create $block port_buffer_${name}_net]
        foreach load [$net getITerms] {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    repair_design
    repair_timing -setup -setup_margin $eco_margin
    repair_timing -hold -hold_margin $eco_margin
    detailed_placement
    source $flow_dir/spare_clock.tcl
    foreach net [lsort -unique [concat $spare_clock_changed $::spare_clock_nets]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    save_stage 5_3_eco

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/5_3_eco_end.spef
    read_spef $build/5_3_eco_end.spef
    puts [format "after the repair: setup %.1f ps, hold %.1f ps, %d slew and load violations" \
        [worst_slack max] [worst_slack min] [limit_violations]]
}
