Kobellite-DFU hand-off
======================

Kobellite-DFU is handed over as one flat hardened block, ``kobellite_dfu``, in two layouts of one netlist, both of release 1.7. The standard die is placed twice by the chip with two sensor pairs, once for each pair, and the compact die once by a cost-reduced chip with one sensor pair. ``make handoff`` writes the views of both dies from their signed-off routed databases, checks the constraints and the timing models against each routed block, and ends each die's views with a manifest. The standard die's views go into ``build/handoff/``, from the layout of sign-off run 64, whose routed DEF and netlist are those that ``tools/layout_1_7.txt`` identifies. The compact die's views go into ``build/handoff_compact/``, from the compact layout of the same run, which ``tools/layout_1_7_compact.txt`` identifies. The committed views are in ``views/`` for the standard die and in ``views/compact/`` for the compact die. Every figure in this document was measured on these two layouts, on the standard one by ``make handoff`` or by the target that its line names, unless the line names the sign-off run or the earlier release that it comes from. The compact die's figures are in the section Compact die, each measured on its own layout.

The ports, registers, resets, TAP and BIST are specified in the Kobellite-DFU interface document. This document adds what the chip team and the test engineer need beyond it.

Release 1.7
-----------

Release 1.7 is release 1.6 (commit d40ed6e) with one repair of the register file. A register write now acts at a ``clk`` edge only when the register port answers it at that edge, so a WEIGHT_DATA write that meets the start of a core reset, and is refused after the reset, leaves its staging word unchanged (Kobellite-DFU interface, Resets). Both dies were laid out again from synthesis, so every mask is new. The outline, every signal pin's layer, shape and place, the pin order, the supply pins, the bumps and the places of the ten macros are those of release 1.6 on both dies. On the standard die the outline, signal pins and pin order are still those of release 1.2, which ``make check_dropin`` compares with release 1.2's abstract in ``views/release_1_2/``. The register map, the ID register and the IDCODE are unchanged.

Release 1.7 keeps release 1.6's changes: the input stream stays closed while a load is requested or the load window is open, a WEIGHT_INDEX write that the core has answered stores its word even when ``rst_n`` is asserted in the next ``clk`` cycle, and the bumps stand on the square array of 50 um pitch (Supplies and bumps). The chip's bump map for the standard die therefore differs from that of releases 1.2 to 1.5.

.. list-table:: Release 1.6 against release 1.7
   :header-rows: 1

   * - figure
     - standard die, release 1.6
     - standard die, release 1.7
     - compact die, release 1.6
     - compact die, release 1.7
   * - power at the sustained workload, SS, 1.2 GHz grade (mW)
     - 35.29
     - 35.49
     -
     -
   * - power at the sustained workload, SS, 1.0 GHz (mW)
     - 29.69
     - 29.85
     - 29.30
     - 29.18
   * - worst setup slack at SS, 1.2 GHz grade (ps)
     - +20.4
     - +26.6
     -
     -
   * - worst setup slack at SS, 1.0 GHz (ps)
     - +187.4
     - +193.6
     - +27.9
     - +27.1
   * - worst hold slack at FF (ps)
     - +10.3
     - +11.2
     - +11.1
     - +11.9
   * - static drop on the worse rail, 1.2 GHz grade
     - 1.55% (VDD)
     - 1.55% (VDD)
     -
     -
   * - static drop on the worse rail, 1.0 GHz
     - 1.30% (VDD)
     - 1.30% (VDD)
     - 1.84% (VSS)
     - 1.85% (VSS)
   * - standard cells, fill and tap cells aside
     - 45,002
     - 44,712
     - 44,353
     - 44,825
   * - leakage at SS, SRAMs included (mW)
     - 1.583
     - 1.590
     - 1.505
     - 1.518
   * - SLVT cells
     - 1,366 (3.0%)
     - 1,402 (3.1%)
     - 316 (0.7%)
     - 347 (0.8%)

Release 1.6's figures are those of sign-off run 56 for the standard die and run 60 for the compact die, and release 1.7's those of sign-off run 64 for both. The cell counts and the SLVT shares come from ``make cell_flavours`` on each layout, and the leakage is sign-off's.

Release 1.4
-----------

Release 1.4 (commit 8a657f6) is a new layout of release 1.3's function (commit cb8acdb) that gives back the power which the 1.2 GHz grade cost (Kobellite-DFU plan, Power recovery). Release 1.7 keeps both of its changes:

* 85 new clock gates, each a ``dfu_clock_gate``, stop the clock of 2,322 flops that sat on the root clock and load in few cycles of the sustained workload. The block now holds 245 clock gates.
* A stage on the routed database (``flow/power_recovery.tcl``) swaps SLVT cells to LVT and LVT cells to RVT, outside the clock network, wherever setup and hold keep the stage's floors in every mode at both corners.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power at the sustained workload, SS, 1.0 GHz grade (mW)
     - 32.86
     - 29.62
   * - power at the sustained workload, SS, 1.2 GHz grade (mW)
     - 39.07
     - 35.22
   * - cell leakage at SS (uW)
     - 526.9
     - 347.4
   * - SLVT cells
     - 3,779 (8.4%)
     - 1,274 (2.9%)
   * - standard cells, fill and tap cells aside
     - 45,167
     - 44,269
   * - clock gates
     - 160
     - 245
   * - scan flops on the ungated root clock
     - 4,728
     - 2,406
   * - lockup latches
     - 1,478
     - 1,711
   * - core clock insertion, latest sink, SS and FF (ps)
     - 288.2, 177.6
     - 278.2, 174.9
   * - core clock skew, SS and FF (ps)
     - 32.0, 23.4
     - 35.7, 27.2
   * - chip's insertion to the ``clk`` pin at SS, target and range (ps)
     - 97.8, 62.8 to 172.2
     - 108.7, 67.2 to 157.8
   * - ``scan_en_setup_before_clk`` and ``scan_en_hold_after_clk`` (ps)
     - 1,090 and 280
     - 960 and 290

Release 1.3's power is that of its sign-off runs 34 and 35, and release 1.4's that of run 39. The cell counts and the leakage come from ``make cell_flavours`` on each layout, and release 1.3's other figures from its hand-off at commit cb8acdb. Every new gate splits a clock branch, so the chains were ordered again, with 233 more lockup latches and the same lengths (Scan test).

Grades
------

The standard die is sorted into two grades. They differ in the core clock, its constraints and the capture cycle of the STIL protocol, and in nothing else:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` in func, capture and bist
     - constraints
     - STIL protocol
     - sign-off configuration
   * - 1.2 GHz
     - 0.833 ns
     - ``sdc/1200mhz/``
     - ``kobellite_dfu.stil``
     - ``signoff/kobellite_dfu_1200mhz.toml``
   * - 1.0 GHz
     - 1.0 ns
     - ``sdc/1000mhz/``
     - ``kobellite_dfu_1000mhz.stil``
     - ``signoff/kobellite_dfu.toml``

``reg_clk``, ``tap_tck``, the shift clock, the uncertainties and every port budget in absolute time are the same in both. The ID register and the IDCODE are those of release 1.2, so the grade is told apart by the chip's test program alone, and software cannot tell a part of release 1.7 from one of releases 1.2 to 1.6. The register map is release 1.2's, with STATUS.output_stall and STATUS.input_late.

The timing models, abstract, chain definitions and spare list serve both grades. The models are written with the 1.2 GHz constraints, and their arcs do not depend on the period. The balancing window in ``sdc/clock_insertion.txt`` is the 1.2 GHz grade's, which holds at 1.0 GHz as well, since no port's slack shrinks with a longer period. The 654 spare cells are all free, and each spare flop is clocked from the leaf of its nearest flop on the ungated core clock, so that a later metal change can chain it without a lockup latch (Spare cells). The released layout's identity, the base of any later metal ECO, is ``tools/layout_1_7.txt`` (``make identity_check``).

Release 1.6 (commit d40ed6e), release 1.5 (commit c9d4b53), release 1.4 (commit 8a657f6), release 1.3 (commit cb8acdb) and release 1.2 (commit 5bf091a) keep their views and their hand-off description at their commits, and ``make handoff`` there builds them.

Views
-----

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff/``
     - content
     - written by
   * - ``kobellite_dfu.gds``
     - merged layout with the kit's cell layouts, filler and decap cells in every free site
     - ``scripts/gds_merge.py`` (copied)
   * - ``kobellite_dfu.def``
     - routed layout
     - the final layout stage (copied)
   * - ``kobellite_dfu.v``
     - routed netlist without the physical-only cells
     - ``flow/handoff_netlist.tcl``
   * - ``kobellite_dfu_physical.v``
     - routed netlist with the filler, decap and tap cells and the supply connections
     - ``flow/handoff_netlist.tcl``
   * - ``kobellite_dfu_SS.spef``, ``kobellite_dfu_FF.spef``
     - parasitics for SS (maximum RC) and FF (minimum RC)
     - ``flow/extract.tcl``
   * - ``sdc/1200mhz/`` and ``sdc/1000mhz/``: ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - constraints of each mode at each grade, every object named as in the routed netlist and the core clock period as a number
     - ``flow/mode_constraints.tcl``
   * - ``sdc/clock_insertion.txt``
     - core clock insertion, skew and reference latency of each mode at SS and FF, and the balancing window of ``clk``
     - ``scripts/clock_tree_check.tcl``, ``scripts/clock_insertion.py``
   * - ``timing/scan_enable.txt``
     - arrival of ``scan_en`` at its pins and the time that its edges need around ``clk``, at SS and FF
     - ``scripts/scan_enable.tcl``, ``scripts/scan_enable.py``
   * - ``kobellite_dfu.lef``
     - abstract
     - ``flow/abstract.tcl``
   * - ``power_sources.toml``
     - feed points of the bumps on the M9 straps
     - ``flow/bumps.tcl``
   * - ``kobellite_dfu_SS.lib``, ``kobellite_dfu_FF.lib``
     - timing models of the functional mode
     - ``flow/timing_view.tcl``
   * - ``kobellite_dfu_chains.txt``
     - scan chain definitions and test setup
     - ``flow/chain_definitions.tcl``
   * - ``kobellite_dfu.stil``, ``kobellite_dfu_1000mhz.stil``
     - scan chains, test setup and scan procedures in STIL, capturing at 833 ps and at 1000 ps
     - ``scripts/write_stil.py``, checked by ``scripts/check_stil.py``
   * - ``kobellite_dfu_spares.txt``
     - spare cells, with group, master, instance and place
     - ``flow/spare_list.tcl``
   * - ``MANIFEST``
     - size and SHA-256 of each view, the commit, the sign-off reports of both grades and the checks' results
     - ``scripts/handoff_manifest.py``

The abstract, the two timing models, the chain definitions, both STIL protocols and the spare list are also committed in ``views/`` (``make views`` copies them there), and sign-off's ``rebuilt`` check holds them to the copies just built. In sign-off run 64 both configurations' ``rebuilt`` checks found no committed file that differed from the one just built. The build is deterministic: two builds of the hand-off from the same database gave byte-equal views and parasitics. ``make signoff`` writes these seven files before its sign-off runs. The manifest needs the report of each grade's run (``build/signoff/kobellite_dfu_1200mhz/report.json`` and ``build/signoff/kobellite_dfu/report.json``) and refuses a report whose DEF or GDS hash differs from the layout handed over, so the release order is ``make signoff``, then ``make handoff``, then the sign-off command with ``--release``.

The GDS carries cell fill only: 23,327 filler cells, 48,057 decap cells and 3,769 tap cells, and no metal fill, which the kit's deck does not ask for. The ten SRAM cells are empty in it, because the kit ships no layout for the fakeram macros.

Outline and pins
----------------

The die is 177.93 um square (the core 173.61 um square, 2.16 um in from each edge). Pins are 24 nm wide and 96 nm long, on M4 on the west and east edges and on M5 on the south edge, and the north edge has no pin. Each interface stands in one group at one pitch, in the order of the table, and every bus ascends along its edge, northwards on the west and east edges and eastwards on the south edge. Positions are pin centres along the edge, in um from the south-west corner. The pin script derives them from the outline and the macro positions alone, so they hold for every netlist of the block. ``make pin_table`` writes the table from the committed abstract, and ``make check`` fails when the two differ.

.. include:: pins.rst

The abstract obstructs M1 to M7 over the whole block, since signals route on M1 to M7 inside it. M8 and M9 hold the block's power mesh, which the abstract draws as it is: the M8 straps as obstructions, and the M9 straps as supply pins where the bumps land and as obstructions elsewhere. The chip must route no signal over the block.

Supplies and bumps
------------------

The bumps have 16 um pads and stand on a square array of 50 um pitch, four columns by four rows centred on the die, at x and y = 13.965, 63.965, 113.965 and 163.965 um. VDD and VSS alternate along every row and column, 8 bumps each, and the north-east bump, over the weight column, is VDD. This bump map differs from that of releases 1.2 to 1.5, whose bumps stood in seven columns 25 um apart, so the chip's bump map must be changed wherever the block is placed, although the outline and signal pins are release 1.2's.

.. list-table:: Bump nets
   :header-rows: 1

   * - y (um)
     - x = 13.965
     - x = 63.965
     - x = 113.965
     - x = 163.965
   * - 163.965
     - VSS
     - VDD
     - VSS
     - VDD
   * - 113.965
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.965
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.965
     - VDD
     - VSS
     - VDD
     - VSS

The M9 straps are 1.6 um wide and stand in VSS and VDD pairs 3 um apart, one pair every 10 um, so that every pad covers two straps of each net: VDD 3.5 um west and 6.5 um east of the pad's centre, and VSS 6.5 um west and 3.5 um east. Under each pad the abstract gives the two straps of the bump's own net, 16 um long, as supply pins, 16 for each net. ``power_sources.toml`` lists the points on those straps from which sign-off's drop analysis feeds the grid, on the pad's centre line and 1 um inside either pad edge, 48 on VDD and 48 on VSS. ``make check_dropin`` holds the supply pins to the committed abstract and the feed points to ``flow/power_sources.toml``, which sign-off reads.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - power at the sustained workload, SS, one block (mW)
     - 29.85
     - 35.49
   * - of which the SRAMs (mW)
     - 20.23
     - 24.02
   * - current a rail at 0.63 V, and a bump (mA)
     - 47.4 and 5.9
     - 56.3 and 7.0
   * - static drop on VDD at that power
     - 1.30% (8.19 mV)
     - 1.55% (9.78 mV)
   * - static drop on VSS at that power
     - 0.88% (5.55 mV)
     - 1.05% (6.62 mV)

The figures are those of sign-off run 64 on the sustained window of the workload. The worst drop of each rail lies at the weight banks on the east edge. The drop is judged against the specification's 2.4% at 1.0 times the power (3% at 1.25 times). The figures rest on the SRAMs' stated figures (3 mW for each 64x256, 1 mW for each 256x64, 0.5 mW for the 256x32, and 1.2 times these at 1.2 GHz) added to the clock power of their views, and are estimates for that part. The drop is the block's own and comes on top of the chip's.

Port timing
-----------

The block's constraints assume that inputs come from, and outputs go to, registers clocked at the same time as the block's own. Each budget counts from the mean clock arrival at the block's registers, through a reference pin that ``sdc/MODE.sdc`` names. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max (ps)
   * - ``s_axis_*`` (both directions)
     - ``clk``
     - 400
   * - ``m_axis_*`` (both directions)
     - ``clk``
     - 550
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 400, and 4,000 in the shift mode
   * - register port
     - ``reg_clk``, and ``clk`` in the shift mode
     - 4,000
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n``, ``tap_tdo``
     - ``tap_tck``
     - 8,000
   * - ``rst_n``
     - asynchronous
     - bounded to one ``clk`` period inside the block (833 or 1,000)

The minimum is 0 for every port. In the shift mode ``scan_en`` is timed as an input like ``scan_in`` and has no case analysis, because a timer that reads the kit's clock gates passes no clock edge through a gate whose test enable is held at 1. The other modes hold it at 0. ``reg_rdata`` and ``reg_err`` leave from ``clk`` registers that are loaded two ``reg_clk`` cycles or more before ``reg_ack`` rises, and are bounded to 10 ns from ``clk``. The timing models leave out that bound, because the timer writes no exception with ``-to`` into a model, so the chip's constraints must carry it.

Clock insertion and skew
------------------------

The core clock tree is built from the ``clk`` pin on the south edge. ``scripts/clock_tree_check.tcl`` measures it on the routed layout with the hand-off constraints of each mode, at SS and at FF in sessions of their own, with the 5% derates. The sink figures take the late derate, against which the specification's 350 ps insertion and 80 ps skew are judged. The reference pin is the register from which the mode's port budgets count in ``sdc/MODE.sdc``, and its latency is given early and late. The latencies are the same in both grades, since the period does not enter them.

.. list-table:: Latency of ``clk`` from its pin (ps)
   :header-rows: 1

   * - modes
     - corner
     - sinks
     - earliest
     - mean
     - latest
     - skew
     - reference, early
     - reference, late
   * - func, bist
     - SS
     - 13,379
     - 234.7
     - 251.8
     - 265.6
     - 30.9
     - 212.7
     - 251.8
   * - shift, capture
     - SS
     - 13,432
     - 234.7
     - 251.8
     - 265.6
     - 30.9
     - 211.2
     - 253.2
   * - func, bist
     - FF
     - 13,379
     - 142.5
     - 154.4
     - 165.4
     - 22.9
     - 130.9
     - 153.6
   * - shift, capture
     - FF
     - 13,432
     - 141.1
     - 154.3
     - 165.4
     - 24.3
     - 130.6
     - 154.8

In func and bist the reference register is ``u_requant.g_channel[5].bias[18]``, and in shift and capture ``u_window_input.top_row[2][20]``, in both grades. The ``tap_tck`` budgets count from ``u_tap.data_shift[6]`` in every mode, 111.3 to 131.4 ps from the ``tap_tck`` pin at SS and 68.7 to 80.0 ps at FF. The ``reg_clk`` budgets of func and bist count from ``u_regport.request_data[15]``, 127.2 to 150.1 ps from its pin at SS and 73.1 to 84.8 ps at FF. ``reg_clk`` and ``tap_tck`` are asynchronous to ``clk`` and need no balancing with it.

Sign-off measures the core clock skew in its own way, and run 64 reported 31.6 ps at both grades. Its port-register skew at SS was 13.0 ps in func and bist and 12.9 ps in capture, against the 1.2 GHz grade's bar of 41.7 ps (5% of 0.833 ns), and 17.5 ps in shift.

Balancing with the chip
~~~~~~~~~~~~~~~~~~~~~~~

Every ``clk`` port budget counts from the reference register, so the ports meet their budgets when the neighbours' registers see the ``clk`` edge at the same time as that register. Its functional latency at SS is 232.2 ps, midway between early and late. The frame store and the perception fabric balance to 350 ps, so the chip's tree should deliver ``clk`` to the block's pin 350 - 232.2 = 117.8 ps after its root.

The window comes from the functional port slacks with the port delays counted from the clock edge at the block's pin (``timing/block_SS.txt`` and ``block_FF.txt``). As the neighbours' edge comes later, an input loses setup slack and gains hold slack by the same amount, and an output does the reverse. The earliest and latest edge below are the bounds that every ``clk`` port of the input and output streams and of the scan ports keeps. They include the block's derates and the constraints' uncertainty, and the chip's own variation on its tree must fit inside the window.

.. list-table:: Neighbours' ``clk`` edge after the block's pin (ps)
   :header-rows: 1

   * - corner
     - reference latency
     - earliest edge
     - latest edge
     - window about the reference
     - chip's insertion at the pin
   * - SS
     - 232.2
     - 193.2 (``s_axis_tready`` setup)
     - 272.0 (``m_axis_tready`` setup)
     - -39.0 to +39.8
     - 117.8, within 78.0 to 156.8
   * - FF
     - 142.2
     - 111.6 (``m_axis_tready`` hold)
     - 230.5 (``s_axis_tready`` hold)
     - -30.6 to +88.3
     - no neighbours' figure at FF

At SS the chip's insertion to the pin may therefore lie anywhere from 78.0 to 156.8 ps, with 117.8 ps as its target. The window is 78.8 ps wide, since the port slacks are those of the 833 ps period. At FF the neighbours' edge must come 111.6 to 230.5 ps after the block's pin. If the chip's tree and the neighbours' scale from SS to FF as the block's own tree does (by about 0.61), the target gives an edge near 142 ps at FF, inside that window. ``sdc/clock_insertion.txt`` holds these figures as ``make handoff`` writes them. The timing models give the tree of each clock at each corner as well (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``, ``reg_clk`` and ``tap_tck``).

Timing models
-------------

Each model is written in a session of its own corner, from the functional constraints without ``set_driving_cell`` and with the port delays counted from the clock edge at the block's pin, on the extracted wires with clocks propagated. The two port bounds that ignore clock latency inside the block (``rst_n`` and ``reg_rdata``, ``reg_err``) keep it there, because a model holds the latency inside its arcs. The model's checks hold the derated paths and its delays do not, so the chip's own 5% derates apply to its clock-to-output arcs as they do to the block's cells.

``scripts/check_arcs.tcl`` times a wrapper with the model as its only cell, with the same constraints less the test mode's case analysis and the memories' derates, and holds the setup and hold slack of every port to the block's own slack with the routed layout. Only paths that end in a clocked check count, so a bound on a path that stops inside the block does not. The tolerance is 2 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - slacks compared
     - worst difference
   * - SS
     - 299
     - 0.55 ps (``scan_out[4]``)
   * - FF
     - 298
     - 0.37 ps (``s_axis_tready``)

The check failed, as it should, when one block slack was moved by 3 ps. That case was run on an earlier release and not again, since the check has not changed since release 1.1. The models are of the functional mode only.

Parasitics
----------

The SPEF files come from the router's extraction with the kit's rules (``rcx_patterns.rules``) and the platform's via resistances, as sign-off extracts. The kit's rules hold a single process corner, so the SS file (maximum RC) and the FF file (minimum RC) are one extraction, and equal byte for byte to the flow's ``6_1_final.spef``.

Constraints
-----------

``sdc/MODE.sdc`` is ``constraints/MODE.sdc`` with the objects that the project's constraints find by search written out by name: the outputs of the test mode register for the case analysis, and the reference pin of each clock's port budgets, chosen at SS on this layout. They need no helper script. ``scripts/check_sdc.tcl`` reads each against the routed netlist in the open static timer with the kit's own libraries, as a chip team would, and fails on any message of the timer, on any register clock pin that no clock reaches and on any unconstrained endpoint. Instances named ``spare_*`` are left out of both counts, since free spares have their inputs tied, and the number of pins left out is printed. A spare that a change has taken into use is named in the used list (see Spare cells) and counted like every other cell. All four modes of both grades were read with no message, no unclocked register and no unconstrained endpoint, and no spare pin had to be left out.

The check failed, as it should, in each of the cases below, which were run on earlier releases and not on release 1.7, since the check has not changed since release 1.2:

* a copy of the 1.2 GHz functional constraints with ``m_axis_tready`` renamed, which gave two messages on release 1.4
* a copy with one port renamed, and one with one pin renamed
* the 1.0 shift constraints, which held ``scan_en`` at 1, written out in the same way. The timer then passes only the falling edge through a kit clock gate whose test enable is held, so the data and scan inputs of 5,455 flops and 1,997 lockup latches behind the gates gave 10,104 unconstrained endpoints.
* the routed netlist with one flop added whose clock is tied, named ``extra_flop_0``, which gave one unclocked register pin. Named ``spare_flop_0``, the same flop was left out and the check passed.

Resets, register port and load window
-------------------------------------

The block's three resets are independent. ``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through two-flop synchronizers, so the chip may release them at any time relative to ``clk`` and ``reg_clk``. ``reg_rst_n`` must be applied once at power-up, because the acknowledge level of the register port is cleared only by it. ``tap_trst_n`` clears the TAP without ``tap_tck`` edges and leaves the block in the functional mode. It must be asserted at power-up, or Test-Logic-Reset reached with ``tap_tms``, before functional use, because the test mode register has no other reset.

After ``rst_n`` the block is disabled. The host loads the weights and the BIAS and SCALE tables inside a load window (CONTROL.load_request), writes GEOMETRY and DEPTH_SHIFT there, closes the window and sets CONTROL.enable. A full load is 1,844 register accesses, about 150 us at 100 MHz, which fits between frames at 20 frames a second. The register port is a four-phase handshake on ``reg_clk``, about eight ``reg_clk`` cycles an access. A memory BIST run leaves every weight word holding 0xAAAA_AAAA in each 32 bits, so the weights must be loaded again after it. The interface document gives the register map and every outcome.

TAP in the chip's chain
-----------------------

The block's TAP follows the controller, instruction register, BYPASS and IDCODE rules of IEEE 1149.1, and it has no boundary-scan register and none of the EXTEST, SAMPLE and PRELOAD instructions. It is meant to stand in the chip's daisy chain, with ``tap_tdi`` fed from the TDO of the TAP before it and ``tap_tdo`` to the TDI of the next. Its instruction register is 4 bits long and captures 0b0001, and BYPASS (0xF and every unused code) is 1 bit. IDCODE (0x1, the instruction after reset) reads 0x1DF05001, whose manufacturer field is left to the chip. ``tap_tdo`` changes on the falling edge of ``tap_tck`` and is 0 outside Shift-IR and Shift-DR, so the chip sees no tri-state. ``tap_tck`` runs at up to 50 MHz. The two blocks of the chip each have their own TAP in the chain, and each block's test mode is set through its own.

Scan test
---------

Every register outside the TAP and the reset synchronizers is on one of 16 chains, ``scan_in[k]`` to ``scan_out[k]``, of 725 or 726 scan flops (11,613 in all, three chains of 725), with 1,696 lockup latches where a chain passes from one clock branch to another. 2,406 of the flops are on the ungated root clock, and the others behind 235 clock gates and the test clock mux. A chain takes the flops of one clock branch that lie in one tile of the core (8.64 um square behind a clock gate or the test clock mux, 10.8 um on the root clock) as one run, and orders the runs by placement. All flops capture on the rising edge of ``clk``. The lockup latches (``DLLx1``) are open while ``clk`` is low, so a flop after one takes the bit of the cycle before.

Scan entry and shift
~~~~~~~~~~~~~~~~~~~~

1. Reset the TAP with ``tap_trst_n`` low, then high.
2. Load the instruction TEST_MODE (0x2) through Shift-IR, then 2'b01 through Shift-DR. The mode applies from Update-DR. The TAP then stays in Run-Test/Idle with ``tap_tms`` low.
3. Hold ``rst_n`` and ``reg_rst_n`` high. ``reg_clk`` is not used in scan, since the register port domain runs on ``clk`` through the test clock mux.
4. Raise ``scan_en`` and shift on ``clk`` at 100 MHz (10 ns). Drive ``scan_in`` on the falling edge of ``clk``, with ``clk`` high for at most 4 ns, because the shift constraints allow the scan inputs to change up to 4,000 ps after the rising edge.

Capture
~~~~~~~

For a capture the tester lowers ``scan_en`` and gives one or more ``clk`` pulses at up to the grade's frequency (1.2 or 1.0 GHz). ``scan_en`` reaches 11,858 pins (the scan enable of the 11,613 scan flops and the 245 clock gates) through a tree that is slow at its far end, so its edges need the times below at the block's pins. Each edge of ``scan_en`` must come at least ``scan_en_setup_before_clk`` before the next rising edge of ``clk`` (before the first capture pulse, and before the first shift pulse after the capture), and at least ``scan_en_hold_after_clk`` after the last rising edge of ``clk`` (the last shift pulse, and the last capture pulse). ``scripts/scan_enable.tcl`` measures them on the routed layout with the hand-off parasitics, at SS and FF in sessions of their own. The required times are the timer's setup and hold checks at every one of those pins, with the shift constraints' 5% derates and 30 ps setup and 8 ps hold uncertainty and with ``scan_en`` driven by the constraints' ``BUFx2_ASAP7_75t_R``. ``scan_enable.py`` adds 100 ps to the worse corner's figure for the tester's edge placement and rounds up to 10 ps. ``timing/scan_enable.txt`` holds the figures below as lines of name and value in ps. The scan enable pins of the 109 free spare flops are left out, since the spares' inputs are tied.

.. list-table:: ``scan_en`` timing (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``scan_en`` arrival at its pins after its port edge
     - 117.4 to 990.6
     - 58.3 to 470.4
   * - ``clk`` latency at the clock pins of those flops and gates
     - 115.0 to 265.6
     - 72.7 to 165.4
   * - required from a ``scan_en`` edge to the next ``clk`` edge
     - 941.6
     - 435.6
   * - required from a ``clk`` edge to the next ``scan_en`` edge
     - 146.0
     - 109.0
   * - ``scan_en_setup_before_clk``
     - 1,050
     -
   * - ``scan_en_hold_after_clk``
     - 250
     -

The setup figure is set at the clock gate ``u_requant.g_channel[33].u_bias_gate.u_icg`` and the hold figure at ``u_mac_array.g_column[0].u_column.operand_column[15]``, at both corners. The spread of nearly 0.9 ns in the arrival at SS is a weak point of the layout. Its ``scan_en`` tree is built for slew and load by the placement stage's electrical repair and is not balanced. It costs only test time, because the tester places the ``scan_en`` edges between the pulses.

The block's at-speed capture timing (``constraints/capture.sdc``) takes the register port inputs as constants, so the chip's patterns must hold ``reg_rst_n`` high and ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` low through every capture. A pattern that moves them is not covered by the block's timing. ``rst_n`` reaches the registers through the synchronizers' scan bypass and may be a pattern input, but it must be held still around each capture. The TAP must not leave Run-Test/Idle, or the test mode may change.

Chain definitions
~~~~~~~~~~~~~~~~~

``kobellite_dfu_chains.txt`` is written from the routed database by following the wires from each ``scan_in`` through buffers and inverters to each scan flop and lockup latch. The generator stops where the traced order differs from the list that the stitching stage wrote. The routed-netlist scan shift simulation (``make routed_simulations``) reads its chains from this same file. Lines starting with ``#`` are comments, and the rest are as follows.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``setup tap_reset tap_trst_n 0``
     - pulse the port low to reset the TAP
   * - ``setup tap_instruction TEST_MODE 0x2 4``
     - instruction name, code and instruction register length
   * - ``setup tap_data 0x1 2``
     - data register value and length for that instruction (scan mode)
   * - ``setup tap_idle tap_tms 0``
     - port value that keeps the TAP in Run-Test/Idle
   * - ``setup scan_enable scan_en 1``
     - scan enable port and its value while shifting
   * - ``setup shift_clock clk 10000 rise``
     - shift clock port, period in ps and active edge
   * - ``setup shift_hold PORT VALUE``
     - port held at the value while shifting
   * - ``setup capture_hold PORT VALUE``
     - port held at the value during capture
   * - ``chain K scan_in[K] scan_out[K] length L``
     - start of chain K with its ports and its number of flops
   * - ``flop P NAME CELL CLOCK EDGE GATE POLARITY``
     - flop P of the chain, counted from 0 at ``scan_in``: instance, cell, clock port, capturing edge, clock gate or mux on its branch (``-`` for none), and whether it holds the bit that entered at ``scan_in`` (``true``) or its complement (``inverted``)
   * - ``lockup NAME CELL CLOCK EDGE GATE POLARITY``
     - lockup latch after the flop before it, with ``low`` as the level at which it is open
   * - ``scan_out POLARITY``
     - polarity of the chain's output against the bit that entered

The ``SDFH`` flops have only a QN output, so the polarity alternates along a chain. Instance names are those of the routed netlist without the Verilog escape.

STIL protocol
~~~~~~~~~~~~~

``kobellite_dfu.stil`` describes the chains and the scan test setup in IEEE 1450-1999 STIL for the chip's pattern tool. It holds no pattern. ``scripts/write_stil.py`` writes it from the chain definitions, the pins of the abstract, the ``clk`` and ``tap_tck`` periods of the grade's ``sdc/GRADE/capture.sdc`` and ``shift.sdc``, and the scan enable timing of the shift mode (``timing/scan_enable.txt``), and stops if that timing is missing.

.. list-table::
   :header-rows: 1

   * - block
     - content
   * - ``Signals``, ``SignalGroups``
     - every signal pin of the abstract with its direction, and the groups ``all_inputs``, ``all_outputs``, ``scan_inputs`` and ``scan_outputs`` (in chain order), ``tap``, and ``pattern_inputs`` and ``pattern_outputs`` (the ports that a pattern sets and measures in capture)
   * - ``ScanStructures``
     - one ``ScanChain`` for each chain (``chain_0`` to ``chain_15``) with its ports, length, master clock ``clk`` and the scan flops in order from ``scan_in``
   * - ``Timing``
     - the waveform tables ``shift``, ``capture`` and ``tap``
   * - ``Procedures``
     - ``load_unload``, ``capture``, ``capture_clk`` and ``launch_capture``
   * - ``MacroDefs``
     - ``test_setup``, the TAP sequence of Scan entry and shift
   * - ``Pattern``
     - ``scan_setup``, which runs ``test_setup`` alone

A ``!`` before a cell in ``ScanCells`` marks a cell that holds the complement of the cell before it (of ``scan_in`` for the first), and ``ScanInversion`` gives the polarity of ``scan_out``. Since the ``SDFH`` flops drive only QN, most cells carry the mark. The standard has no statement for a cell that adds no shift cycle, so each lockup latch is an annotation in its chain, ``lockup NAME CELL open low after P POLARITY``, for the latch after flop P.

.. list-table::
   :header-rows: 1

   * - table
     - period (ps)
     - clock rise (ps)
     - inputs change (ps)
     - outputs strobed (ps)
   * - ``shift``
     - 10,000
     - 6,000 (``clk``)
     - 0
     - 4,000
   * - ``capture``, 1.2 GHz
     - 833
     - 416 (``clk``)
     - 0
     - 333
   * - ``capture``, 1.0 GHz
     - 1,000
     - 500 (``clk``)
     - 0
     - 400
   * - ``tap``
     - 20,000
     - 12,000 (``tap_tck``)
     - 0
     - 8,000

Each clock pulse returns low at the end of its cycle, so the inputs change on the falling edge. The shift and TAP clocks rise at 60% of the period, so that the inputs change 40% of the period after the rise, which is the scan and TAP port budget of the shift constraints. The capture clock keeps the waveform of the capture constraints.

``load_unload`` raises ``scan_en`` in a ``shift`` cycle without a clock pulse and then shifts every chain at once, one ``clk`` pulse a bit. Each capture procedure lowers ``scan_en`` in a ``shift`` cycle without a pulse, in which it also forces the pattern inputs and measures the pattern outputs. ``capture`` stops there, ``capture_clk`` adds one ``clk`` pulse and ``launch_capture`` two pulses one capture cycle apart (833 ps in ``kobellite_dfu.stil``, 1 ns in ``kobellite_dfu_1000mhz.stil``), for an at-speed launch and capture. ``scan_en`` therefore changes only in cycles without a pulse. Its edge is placed at the start of the cycle, or later when the hold figure of the scan enable timing asks for it, and the generator stops if the setup figure is then not met. At 0 ps the edge trails the last rise of ``clk`` by half a capture cycle or more (417 or 500 ps, after a capture pulse) and leads the next by 10,416 or 10,500 ps or more.

Every procedure fixes the TAP in Run-Test/Idle (``tap_trst_n`` high, ``tap_tms``, ``tap_tdi`` and ``tap_tck`` low), ``rst_n`` and ``reg_rst_n`` high, ``reg_clk`` low, and the register port inputs low. It also sets every output to X at its start and before the capture pulses, because a tester compares an output in every vector until its waveform character changes. ``rst_n`` could be a pattern input, because it reaches the registers through the synchronizers' bypass, but it is held to keep its asynchronous edges away from the capture pulses.

``scripts/check_stil.py`` parses the STIL file on its own and compares it with the chain definitions: chain count, names, ports, lengths, cell order, inversions, lockup latches and holds. It fails a vector that inherits a measure from an earlier vector instead of setting it. It runs the TAP state machine over ``test_setup`` and requires the instruction and data of the chain definitions and an end in Run-Test/Idle. Given the scan enable timing, it measures each ``scan_en`` edge against the ``clk`` rises around it in every pair of procedures that can follow each other. ``make handoff`` keeps the file only when the check passes, and the manifest gives its result. ``make check`` runs the same comparison on the committed views in under a second. Both protocols of release 1.7 passed it, with ``scan_en`` leading ``clk`` by 10,416 ps and trailing it by 417 ps at 1.2 GHz (10,500 and 500 ps at 1.0 GHz), and in sign-off run 64 a copy of the 1.2 GHz protocol with the first cell of chain 8 renamed failed it. Copies with one lockup annotation of chain 3 dropped, one inversion mark or output mask dropped, and one scan output, register port hold or TEST_MODE bit changed each failed the check on earlier releases' views, as did a hold figure of 900 ps.

The STIL replay (``make stil_replay``, and in ``make routed_simulations`` on the hand-off's file) runs the protocol itself on a netlist. ``tests/stil/replay.py`` reads the file with the same reader as the check and expands ``test_setup``, then three ``load_unload`` calls of random bits with a ``capture`` between them, into timed events at the waveform tables' times. Every strobe of an ``L`` or ``H`` is compared, and the expected scan outputs come only from each chain's ``ScanLength`` and ``ScanInversion`` in the file, so the replay holds the file to the netlist rather than to the chain definitions. On the routed netlist of release 1.7 all 23,235 compares of ``kobellite_dfu.stil`` passed in the project checks of sign-off run 64. In the same run a copy with the ``ScanInversion`` of chain 3 flipped failed 1,452 of them. The other broken copies were run on the 1.0 layout (sign-off runs 16 and 17) and not again: one whose data scan loads 2'b00 failed 10,166 compares, and one whose ``load_unload`` fixes ``scan_en`` low failed all of them. ``capture_clk`` and ``launch_capture`` are not replayed, because what they capture is known only to a pattern tool.

BIST
~~~~

1. Load TEST_MODE = 2'b10 (BIST mode) through the TAP. The datapath is then held in reset and both streams stop.
2. Load BIST_CONTROL (0x3) with 1 through Shift-DR. Update-DR starts the run.
3. Keep ``clk`` at the grade's frequency for at least 6 us (a run takes 5,127 cycles, as measured on release 1.1 and not again, because the controller's RTL fixes the count and has not changed since), then load BIST_STATUS (0x4) and read its 24 bits, or poll its done bit.
4. Load TEST_MODE = 2'b00 to return to the functional mode, and load the weights again.

A good block reads BIST_STATUS = 0x000003 (done and pass, no fail bit). A failing macro sets its fail bit, and bits [15:12] and [23:16] give the first failing macro and address. The register map, the macro order and the March C- sequence are in the interface document. The routed netlist's BIST runs are the BIST TAP simulation, which drives the TAP pins alone with good memories and with one fault of each class planted in the SRAM models, and sign-off's netlist runs of the testbench (Kobellite-DFU verification, Memory faults).

Spare cells
-----------

The block carries 109 groups of spare cells for a change in the metal layers alone, each of a tie-low cell, ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and ``SDFHx1`` (RVT), on a grid of 12.8 um (Kobellite-DFU plan, Spare cells). ``kobellite_dfu_spares.txt`` lists every spare cell, one a line, as ``GROUP MASTER INSTANCE X Y`` with the cell's origin in um, and lines starting with ``#`` are comments. Instances are named ``spare_GROUP_LABEL``, with the labels ``tie``, ``inv``, ``nand2``, ``nor2``, ``aoi22`` and ``flop``. Every input of a group is on the net ``spare_GROUP_tie_low``, the flop's clock aside, which is on the clock leaf of the nearest functional flop on the ungated core clock, and no output is connected. The list is written from the routed database, and its generator stops if a spare that placement made is missing or has another master, drives a pin, or has an input off its tie, so that a spare which optimization removed or which reached a chain cannot pass into the hand-off.

A change uses a spare by cutting its inputs from the tie net and wiring its pins in the metal layers. The tie cell must stay connected to every input that the change leaves unused.

The spares that a change has used are named in a text file, one instance a line, with lines starting with ``#`` as comments. The make variable ``USED_SPARES`` gives its path, and the default, ``flow/no_spares_used.txt``, names none. The spare list generator, the chain definitions, the scan enable figures, the constraint check, the scan and floorplan checks and the scan shift table all read it. A listed spare is checked as ordinary logic, and a listed flop as a scan flop that must be on a chain. Every other spare keeps the rules above. The spare list then holds only the free spares, and its generator stops on a listed name that is no planned spare or appears twice, and on a listed cell that has every input still on its tie or drives nothing in use. ``make spares_used`` prints the count of used spares by kind, with their groups, and the spares left (``scripts/spares_used.py``).

Compact die
-----------

The compact die is a second layout of the standard die's netlist, for a cost-reduced chip with one sensor pair (Kobellite-DFU plan, Compact die). It carries the same cell name, ``kobellite_dfu``, the same RTL and synthesized netlist, and so the same ports, memories, clock gates, chains, BIST, TAP, ID register and IDCODE. Its function at the ports and its register map are those of the standard die, and the testbench checks the ID and the IDCODE on it as on the standard die. The core is sized for 65% starting utilization in place of 53%, and the layout is built and signed off at 1.0 GHz alone (``signoff/kobellite_dfu_compact.toml``). ``make DIE=compact handoff_layout`` writes its views into ``build/handoff_compact/``, with the file names and writers of the Views table less the 1.2 GHz constraints and the second STIL protocol, and ``make DIE=compact views`` copies the small ones to ``views/compact/``. The released layout's identity is ``tools/layout_1_7_compact.txt``.

Every figure in this section was measured on the compact layout by the target that its line names, or comes from sign-off run 64 of the compact configuration on that layout.

Integrating the compact die
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact die is not a drop-in for the standard die. Its abstract, pin positions and bump map are its own, so the chip integrates it as a new macro, and ``make check_dropin`` does not apply to it. The chip team must take these differences into account:

.. list-table::
   :header-rows: 1

   * - item
     - standard die
     - compact die
   * - die
     - 177.93 um square, 31,659 um2
     - 161.19 um square, 25,982 um2
   * - abstract
     - ``views/kobellite_dfu.lef``
     - ``views/compact/kobellite_dfu.lef``
   * - south pin groups
     - placed around ``clk`` at the die's middle
     - from 83.772 um, east of feature buffer 2's pin channel
   * - ``clk``
     - 88.956 um, the die's middle
     - 91.836 um, 11.24 um east of the die's middle
   * - bumps a net, VDD and VSS
     - 8 and 8, on a 4 x 4 array
     - 5 and 4, on a 3 x 3 array
   * - grades
     - 1.2 GHz and 1.0 GHz
     - 1.0 GHz
   * - constraints
     - ``sdc/1200mhz/`` and ``sdc/1000mhz/``
     - ``sdc/1000mhz/``
   * - STIL protocols
     - ``kobellite_dfu.stil`` (833 ps capture), ``kobellite_dfu_1000mhz.stil`` (1,000 ps)
     - ``kobellite_dfu.stil`` (1,000 ps)
   * - timing models and balancing window
     - from the 1.2 GHz constraints
     - from the 1.0 GHz constraints

The compact die has no 1.2 GHz grade, because it was neither built nor signed off at 1.2 GHz, so its parts must not be sorted or tested at that clock. Both dies' views have the same cell and library names, so a chip's library set must take every view of one die from that die's folder. Note that ``kobellite_dfu.stil`` captures at 833 ps on the standard die and at 1 ns on the compact die. Software cannot tell the two dies apart, since the ID register and the IDCODE are the same. Each bump carries more current than on the standard die (Compact supplies and bumps), which the chip's package and bump rules must allow.

Compact outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~

The die is 161.19 um square, with the core 156.87 um square and 2.16 um in from each edge. Its area of 25,982 um2 is 18% less than the standard die's 31,659 um2. The pins keep the standard die's layers, shapes, groups, order, pitch and bit order (Outline and pins), at positions derived from the compact die's macro places. ``make DIE=compact pin_table`` writes the table from ``views/compact/kobellite_dfu.lef``, and ``make DIE=compact check_pin_table`` fails when the two differ. The abstract written from the layout equals the committed one byte for byte (sign-off's ``rebuilt`` check in run 64).

.. include:: pins_compact.rst

The input stream is centred on the input macro, and the output stream on the 12 um output channel between weight banks 0 and 1. Centred on the die, the south groups would stand in front of feature buffer 2's pin channel (Kobellite-DFU plan, Compact pin plan). They therefore start one group gap east of that channel and run east in the standard die's order, which puts ``clk`` at 91.836 um, 11.24 um east of the die's middle (80.595 um). The abstract draws the obstructions and the power mesh in the same way as the standard die's.

Compact supplies and bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bumps keep the 16 um pads, the 50 um array centred on the die and the standard die's rule for the nets. Three columns by three rows fit on the smaller die, at x and y = 30.595, 80.595 and 130.595 um. The four corners and the centre are VDD and the middles of the four edges VSS, so VDD has 5 bumps and VSS 4, and the north-east bump, over the weight column, is VDD.

.. list-table:: Compact bump nets
   :header-rows: 1

   * - y (um)
     - x = 30.595
     - x = 80.595
     - x = 130.595
   * - 130.595
     - VDD
     - VSS
     - VDD
   * - 80.595
     - VSS
     - VDD
     - VSS
   * - 30.595
     - VDD
     - VSS
     - VDD

The M9 strap pairs are offset so that every pad covers two straps of each net, 3.5 and 6.5 um either side of its centre, as on the standard die. The abstract gives the two straps of the bump's own net under each pad as supply pins, 10 for VDD and 8 for VSS. ``power_sources.toml`` lists three feed points on each of them, 30 on VDD and 24 on VSS against 48 on each net on the standard die. Sign-off reads the same points from the committed ``flow/power_sources_compact.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - standard die, sign-off run 64
     - compact die, sign-off run 64
   * - power at the sustained workload, SS, 1.0 GHz (mW)
     - 29.85
     - 29.18 (goal 29.6)
   * - current a rail at 0.63 V (mA)
     - 47.4
     - 46.3
   * - current a bump, VDD and VSS (mA)
     - 5.9 on each
     - 9.3 and 11.6
   * - static drop on VDD at that power
     - 1.30% (8.19 mV)
     - 1.35% (8.50 mV)
   * - static drop on VSS at that power
     - 0.88% (5.55 mV)
     - 1.85% (11.65 mV)

The worst drop of each rail lies at the weight banks on the east edge, and is judged against the specification's 2.4% at 1.0 times the power. The currents are the power divided by the supply voltage and by the bump count of the rail. The SRAMs are counted as for the standard die (Supplies and bumps), so the power and the drop are estimates for that part, and the drop comes on top of the chip's.

Compact clock and timing
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built from the ``clk`` pin on the south edge and measured as on the standard die (Clock insertion and skew), with the compact die's constraints at 1.0 GHz. The figures below are those that ``make DIE=compact check_layout`` measured in the project checks of sign-off run 64, from which ``make DIE=compact handoff_layout`` writes ``build/handoff_compact/sdc/clock_insertion.txt``.

.. list-table:: Latency of ``clk`` from its pin on the compact die (ps)
   :header-rows: 1

   * - modes
     - corner
     - sinks
     - earliest
     - mean
     - latest
     - skew
     - reference, early
     - reference, late
   * - func, bist
     - SS
     - 13,856
     - 238.4
     - 256.7
     - 274.3
     - 35.9
     - 214.5
     - 259.2
   * - shift, capture
     - SS
     - 13,913
     - 238.4
     - 256.7
     - 274.3
     - 35.9
     - 216.7
     - 256.6
   * - func, bist
     - FF
     - 13,856
     - 144.6
     - 156.5
     - 166.3
     - 21.7
     - 134.0
     - 160.1
   * - shift, capture
     - FF
     - 13,913
     - 142.5
     - 156.5
     - 166.3
     - 23.8
     - 131.3
     - 153.7

Every mode keeps the specification's 350 ps of insertion and 80 ps of skew at SS, and all ten macro clock pins are among the sinks. In func and bist the reference register is ``u_regs.g_staging[2].word[22]``, and in shift and capture ``u_requant.result_channel[3]``. The ``tap_tck`` budgets count from ``u_tap.data_shift[9]`` in every mode, 110.7 to 130.7 ps from the ``tap_tck`` pin at SS and 68.3 to 79.6 ps at FF. The ``reg_clk`` budgets of func and bist count from ``u_reset_sync_reg.stage_1``, 124.3 to 146.5 ps from its pin at SS and 71.1 to 82.6 ps at FF. The reference registers differ from the standard die's because each is chosen on its own layout.

.. list-table:: Sign-off run 64, compact die
   :header-rows: 1

   * - figure
     - compact die
     - floor or bar
   * - worst setup slack at SS (a MAC column, ``operand_column`` to ``product``)
     - +27.1 ps
     - +20 ps
   * - worst hold slack at FF (``u_out_stream.g_beat[1].clamped[1]`` to the scan input of ``u_out_stream.g_beat[1].depth[13]``)
     - +11.9 ps
     - +9 ps
   * - port-register skew of ``clk`` at SS
     - 15.0 ps
     - 50 ps (5% of 1.0 ns)
   * - clock slew at TT
     - 34.1 ps
     -

The balancing window is derived as for the standard die (Balancing with the chip), from the functional port slacks of the 1.0 GHz constraints.

.. list-table:: Neighbours' ``clk`` edge after the compact die's pin (ps)
   :header-rows: 1

   * - corner
     - reference latency
     - earliest edge
     - latest edge
     - window about the reference
     - chip's insertion at the pin
   * - SS
     - 236.8
     - 164.3 (``s_axis_tready`` setup)
     - 319.3 (``m_axis_tready`` setup)
     - -72.5 to +82.4
     - 113.2, within 30.7 to 185.7
   * - FF
     - 147.1
     - 85.1 (``m_axis_tready`` hold)
     - 274.4 (``s_axis_tready`` hold)
     - -62.0 to +127.3
     - no neighbours' figure at FF

With the neighbours at 350 ps, the chip's insertion to the compact die's pin should be 113.2 ps, and anything from 30.7 to 185.7 ps keeps every port within its budget. The window is 154.9 ps wide against the standard die's 78.8 ps, because its port slacks are those of the 1 ns period. A chip tree that delivers the standard die's target of 117.8 ps therefore also fits the compact die. Scaled from SS to FF as the block's own tree scales (by about 0.61), the target gives an edge near 144 ps at FF, inside the window.

Compact timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models (``views/compact/kobellite_dfu_SS.lib`` and ``kobellite_dfu_FF.lib``) hold the block's 192 signal pins with the same names, buses and directions as the standard die's models. They are written as for the standard die (Timing models), from the compact layout and the 1.0 GHz functional constraints. The arcs check held them to the block's own port slacks (``build/handoff_compact/timing/arcs_SS.txt`` and ``arcs_FF.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - slacks compared
     - worst difference
   * - SS
     - 298
     - 0.61 ps (``scan_out[2]``)
   * - FF
     - 298
     - 0.43 ps (``scan_out[2]``)

The constraints of the four modes in ``sdc/1000mhz/`` were read against the compact die's routed netlist (``build/handoff_compact/sdc/1000mhz/check.log``) with no message, no unclocked register pin and no unconstrained endpoint, and no spare pin had to be left out. The SPEF files are one extraction, as on the standard die.

Compact scan test
~~~~~~~~~~~~~~~~~

The compact die keeps the 16 chains of 11,613 scan flops and the standard die's scan entry, shift and capture (Scan test), with the chains ordered on its own placement. Behind a clock gate or the test clock mux a run takes the flops of a tile 6.48 um square, against 8.64 um on the standard die, which keeps the chain wire under 4% on the denser die at the cost of more lockup latches. ``make DIE=compact check_layout`` (``build/kobellite_dfu_compact/logs/scan_check.log``) measured the chains as follows in the project checks of sign-off run 64.

.. list-table::
   :header-rows: 1

   * - figure
     - compact die
     - limit
   * - chain lengths
     - 725 (chains 0, 5 and 10) and 726, spread 0.14%
     - 1%
   * - lockup latches
     - 2,188, at every change of clock branch
     -
   * - scan chain wire
     - 14,265 um of 377,861 um of routed signal wire, 3.78%
     - 4%
   * - SLVT cells
     - 347 of 44,825, 0.8%
     - 35%

2,406 of the flops are on the ungated root clock, and the others behind 235 clock gates and the test clock mux, as on the standard die. The compact die has 492 more lockup latches than the standard die's 1,696, so its chain definitions and STIL protocol are its own and cannot be exchanged with the standard die's.

.. list-table:: ``scan_en`` timing on the compact die (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``scan_en`` arrival at its pins after its port edge
     - 135.6 to 1,830.4
     - 68.7 to 896.8
   * - ``clk`` latency at the clock pins of those flops and gates
     - 115.2 to 274.3
     - 72.6 to 166.3
   * - required from a ``scan_en`` edge to the next ``clk`` edge
     - 1,797.6
     - 878.8
   * - required from a ``clk`` edge to the next ``scan_en`` edge
     - 126.2
     - 103.2
   * - ``scan_en_setup_before_clk``
     - 1,900
     -
   * - ``scan_en_hold_after_clk``
     - 230
     -

The figures are those of ``build/handoff_compact/timing/scan_enable.txt``, over the same 11,858 pins, with the scan enable pins of the 98 free spare flops left out. The setup figure is set at the clock gate ``u_requant.g_channel[20].u_scale_gate.u_icg`` at SS and at the clock gate ``u_requant.g_channel[16].u_scale_gate.u_icg`` at FF, and the hold figure at ``u_mac_array.g_column[0].u_column.operand_column[6]`` at both corners. The tester must place a ``scan_en`` edge 1,900 ps before the next ``clk`` edge, against 1,050 ps on the standard die.

The one protocol, ``kobellite_dfu.stil``, captures at 1,000 ps, and its waveform tables are those of the standard die's ``kobellite_dfu_1000mhz.stil``. The STIL check passed with 16 chains, 11,613 scan cells and 2,188 lockup latches, and with ``scan_en`` leading ``clk`` by 10,500 ps and trailing it by 500 ps. On the compact die's routed netlist, the STIL replay passed all 23,235 compares, and in sign-off run 64 a copy with the ``ScanInversion`` of chain 3 flipped failed 1,452 of them. The scan shift simulation of all 16 chains from the hand-off's chain definitions passed with no mismatch.

The compact die's project checks in sign-off run 64 repeated these on its routed netlist (``make DIE=compact routed_simulations``): the scan shift of the 16 chains (790 shifts), the STIL replay (23,235 compares), the four-state simulation at 1.0 ns with its seven control outputs known from 0 to 400 cycles after reset, and the six BIST runs through the TAP at 1.0 ns, each planted memory fault caught with its status.

Compact spare cells
~~~~~~~~~~~~~~~~~~~

The compact die carries 98 spare groups of the standard die's six cells, 588 cells in all, on a grid of 11.6 um in place of 12.8 um, since the groups take the same share of the cell area on a smaller core. ``build/handoff_compact/kobellite_dfu_spares.txt`` lists them in the form of the Spare cells section, and every one is free. Each spare flop is clocked from the leaf of its nearest flop on the ungated core clock, the farthest 29.21 um from it. The GDS carries 22,331 filler cells, 29,486 decap cells and 3,334 tap cells, and no metal fill.



What was not done or measured
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - reason
   * - no ATPG pattern set and no fault coverage
     - no ATPG tool is among the project's tools and none was run; the chain definitions are written so that a scan description can be made from them, and the scan shift simulation shows only that the chains shift
   * - the STIL protocol was read by no pattern tool
     - none is among the project's tools, so the file was parsed only by the project's own reader, which the check and the replay share, and the capture procedures with clock pulses were not replayed
   * - SRAM power, timing and layout from their stated figures
     - the kit's fakeram views have a typical corner only (derated by 10% in every mode) and no layout, so the GDS holds empty SRAM cells and the power and drop are estimates for that part
   * - SS and FF parasitics are the same extraction
     - the kit's extraction rules hold one corner
   * - timing models of the functional mode only
     - the scan and BIST modes are timed with the netlist, the parasitics and ``sdc/``
   * - the models leave out the 10 ns bound to ``reg_rdata`` and ``reg_err``
     - the timer writes no ``-to`` exception into a model
   * - no antenna figures in the abstract
     - the abstract writer gives none, so nets that the chip routes to the block's pins are not checked for antennas against the block's gates
   * - no metal fill
     - the kit's deck asks for none, and sign-off's DRC passed without it on releases 1.1 to 1.7
   * - the balancing window at FF gives no insertion for the chip's tree
     - the neighbours' 350 ps is given at SS only
   * - the ``scan_en`` times count from the block's pins
     - the chip's path from the tester to those pins is not known to the block and comes on top, beyond the 100 ps margin
   * - the broken copies of the arcs and constraint checks, the STIL check's other cases and the STIL replay's other copies were not run on release 1.7
     - these checks have not changed since release 1.4, and their broken copies were run on earlier releases. On release 1.7 every check passed, and in sign-off run 64 the STIL check and the STIL replay each failed on one broken copy of the protocol
   * - no 1.2 GHz figures for the compact die
     - the compact die is built and judged at 1.0 GHz only
   * - the broken copies of the arcs, constraint and STIL checks were not run on the compact die of release 1.7
     - these checks are the standard die's, unchanged. On the compact die every check passed, and in sign-off run 64 the STIL replay failed on one broken copy of the protocol
