Kobellite-DFU design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below gives the failing case that they worked through, its severity, the fix that the specification now carries, and the testbench run or flow run that covers it. A second review of the plan added cases 14 to 17, and a review of the signed-off design added case 18. Run names are those of the testbench (Kobellite-DFU verification, runs) and of the run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - D0 passes end every 3 cycles and I0 passes every 2, so 16 results reach a requantizer that takes one a cycle within about 8 cycles, and a single holding register per column is overwritten.
     - high
     - A four-entry result queue per column in front of the shared requantizer. The plan shows that no column holds more than 3.
     - overflow assertion in the requantizer, active in every run; ``workload`` against the model
   * - 2
     - F1 needs F0's newest output, which is ready only near cycle 93 of the slot, while F1's word for that tap issues at 90. The slot grows to 131 to 137 cycles and the rate to 19.6 frames a second.
     - high
     - Each layer lags its source by one full slot, 130 positions, and reads only results written in earlier slots. The slot stays 120 cycles.
     - ``workload`` (slot length and frame rate figure); slot-length assertion in the sequencer
   * - 3
     - Eight output channels over three columns need three passes a layer: 178 words, a 179-cycle slot, 15.0 frames a second.
     - medium
     - The plan states 179 cycles and 15.0 frames a second at three columns, and four columns are built.
     - first synthesis (runs/, 01)
   * - 4
     - Stream fields enter the signed INT8 lanes unconverted: intensity 200 reads as -56, and the head's depth is held to 0 to 127.
     - medium
     - The unpacker offsets intensity by 128, saturates the photon count and shifts and saturates the depth. The head has a 16-bit depth path.
     - every frame run against the model, which draws intensities over the full range and depths up to 65,535
   * - 5
     - Zero padding only in F0's window: outer rows and columns of the output are wrong.
     - medium
     - Every layer's window is masked outside the image on all four sides from per-level counters and the geometry registers.
     - ``frame`` (640 x 11 in all six stripes, top and bottom rows and both image edges, against the model); full-frame run, ``make full_frame`` (640 x 480 at the reset geometry, against the model)
   * - 6
     - The parameter table was left out of the budget: about 2,600 flops and a read multiplexer.
     - medium
     - The table is part of the requantizer's estimate.
     - first synthesis (runs/, 01)
   * - 7
     - The first core is too small for 53% starting utilization once scan flops are counted.
     - medium
     - The core is derived from the first synthesis with the scan flops' area.
     - floorplan check in CI
   * - 8
     - Sign-off judges the drop at 1.0 times the power and at the typical corner, so 2.8% there is 3.5% at 1.25 times.
     - medium
     - The limit is 2.4% at the workload's power at SS, and the SRAM figures are added to the views' own.
     - sign-off's power and ir checks on the ``workload`` run's sustained window, 757 slots of steady streaming, at SS (runs/, records 15 and 16)
   * - 9
     - With ``tap_trst_n`` through a synchronizer, a board that holds TRST low without TCK leaves the test mode at its power-up value.
     - high
     - ``tap_trst_n`` clears the controller, instruction and test mode registers asynchronously, and Test-Logic-Reset clears the mode too.
     - ``tap`` (reset without TCK, daisy-chained access right after TRST)
   * - 10
     - A weight load started during stripe 2 commits between stripes, so later stripes use mixed weights.
     - high
     - A load window opened at a frame boundary on request, with ``s_axis_tready`` low while open. Writes outside it are refused.
     - ``load_window``
   * - 11
     - A synchronous-only reset lets a beat complete on the edge that resets the unpacker, and gated registers are never reset.
     - medium
     - The asynchronously asserted reset masks the handshake outputs and forces the clock gates open.
     - ``reset_core``, ``reset_regport``; gate-level runs from random and all-ones starts
   * - 12
     - Crossing data cleared by its own domain's reset in mid-transfer.
     - medium
     - Crossing data registers have no reset and load only on the handshake, and the interface document states each reset's outcome.
     - ``reset_core``, ``reset_regport``
   * - 13
     - Gated and muxed clock branches and scattered SRAM pins break 80 ps of skew.
     - medium
     - The tree builder balances every sink, SRAM clock pins on the register tree, the test mux fed from an early tap.
     - the project's clock-tree check of the routed layout in every mode, in ``make signoff``, and sign-off's clocks check (runs/, records 12 and 16)
   * - 14
     - At power-up the frame store holds ``s_axis_tvalid`` high, and the block computes a frame with weights never loaded. After a core reset in mid-frame, the next beat is counted as pixel 0.
     - high
     - After reset the block is disabled and discards beats. Once enabled it discards beats until one marked as the first pixel of a frame.
     - ``reset_core`` (power-up with ``s_axis_tvalid`` high, core reset in mid-frame)
   * - 15
     - Five flush rows are 640 slots, and the head's last position needs 651, so columns 117 to 127 of the last row never leave.
     - high
     - 651 flush slots after every stripe, which keeps 22.4 frames a second.
     - ``frame`` (every beat of the bottom row of all six stripes against the model, stripe period with the flush slots); full-frame run, ``make full_frame`` (every beat of 640 x 480, frame rate from the first input beat to the last output beat)
   * - 16
     - Stripe start columns and emitted output columns are not defined, so a frame store and the block can disagree.
     - medium
     - Stripe s carries image columns 118 s - 5 to 118 s + 122, and its stripe columns 5 to 122 inside the image are sent, with ``tlast`` on the last of each row.
     - ``frame`` (a last stripe that is partly padding)
   * - 17
     - Geometry and depth shift can be changed in mid-frame, so the end of the stripe is never found or two depth scales mix.
     - medium
     - GEOMETRY and DEPTH_SHIFT are load-window registers like the weights.
     - ``load_window``
   * - 18
     - With solid backgrounds every bit of a word is written the same value. An intra-word coupling fault in which a rising aggressor forces its neighbour to 1 (or a falling one forces 0) is therefore never seen, because the same write puts that value into the victim.
     - medium
     - A second pass of March C- with a checkerboard background, which writes adjacent bits opposite values. Pairs of bits of equal parity with the forced value equal to the written one still escape, as the plan states.
     - ``bist_fault`` with the intra-word coupling fault in feature buffer 3, and the BIST TAP simulation's ``word_coupling`` run

ECO 1
-----

The plan of ECO 1 (Kobellite-DFU plan, ECO 1: slot stall status) was reviewed twice by reviewers who had no part in it. The first review worked cases through the function, its mode changes and the metal-only budgets, and gave cases E1 to E5, whose fixes the plan carries. The second, independent review had only the requirements, the specification change and the plan of the change, and gave cases R1 to R14. Where the answer is that a case is no fault, the fix column gives the reason. Sign-off run eco1_logic is the ECO configuration's run of the layout checks, without the bench. The configuration, targets and files that the rows below name stand at release 1.2's commit, 5bf091a, since the change is RTL from release 1.3 on.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A used spare trips the project's own checks. The spare list generator stops on a connected spare, the scan checks fail on a spare on a chain, and the constraint check skips every spare pin, so the new registers escape it.
     - high
     - Spares keep their names, and the ECO stage writes the list of the spares it used. The spare list, chain definitions, scan, floorplan, scan enable and constraint checks read it (``USED_SPARES``) and check a listed cell as logic and a listed flop as a scan flop. The base passes an empty list, with its outputs unchanged byte for byte.
     - the spare list, scan check, chain definitions and constraint check of the ECO layout with its used list (``make eco1_checks``, ``make handoff``), and the planted spare splice ``tests/faults/splice_spare_flop.py``
   * - E2
     - Nothing identifies the taped-out base. Its digests lived only in a build folder, so a tool update that places a few cells differently would pass every ECO check while the change is drawn on a base that was never taped out.
     - high
     - ``tools/base_1_1.txt`` holds the digests of the 1.1 routed DEF and netlist, the tool versions and the thread count, and ``scripts/check_base.py`` compares the rebuilt base with it before the ECO stage, which stops on any difference.
     - the base check before every ECO build, and the ECO configuration's planted fault ``moved_base_cell`` (one cell moved by one site), which the check must fail
   * - E3
     - An ECO route on the routed database moves wires of untouched nets, because the router reroutes neighbours and clock trunks whatever their wire type. With hold at +10.4 ps at FF, a few ps of trunk change breaks hold on paths that the ECO never touched.
     - medium
     - Only the changed nets are routed, in a scratch session in which every other net, the clock included, is held as special wires, and the routed nets are spliced into the base DEF. V5 to M9 are [frozen] layers. ``scripts/eco_report.py`` stops on any net that differs from the base without being listed.
     - sign-off run eco1_logic: frozen check 13 of 13 items unchanged (base layers, pins, pin order, outline, clock tree, V5 to M9), and slack in every mode at SS and FF (setup +40.0 ps, hold +10.4 ps)
   * - E4
     - The first definition of the bits contradicted itself. Flush slots send beats, so a backpressure stall there is real, yet flush slots were excluded for both bits. A frame that runs on after CONTROL.enable is cleared has real stalls, and in the first cycle of BIST entry the set term can still fire.
     - medium
     - The flush exclusion holds for input_late alone, "while disabled" became "while no frame is in progress", and both set terms are gated by the datapath reset (Kobellite-DFU interface, Stall status).
     - runs of the ECO's patched testbench: output held in the flush rows, an input pause after CONTROL.enable is cleared in mid-frame, and BIST mode entered while a slot is due
   * - E5
     - "Spares used" is no figure of the sign-off run, and a goal on a figure that the run does not print cannot be judged.
     - low
     - Goals of 0 on cells added, removed, moved and resized, and goals on nets rerouted and on slack. The spares used are counted by ``scripts/spares_used.py``.
     - the goals of sign-off run eco1_logic (cells 0, 0, 0, 0 and 63 nets rerouted), and ``make spares_used`` (30 spares)
   * - R1
     - A spare flop has every pin tied low, its clock included. Joining its clock to a ``clk`` leaf changes that leaf net, so the frozen clock tree check fails, or the clock stays tied and the bits never load.
     - high
     - No fault. Release 1.1 placed each spare flop with its clock on a leaf of the core clock tree and only its other inputs on the tie (``flow/spare_cells.tcl``), so the ECO leaves every clock net as it is. Scan enable, scan input and the nets that the change reads are among the 63 rerouted nets, listed by name in the plan.
     - sign-off run eco1_logic: frozen clock tree, 0 changes
   * - R2
     - The spare cells are assumed but never shown to exist. The change needs two flops and 12 to 20 gates, and without spares of the right kinds near the logic it cannot be made in metal.
     - high
     - The 1.1 layout has 109 spare groups (tie-low, INV, NAND2, NOR2, AOI22 and the scan flop ``SDFHx1``) on a 12.8 um grid. The change maps onto 30 spares from 10 groups, and 624 are left. The plan lists each gate with its spare and place.
     - the ECO stage, which stops when no free spare of a kind is left, and ``make spares_used``
   * - R3
     - "Datapath reset" is not defined. If BIST mode does not hold the datapath, input_late sets on every cycle of a March run entered in mid-frame. If one net both clears the bits and gates the set terms, BIST entry erases them. Gating with the raw test mode bit puts a ``tap_tck`` signal on the status flops' D.
     - medium
     - Defined in the interface (Resets) as the core reset or the BIST mode synchronized into ``clk``, held for as long as BIST mode lasts. It gates both set terms as a level. Only the core reset clears the bits, so BIST entry and exit keep them, and the interrupted frame is abandoned.
     - the ECO testbench's BIST entry while a slot is due, and the crossings check of sign-off run eco1_logic (no unlisted crossing in any mode)
   * - R4
     - "Frame running and not ending" is not defined, so it is unclear whether a stall in the 651 flush slots of the last stripe sets output_stall, and whether the load window can overlap those slots.
     - medium
     - Defined at the ports in the interface (Stall status): a frame is in progress while STATUS.frame_active reads 1, and it is ending only from the start of its last slot, the last flush slot of stripe S - 1. The last stripe's flush slots count, and the load window opens only after the last slot.
     - the ECO testbench's output held in the flush rows
   * - R5
     - No lockup latch is needed only if the spare flop shares a clock leaf with both chain neighbours. Otherwise the skew between two leaves can break shift hold at FF on the new segments.
     - medium
     - Both splices are between flops on the root clock, where the scan plan puts no lockup latch. ``spare_63_flop`` and both its neighbours are on ``clknet_leaf_75_clk``. ``spare_64_flop`` is on ``clknet_leaf_94_clk`` and its neighbours on ``clknet_leaf_95_clk``, so its segments cross two leaves of the root clock, as many 1.1 segments do, and rely on the hold margin.
     - the scan check of the ECO layout, and shift-mode hold at FF in sign-off run eco1_logic (+10.4 ps, the worst of all modes)
   * - R6
     - New functional hold paths at FF through spare gates cannot be fixed, because the ECO can add no hold buffer.
     - medium
     - Hold at FF is measured by sign-off in every mode and is +10.4 ps, as in 1.1, so no hold repair was needed.
     - the slack check of sign-off run eco1_logic
   * - R7
     - The changed layer set must include the lowest metals, because every spare input is cut from its tie on M1 or M2, and a spare used with fewer inputs needs a logic 1 that tie-low spares cannot give.
     - medium
     - M1 to M5 and V1 to V4 are in the changed set, and V5 to M9 are held. A NAND2 that stands on an AOI22 leaves its B pins on the tie-low cell, so no function needs a logic 1. The router's antenna check found no violation.
     - ``make eco1_report`` (nine layers changed), and the frozen layer items of sign-off run eco1_logic
   * - R8
     - "Setup and hold within 5 ps of 1.1's" is not defined. Taken per path it fails by construction, because the read path gains a gate.
     - low
     - The goal is the sign-off worst setup and hold slack over every mode and corner, at least 1.1's less 5 ps (+35.1 ps and +5.4 ps).
     - the goals of sign-off run eco1_logic (setup +40.0 ps, hold +10.4 ps)
   * - R9
     - The race between a clear and a set is given in internal cycles, which cannot be observed at the ports, and a STATUS write in flight at a register port reset is not covered.
     - low
     - The interface (Stall status) gives the window at the ports: a STATUS access acts at the third, fourth or fifth ``clk`` edge after the ``reg_clk`` edge that takes the request, the order is free for a set at the third or fourth edge and fixed outside. A STATUS write in flight at a register port reset may or may not take effect, which is the existing behaviour of every register. Firmware reads STATUS and writes back the bits that it saw.
     - the ECO testbench's clear that meets a set, and the ``reset_regport`` run's writes cut by ``reg_rst_n``. The bounds of the window are not checked at the ports.
   * - R10
     - Nothing tells a 1.1 part from a 1.2 part. Firmware reads 0 in bits 3 and 4 on 1.1 and takes it as no stall, and IDCODE is the same.
     - low
     - No fix. The ID register and IDCODE are unchanged, and release 1.2 is told by its commit and its hand-off. The case stays open.
     - open
   * - R11
     - The status flops keep the spares' instance names, so equivalence that matches registers by name may leave them unmatched.
     - low
     - No fault. Both equivalence checks passed with the spares' names.
     - equiv and rtl checks of sign-off run eco1_logic
   * - R12
     - One sticky bit per cause cannot say which cause missed the frame rate when both are set.
     - low
     - No fix. A bit says that a stall of at least one cycle happened since the last clear, and firmware clears the bits at frame start and reads them at frame end (interface, Stall status).
     - not applicable
   * - R13
     - CI does not run the ECO configuration, so a patch that breaks bits 3 and 4 lands without a failure.
     - low
     - The landing checks run lock, design and bench on both configurations.
     - not yet: ``scripts/run_checks.sh`` still runs the base configuration alone
   * - R14
     - The base is identified by DEF and netlist digests, but the masks come from the merged GDS, so a change of the kit's cell layouts or of the merge tool is not seen.
     - low
     - The GDS carries a write time, so its digest cannot identify the base. The DEF and netlist digests identify it, and the GDS is merged from that DEF by the committed script. Sign-off's frozen check compares the two layouts' DEFs, not their GDS files, which is a limit of this ECO's proof.
     - the base check, and the frozen check of sign-off run eco1_logic on the DEFs

Speed grade 1200 MHz
--------------------

The plan's speed-grade section (Kobellite-DFU plan, Speed grades) was reviewed once, by one reviewer who had the requirements, the plan, the draft limits and the released design, against the budgets and limits at 0.833 ns. Each finding was checked against the RTL, the constraints, the testbench and the records, and the plan carries its fix. Records 26 to 29 are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The cycle table held only each class's worst path from the 1.0 GHz records. Every endpoint under +167 ps at 1.0 GHz fails at 0.833 ns with the same cells, among them the register port's read multiplexer in capture (about -99 ps) and the requantizer's 32 x 9 multiply (about -90 to -135 ps), which no lever named.
     - high
     - The timing-margin analysis runs at 833 ps on the placed design before any lever, with every class split by register group and its failing endpoints counted, and again at both grades on the routed layout. A lever is taken only where it names a failing or near class. No capture-only exception was written.
     - ``make timing_margin_placed`` (record 26: no failing endpoint, the read multiplexer +45.6 ps and the multiply +31.6 ps with SLVT cells allowed), ``make timing_margin`` at both grades and sign-off's slack checks at both grades (records 27 and 28)
   * - S2
     - Registering ``m_axis_tvalid`` would remove the asynchronous reset mask that the locked testbench checks within 0.1 ns of ``rst_n``, while the worst output path starts at the core reset synchronizer (-15.4 ps expected at 0.833 ns).
     - high
     - The mask stays as in release 1.2. The routed layout met the path without the synchronizer copies that the plan allowed, so none was added (Speed grades, Levers).
     - the locked bench's ``reset_core`` run at both clocks, the four-state simulation of the routed netlist at both clocks, and the output ports' slack in sign-off at 0.833 ns (records 27 and 28)
   * - S3
     - A larger output buffer would move the stall point that STATUS.output_stall and the locked bench define on two entries.
     - medium
     - The buffer keeps two entries. ``m_axis_tready`` now only selects between the count after a pop and the count kept, which moves no state change to another cycle.
     - the locked bench's ``backpressure`` runs (seeds 1 and 2) and stall-status cases at 1.0 and 0.833 ns, and the mutant check on the changed RTL (record 27)
   * - S4
     - The fixed outline leaves about 3% of cell area for the levers (6,832 um2 of 7,040 um2 at a starting utilization of 0.53 within 0.01).
     - medium
     - Synthesized cells, scan flops counted, at most 7,040 um2, and every lever judged on area. Threshold voltage changes no footprint, the count's select adds a few gates, and the carry-save product register was not needed.
     - the floorplan check's starting utilization and cell area on the grade's netlist, 0.533 and 6,833 um2 (records 26 and 28)

Power recovery (release 1.4)
----------------------------

The plan's power-recovery section (Kobellite-DFU plan, Power recovery) was reviewed once, by one reviewer who had the requirements and the plan, by reading only. Each finding was checked against the RTL and the flow, and the plan carries its fix. Records 30 to 33 are in runs/, and the port comparison runs are the project's own (Kobellite-DFU verification, Port comparison with release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate opened by the core reset breaks registers that hold through a reset. The register port's response data and error (33 flops, no reset) would be gated, and with the gate opened in reset a read answered with FRAME_COUNT = 17 and ``rst_n`` asserted before ``reg_ack`` rises turns ``reg_rdata`` to 0 under a raised ``reg_ack``. Opened in reset, the staging and table gates would overwrite their contents.
     - high
     - A gate opens in reset only on its own registers' reset. The response gate and the staging word gates are closed by the core reset, and only the frame count and geometry gates, whose registers the core reset clears, open on it.
     - port comparison ``register_reset`` against release 1.3's RTL, which fails on a copy whose response gate the core reset also opens; the register port's unit proof against release 1.3 (``make equiv_release``)
   * - P2
     - New datapath gates stay closed on BIST entry, which asserts ``datapath_rst_n`` but not the core reset, so a gated ``beat_last`` would keep ``m_axis_tlast`` at 1 after BIST mode is left.
     - medium
     - No new gate in a datapath unit holds a register with a reset, so none needs a reset term. The output stream's ``tlast`` and ``tuser`` markers, which the datapath reset clears, stay on the root clock.
     - port comparison ``bist_entry``, BIST mode entered mid-frame and then a whole 640 x 16 frame, which fails on a copy that puts the markers behind a gate opened by the core reset
   * - P3
     - Threshold recovery would swap the LVT clock tree past 350 ps. Swapping a whole level moves launch and capture alike, so slack accepts it, while RVT buffers are 25 to 33% slower at SS and one leaf buffer swapped costs about 4 ps of hold at FF.
     - high
     - The threshold stage leaves every clock-network cell out (traced from the clock ports, plus the gates, the test clock mux and the lockup latches), and judges each swap on timing updated after the swaps before it.
     - the stage's own clock report before and after (records 31 and 32), the project's clock check at SS and FF and sign-off's clocks and hold on the released layout (run 39, record 33)
   * - P4
     - The 1.2 GHz power goal binds, not the 1.0 GHz one: with 0.30 mW of leakage back and 1.0 GHz on 31.7 mW, 1.2 GHz draws 37.75 mW.
     - medium
     - The cut is sized against both goals, and the breakdown counts the new gates' clock pins and the added lockup latches.
     - the breakdown of release 1.3 at both grades (record 30) and after the gating (record 32), and sign-off's power at both grades (run 39)

Compact die (release 1.5)
-------------------------

The plan's compact-die section (Kobellite-DFU plan, Compact die) was reviewed once, by one reviewer who had the requirements, the whole plan, the draft limits of ``kobellite_dfu_compact`` and the released design, by reading only, against the budgets and between the parts of the plan. Each finding was checked against the flow and the kit's files, and the plan carries its fix. Sign-off run numbers are those of runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The weight column does not fit under one channel minimum. The core is 156.87 um high (581 rows) and the banks take 3 x 46.80 = 140.40 um, so two channels of 12 um need 164.40 um. The floorplan stage spaces the banks evenly (8.24 um gaps) and stops under its 12 um minimum, and a lowered minimum puts the 37 output pins 1.5 um from each bank.
     - high
     - Only the output channel between banks 0 and 1 keeps the minimum, 12.096 um on whole rows and the macro grid. Bank 2 stands flush with the north core edge (0.15 um below it on the row and macro grids), and the 4.224 um gap under it is a hard placement blockage whose rows end at the weight column's row halo. The output channel and the feature pitch are settings of each die, empty for the standard die, which keeps its even 16.6 um gaps. The stage stops on an output channel under 12 um or a bank above the core.
     - the floorplan check on the compact die (output channel, macro edges and keep-outs, pins clear of the macros), and ``make identity_check`` on the rebuilt standard die against release 1.4's identity (both in the project checks of run 47)
   * - C2
     - South pins centred on the die stand in front of feature buffer 2. A third of the half core gives 9.43 um feature channels, under 10 um, and the stage stops. At 10 um on whole sites the buffer ends at 72.34 um, and the scan group, west of ``clk`` at the die centre (80.6 um), starts at 72.54 um, so any feature channel over about 10.1 um makes the pin stage stop.
     - medium
     - The feature pitch is 495 sites (26.73 um, channels of 10.01 um). The south groups start one group gap (1.44 um) east of feature buffer 2's 10 um pin channel, at 83.772 um, and ``clk`` follows the scan and TAP groups at 91.836 um, 11.2 um from the die centre, within the 30 um reach of the tree's first branch. The offset is a setting of each die, empty for the standard die, whose groups stay centred on ``clk``.
     - the pin stage's stop on a south pin in front of a macro; the floorplan check's pin sides, groups and bit order on the compact die; the clock tree stage's stop on a first branch over 30 um from the die centre, and the project's clock check (insertion and skew) on the compact layout (run 47's project checks: 274.5 ps and 45.1 ps at SS)
   * - C3
     - The bump map puts VSS over the weight banks and halves the feed points. Six columns fit on the 161.19 um die, and VDD on the even columns counted from the west puts VSS on the east column, over the banks. M9 straps aligned as on the standard die leave each pad over one strap of its net (27 feed points a net, not 54). Nine bumps a net carry about 5.2 mA each, against 2.9 mA (VDD) and 3.9 mA (VSS) on the standard die.
     - medium
     - The bump stage assigns the columns counting from the east edge, so the east column is VDD on both dies and the standard die's assignment is unchanged. The compact die's M9 mesh is offset 0.935 um, which puts the two straps of a pad's net 5 um either side of its centre, so each net has 54 feed points. The drop was estimated on that map before the grid was built, 6.64 mV (1.05%) against 15.1 mV (2.4%).
     - sign-off's static drop on the compact configuration (runs 45 and 47, 1.15%); the standard die's identity check and its committed feed points (``flow/power_sources.toml``, 96 and 72) unchanged
   * - C4
     - The compact goals read against the specification. The die-area goal (25,400 to 26,300 um2) fails a die at the specification's 53%. The power goal of 29.6 mW and its comment, 29.62 mW, disagree, so a compact die that draws as much as the standard one fails by 0.02 mW.
     - medium (power), none (area)
     - The power goal stays 29.6 mW and is written as release 1.4's 29.62 mW rounded down, so the smaller die must give back at least that much. The area goal is not changed, because the derivative is a second product with its own outline. The standard die keeps the specification's 53% in its own limits, which do not change, and the README gives the compact die's targets in a table of their own.
     - sign-off's power and goals checks on the compact configuration (run 47: 29.12 mW, and the die's 25,982 um2 and aspect 1.0 within the area goal)
   * - C5
     - One netlist has two utilization windows, and the landing checks hold it to one. The standard core accepts 6,440 to 7,043 um2 of cells and the compact core 6,516 to 7,008 um2, so a 7,020 um2 netlist lands green on the standard die and fails the compact floorplan check only at the next release run. A change to a shared script that breaks only the compact die lands green the same way.
     - medium
     - Synthesis runs once, in the standard die's build folder, and the compact build takes that netlist, so the shared window is 6,516 to 7,008 um2 (flops as scan flops). The landing checks also take the compact die through placement with its floorplan check and sign-off's early run on its placed design, and run ``signoff run --only lock,design`` on its configuration.
     - the landing checks, with a bad copy of the compact floorplan seen to fail once; sign-off's faults check on both compact floorplan faults (run 47)

Release 1.6 repairs
-------------------

Three faults were found in release 1.5 after its sign-off, two in the function and one in the bump map. The specification's testbench was extended with the two functional cases, which failed on release 1.5's RTL (run 51). Each finding below gives its case, the repair and what covers it. Run numbers are those of runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A frame start is taken and discarded at a load request. With CONTROL = 3 written during a frame and the next frame's first beat already offered, ``s_axis_tready`` is 1 in the cycle between the fall of ``frame_active`` and the rise of the registered window, and the beat is accepted and dropped, so the whole next frame is lost. A frame start accepted at the edge at which the CONTROL write acts is kept by the unpacker and then dropped by the sequencer, and STATUS reads 0x01 with no frame. Mended in ``frame_begin`` alone, such a frame would open the window at its own first edge (STATUS 0x03).
     - high
     - Outside a frame the input is open only while neither load_request nor the window is set. The unpacker keeps a frame start only while the block is enabled, and a start that it holds outside a frame always begins its frame. The window opens only while no frame is in progress and none begins (``frame_starting`` from the sequencer), so a frame that begins in the request's first cycle keeps it closed until its end.
     - the ``load_window`` run: a frame queued behind the frame of the request, and a load request against a frame start offered at each of six ``clk`` edges (runs 51, 52, 56 and 58)
   * - F2
     - A WEIGHT_INDEX write answered without ``reg_err`` is lost when ``rst_n`` is asserted in the next ``clk`` cycle. The acknowledge level and the weight write pulse rise at the same edge, and the core reset clears the memory collar's chip enable before it takes the pulse, so the next frame runs on the old word.
     - high
     - The collar's chip enable keeps a write through the core reset and clears only a read. The macro's clock gate is held open in reset, so the write lands at the next edge. BIAS and SCALE load from their pulses on registers without a reset and already held.
     - the ``reset_core`` run: WEIGHT_INDEX writes with ``rst_n`` 2 to 6 ``clk`` edges after the request, each answered write checked by a frame (runs 51, 52, 56 and 58)
   * - F3
     - VDD and VSS bumps stand 25 um apart. The bump stage alternated the nets by column at half the bump pitch, so each net stood on a 50 um lattice but neighbouring bumps were 25 um apart, closer than a 50 um bump technology can place them. The drop had been signed off only on that map.
     - medium
     - The bumps stand on a square array of 50 um with the nets alternating along rows and columns, 4 by 4 on the standard die and 3 by 3 on the compact die. The M9 straps stand in pairs 3 um apart, so that every pad covers two straps of each net. The drop-in check holds the supply pins and feed points to the committed abstract and feed points, and the outline and signal pins to release 1.2's.
     - sign-off's static drop on all three configurations (runs 53, 54, 56 and 58); the drop-in check, seen to fail on release 1.2's supply pins and feed points

Release 1.7 repair
------------------

One fault of the register port's rules was found in release 1.6 after its sign-off. The specification's testbench was extended with its case, which failed on release 1.6's RTL at both grades (run 61).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A WEIGHT_DATA write refused after a core reset has already changed its staging word. With the window open, a write whose access edge ends the cycle in which ``rst_n`` is asserted is not answered, because the port answers only with the core reset high, and is refused after the reset. The staging word's gate was enabled from the port's issued register and the window register, which clear only at that edge, so the word took the write data there.
     - minor
     - Every write enable of the register file takes the core reset high, the same condition as the port's answer, so an access acts at an edge only if it is answered there. The registers with a reset already took the reset at that edge, and the BIAS and SCALE tables load from pulses that are set only with the reset high and always complete.
     - the ``reset_core`` run: WEIGHT_DATA3 and BIAS[5] writes with ``rst_n`` 2 to 6 ``clk`` edges after the request, each read back after the reset, with both outcomes required (runs 61, 62 and 64)
