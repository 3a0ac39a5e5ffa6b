# floorplan
set core_utilization 0.53
set core_aspect_max 1.25
# outline at rtl freeze: 53% of the frozen netlist, 3215 sites by 643 rows
set core_width 173.610
set core_height 173.610
set core_margin 2.16
set site asap7sc7p5t

# macros, by master
set weight_master fakeram7_64x256
set feature_master fakeram_256x64
set input_master fakeram7_256x32
# rows are cut this far around every macro; a wider soft keep-out on the pin edge is left free for hold buffers
set macro_row_halo 1.08
set macro_pin_keepout 5.0
# channel between neighbouring macros, and between the weight banks for the output stream
set macro_channel 10.0
set weight_channel 12.0
# the weight banks' gaps: an empty list spaces the banks evenly; otherwise the output channel's width above the
# lowest bank, with the highest bank flush with the north core edge and the gap below it blocked
set weight_output_channel {}
# pitch of the feature macros along their rows: empty for a third of the west half
set feature_pitch {}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# three tracks of either pin layer, and ten pitches between the south edge's groups
set pin_pitch 0.144
set pin_width 0.024
set pin_length 0.096
set pin_group_gap 1.44
# the south groups: centred on clk at the die's middle, or from this far east of the east feature macro's pin
# channel when the die is too narrow for the middle to clear it (empty for the middle)
set south_pin_offset {}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.5}
set mesh_m7 {width 0.544 spacing 0.48 pitch 10.8 offset 2.0}
set mesh_m8 {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}
# M9 straps in pairs 3 um apart, so that every bump's pad covers two straps of each net, 3.5 and 6.5 um
# either side of its centre
set mesh_m9 {width 1.6 spacing 1.4 pitch 10.0 offset 5.305}
set bump_pitch 50.0
set bump_pad 16.0

# routing
set signal_layers M2-M7
set clock_layers M5-M7

# timing modes, each timed at the slow and the fast corner
set modes {func shift capture bist}

# placement
set place_density 0.62

# scan
set scan_chains 16
set scan_balance 0.01
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1
# a clock net's flops are grouped in square tiles of these sides, in um (0 keeps a gate's flops in one
# group), and a chain's order is searched scan_reach flops ahead for a shorter one
set scan_root_tile 10.8
set scan_gate_tile 8.64
set scan_reach 60
set sync_first_stage {*_sync.stage_1*}
# the clock that the scan outputs are timed against, which every chain's last register must have; empty leaves
# each chain's end where its order puts it. The standard die's chains end on core clock registers as ordered,
# and the extra netlist queries shift its timing-driven placement, so it keeps the rule off and its identity.
set scan_out_clock {}
# registers left off the chains: the TAP, which holds the test mode, and the reset synchronizers
set scan_exclude {u_tap.* u_reset_sync_*}

# spare cells
# a group of gates and one scan flop at each point of a grid, together about spare_share of the cell area
set spare_group {tie TIELOx1 inv INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 flop SDFHx1}
set spare_flavour R
set spare_share 0.01
set spare_clock clk

# clock tree
# the tree is built in the capture mode, where the test clock mux passes clk, so that the register port
# branch behind the mux is balanced with the core; the tree's own skew aim leaves room for routing and derates
set clock_tree_mode capture
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tree_skew 50
# the trunk from the south pin ends in the first branch, which stands this near the die centre, in um
set clock_branch_reach 30
# targets of the core clock at the slow corner, in ps
set clock_insertion_limit 350
set clock_skew_limit 80

# timing repair, in ps beyond the constraints' own uncertainty
set setup_margin 10
set hold_margin 10
# The repair on the global routes aims further for setup, because the 1.2 GHz grade's release bar is +20 ps at
# sign-off and a layout repaired to 10 ps there came out at +17.8 ps after detailed routing.
set route_setup_margin 26
# a repair on the routed layout aims only a little past zero, since its wires are extracted
set eco_margin 3

# routing and fill
# each threshold flavour needs fill of its own implant
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# a die other than the standard one changes the settings above in a file of its own
if {[info exists ::env(DIE_SETTINGS)] && $::env(DIE_SETTINGS) ne ""} {
    source $::env(DIE_SETTINGS)
}
