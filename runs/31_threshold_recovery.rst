31 Threshold-voltage recovery on the routed layout of release 1.3
==================================================================

The stage ``5_4_power_recovery`` (``flow/power_recovery.tcl``) ran on release 1.3's own routed database, ``5_3_eco``, with ``make power_recovery CPUS=10-13 THREADS=4``, followed by ``make gds``. It swaps cells in place to a slower threshold flavour of the same footprint, first SLVT to LVT and then LVT to RVT, each cell with the most leakage to gain first. Every cell that drives a clock net, traced from the clock ports, is left out, as are the clock gates, the lockup latches, the test clock mux and the macros. Each swap is judged on timing updated after the swaps before it: the worst setup and hold slack over the cell's pins and the drivers of its input nets, over every mode and corner, may not fall below its floor (+22 ps setup, +12 ps hold), nor drop further where it already was below. Cells with more than 150 ps of setup slack above the floor go in one batch, which is checked and taken back cell by cell where it fails. The stage took 6 min 8 s, of which 5 min 56 s is the swapping.

The floors come from release 1.3. Its routed flow reported the worst setup as +19.8 ps where sign-off gave +24.5 ps, and the worst hold as +8.7 ps where sign-off gave +9.3 ps. Timed with sign-off's extraction in the flow's own timer, endpoints with under 60 ps of setup slack moved by -0.3 to +10.8 ps, and endpoints with under 30 ps of hold slack by -2.7 to +0.7 ps. The guards are therefore 2 ps for setup and 3 ps for hold. On the recovered layout sign-off found the worst setup at +22.3 ps, 0.3 ps above the floor that the stage kept.

Two tries failed before the stage passed. In the first, a register was told from other cells by a library lookup that found the cell in both the slow and the fast library, so the clock tracing went on through every flop and left out 43,437 cells. In the second, every swap kept its own floor, yet the worst setup of the core modes fell from +19.77 ps to +19.61 ps on a path that no swapped cell touched::

    max at func_slow: 19.61 ps against 19.77 ps before, 9 swaps on or near its worst path taken back

The timer takes the worst slew over all inputs of a cell, so a slower side input a few levels back slows the critical path too. The stage now takes back the swapped cells on the worst path, on its nets and up to six levels into its fan-in, until each mode is back at its slack before the stage. This took back 221 swaps in 32 rounds and restored +19.77 ps.

The stage's closing check was seen to fail once on a bad input: a copy of the stage in which every swap passes its judgement and the worst path is not revisited made 10,758 swaps, and ended with::

    after: func     setup SS  -414.12 ps, hold FF   8.74 ps
    CHECK FAILED: setup of func at SS -414.12 ps, under the floor
    Error: power_recovery.tcl, 582 3 stage checks failed

The repair of the routed layout ran in that copy too, and left the setup at -209 ps.

Results
-------

.. list-table:: Swaps
   :header-rows: 1

   * - kind
     - registers
     - buffers and inverters
     - other logic
   * - SLVT to LVT
     - 18
     - 620
     - 961
   * - SLVT to RVT
     - 3
     - 564
     - 327
   * - LVT to RVT
     - 60
     - 345
     - 1,014

Of the 3,691 SLVT cells that could be swapped, 934 were taken back for setup and 17 for hold, and of the 6,098 LVT cells after the first step, 3,248 for setup and 11 for hold. No master pair differed in size or pin shapes, and no new slew, capacitance or fanout violation appeared, so no net was routed again and no repair ran.

.. list-table:: Cells and leakage at SS by flavour (``make cell_flavours``)
   :header-rows: 1

   * - flavour
     - release 1.3
     - recovered
   * - RVT
     - 36,964 cells, 89.3 uW
     - 39,277 cells, 93.6 uW
   * - LVT
     - 4,424 cells, 111.7 uW
     - 4,604 cells, 112.2 uW
   * - SLVT
     - 3,779 cells (8.4%), 325.9 uW
     - 1,286 cells (2.8%), 136.9 uW
   * - all cells
     - 526.9 uW
     - 342.7 uW

.. list-table:: Timing at 1.2 GHz, worst slack in ps
   :header-rows: 1

   * - mode
     - flow, setup SS
     - sign-off, setup SS, 1.3
     - sign-off, setup SS, recovered
     - sign-off, hold FF, 1.3 and recovered
   * - func
     - +19.77 and +19.77
     - +25.0
     - +22.3
     - +9.3
   * - shift
     - +97.3 and +83.6
     - +99.7
     - +86.1
     - +9.3
   * - capture
     - +19.77 and +19.77
     - +24.5
     - +23.0
     - +9.3
   * - bist
     - +19.77 and +19.77
     - +25.0
     - +22.3
     - +9.3

The flow's hold at FF stayed at +8.74 ps in every mode. The core clock's insertion and skew did not move: in the flow 218.1 to 288.3 ps at SS (skew 70.2 ps) and 131.5 to 177.4 ps at FF, and in sign-off a mean arrival of 255.3 ps and a skew of 32.9 ps, as in release 1.3. ``signoff run signoff/kobellite_dfu_1200mhz.toml --only timing`` passed every check of the group (parasitics, electrical, corners, slack, exceptions, constrained, clocks, sdc).

.. list-table:: Sign-off power on the sustained window, mW
   :header-rows: 1

   * - figure
     - 1.3, 1.2 GHz
     - recovered, 1.2 GHz
     - 1.3, 1.0 GHz
     - recovered, 1.0 GHz
   * - total
     - 39.07
     - 38.59
     - 32.86
     - 32.43
   * - combinational
     - 4.00
     - 3.54
     - 3.38
     - 2.98
   * - leakage, macros included
     - 1.69
     - 1.57
     - 1.69
     - 1.57
   * - clock
     - 3.95
     - 3.95
     - 3.31
     - 3.31

The swaps save 0.48 mW at 1.2 GHz and 0.42 mW at 1.0 GHz. Leakage gives 0.12 mW of it and the internal power of the slower combinational cells the rest. Both grades stay above their goals (31.7 and 37.7 mW), which need the clock gating as well.

Not checked
-----------

Only the timing group at 1.2 GHz and the power group at both grades ran (``--only timing`` and ``--only power``), and the timing at 1.0 GHz was not rerun. DRC and LVS were not run on the new GDS, in which the threshold implant of 3,912 cells changed. The project's own checks (clock tree, scan, routed simulations) were not run. Sizing down, lever 3, was not tried.
