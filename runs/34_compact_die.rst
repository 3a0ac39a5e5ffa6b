34 Compact die
==============

The compact die takes release 1.4's netlist at 65% starting utilization (Kobellite-DFU plan, Compact die). Its floorplan, pins and grid were built from ``flow/die_compact.tcl`` with the standard die's scripts, and the layout was built and judged at 1.0 GHz. Each layout was judged by sign-off's checks with ``--only``, in folders of their own. The whole sign-off runs of the compact configuration are in record 35.

First layout (run 43, run 44)
-----------------------------

The first floorplan stopped the flow twice before placement was judged. The north weight bank, placed flush with the core edge, was moved up to the macro grid (0.048 um) and ended 0.04 um outside the core, so the highest bank is now snapped down to the row grid first. The end caps of the eight rows that crossed the blocked gap under that bank stood under the hard blockage (DPL-9532), so those rows now end at the weight column's row halo.

Global routing then needed no change of the floorplan:

::

    compact: Overflow of the first routes: 5542 tracks on 1675 gcell edges
    compact: Overflow: 0 after the extra iterations; tightest area 116%, 0.9% of the die above 100%
    compact: Total wirelength: 464244 um
    standard, release 1.4: first routes 1718 tracks on 1101 gcell edges; tightest area 117%, 0.8% of the die above 100%

The first routes overflow three times as many tracks as on the standard die, on 1.5 times as many edges, and the router's iterations clear them all, as on the standard die. The tightest area lies at the weight column's pin edge, as on the standard die. Since the map showed no overflow to read a cause from, the macro places, channels, pins and the placement density of 0.66 were kept.

Run 43 (20 checks on the first layout) passed every check it ran: 29.08 mW at SS, setup +27.9 ps at SS and hold +9.9 ps at FF, drop 1.15% on VSS. Run 44 (rebuilt views, LVS, crossings and others) found a fault that the standard die does not have:

::

    FAIL  crossings    17 of 18 items passed
    fail qualified/u_regport.request_address: scan_out[11] takes u_regport.request_data with no select,
    enable or clock gate that follows from a listed synchroniser out of reg_clk

Chain 11 ended on ``u_regport.request_data[31]``, a register of the register port's clock, and ``scan_out`` is timed against the core clock. The chain stage now moves the nearest core clock register to the end of a chain that would end on another clock; on this layout ``u_sequencer.head_last`` ends chain 11. The rule is a setting of each die. On the standard die its netlist queries alone shifted the timing-driven placement that follows (the DEF differed from release 1.4's with no chain changed), and release 1.4's chains already end on core clock registers, so the standard die keeps the rule off and its identity. Run 44 was stopped when the layout was rebuilt, before its faults and gate-level checks ended.

Second layout (run 45)
----------------------

::

    Overflow of the first routes: 5258 tracks on 1387 gcell edges; 0 after the extra iterations
    tightest area 118%, 0.9% of the die above 100%; total wirelength 469110 um
    before: func     setup SS    33.25 ps, hold FF   9.68 ps
    before: all  leakage at SS   332.43 uW
    after: func     setup SS    22.00 ps, hold FF  10.94 ps
    after: RVT   40839 cells, LVT 2869 cells, SLVT 255 cells
    after: all  leakage at SS   238.63 uW

.. list-table:: Run 45 (crossings, slack, clocks, structure, power, drop, routing, electrical) against release 1.4 at 1.0 GHz (run 39)
   :header-rows: 1

   * - figure
     - compact die, run 45
     - standard die, run 39
   * - power on the sustained window, SS (mW)
     - 29.12 (goal 29.6)
     - 29.62
   * - clock / sequential / combinational (mW)
     - 2.581 / 3.821 / 2.507
     - 2.654 / 3.827 / 2.902
   * - SRAMs, estimate (mW)
     - 20.213
     - 20.239
   * - leakage, SRAMs included (mW)
     - 1.498
     - 1.578
   * - worst setup at SS, func, capture and bist (ps)
     - +27.3
     - +191.8
   * - worst hold at FF (ps)
     - +10.4
     - +10.3
   * - static drop, VSS and VDD
     - 1.15% (7.23 mV), 0.67%
     - 0.79% (4.98 mV)
   * - sign-off clock skew, port-register skew (ps)
     - 37.6, 14.6
     - 39.1, 19.1
   * - routed signal wire (um)
     - 372,165
     - 397,663

All eight checks passed, the crossings check included. The power falls by 0.50 mW, mostly in the combinational cells (0.40 mW) on the shorter wires and in leakage (0.08 mW) after the threshold stage. The standard die's setup margin at 1.0 GHz is large because it is built for 1.2 GHz; the compact die is built at 1.0 GHz and keeps +27.3 ps. The threshold stage's own timing gives the clock's earliest and latest sink at SS 80.4 ps apart, macro clock pins included; the project's clock check, which judges the 80 ps limit on the registers, gives 274.5 ps of insertion and 45.1 ps of skew at SS and 168.8 and 28.2 ps at FF (``make DIE=compact check_layout``), with chains of 725 and 726 flops, 1,762 lockup latches and 3.80% chain wire.

The committed identity (``tools/layout_1_5_compact.txt``, DEF ``687189b82755``) and views (``views/compact``) are this layout's. A rebuild of the standard die from synthesis with the changed scripts gave release 1.4's identity (``make identity_check``).

Not done in this record: the whole sign-off run of the three configurations, the release runs, the power breakdown against run 39 and the DRC coverage draws of the compact die. They are record 35's (runs 46 to 50).
