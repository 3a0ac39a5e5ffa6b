35 Release 1.5 sign-off
=======================

Release 1.5 adds the compact die (record 34) beside release 1.4's standard die. Its sign-off is one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an empty build and an empty HOME: synthesis, both layouts side by side (standard die on cores 0 to 5, compact die on cores 6 to 11, 6 threads each), then the sign-off of the 1.2 GHz, the 1.0 GHz and the compact configuration one after another on cores 0 to 9 (``-j 8``), with both dies' project checks on cores 10 to 12 beside them.

Run 46: the faults check stopped on a planted fault
---------------------------------------------------

Run 46 was that run at commit 843a773. Both layouts rebuilt to their committed identities (``tools/layout_1_4.txt`` and ``tools/layout_1_5_compact.txt``), both dies' project checks passed, and the two configurations of the standard die passed:

::

    SIGNOFF PASS kobellite_dfu_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF FAIL kobellite_dfu_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
    ERROR faults       10 of 11 items passed, 91 s
            error south_pins_in_feature_channel: the command prints 'pins in a pin channel' without the fault too

The planted fault ``south_pins_in_feature_channel`` moves the south pins 5.04 um west into feature buffer 2's pin channel, and the compact configuration expected the floorplan check to print ``pins in a pin channel``. The passing check prints that text too, on its ``ok`` line (``0 pins in a pin channel``), so the fault proved nothing and sign-off failed the item. The configuration now expects the failing line, ``FAILED  south pins from`` (commit c9d4b53). On run 46's compact layout with the fault planted, the floorplan check printed ``FAILED  south pins from 78.732 um, the east feature macro's pin channel to 82.340 um and 1.440 um beyond it, 26 pins in a pin channel``, and ``signoff run signoff/kobellite_dfu_compact.toml --only faults`` in a folder of its own then passed 11 of 11. The design and the layout did not change, so the whole run was repeated on the fixed commit.

Run 46's compact configuration passed every other check, with the figures of run 45 (record 34): 29.12 mW, setup +27.3 ps at SS, hold +10.4 ps at FF, drop 1.15%, die 25,982 um2 with the goals check passed.

Run 47: the release run
-----------------------

Run 47 was the same command on a clean checkout of commit c9d4b53, the release commit, with an empty build and an empty HOME, in one uninterrupted run:

::

    SIGNOFF PASS kobellite_dfu_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu_compact: 30 passed; not applicable: frozen, antenna, levels, record
    identity check: the rebuilt layout equals the released one (5 items)      (standard die, tools/layout_1_4.txt)
    identity check: the rebuilt layout equals the released one (5 items)      (compact die, tools/layout_1_5_compact.txt)
    project checks: passed                                                     (each die)

The time of each part, from ``build/signoff/times.txt``:

::

    synthesis 10 s
    both layouts and their views 715 s
    sign-off kobellite_dfu_1200mhz 2328 s
    sign-off kobellite_dfu 2165 s
    sign-off kobellite_dfu_compact 1782 s
    project checks after the last sign-off run 0 s

The whole run took 7,000 s (1 h 57 min). Both dies' project checks, on their own three cores, ended before the last configuration's sign-off, so they added no time. The two layouts from synthesis to GDS and their views took 12 min side by side. The compact configuration's sign-off was the shortest of the three. At the end, ``make signoff`` printed the last lines of the two project-check logs with ``tail -3`` on two files, which the tail command refuses; the logs were complete and the run's status was not affected. The Makefile now uses ``tail -n 3`` there, a change of the printout only, made after the release commit.

Sign-off's rebuilt check found the committed views of each die equal to the fresh ones, and its record check wrote 18 figures for each configuration to ``runs/signoff.csv``.

.. list-table:: Sign-off run 47, compact die against the standard die at 1.0 GHz
   :header-rows: 1

   * - figure
     - compact die
     - standard die, 1.0 GHz configuration
   * - die area (um2), aspect
     - 25,982, 1.0 (goal 25,400 to 26,300)
     - 31,659, 1.0
   * - power on the sustained window, SS (mW)
     - 29.12 (goal 29.6)
     - 29.62 (goal 31.7)
   * - clock / sequential / combinational (mW)
     - 2.581 / 3.821 / 2.507
     - 2.654 / 3.827 / 2.902
   * - SRAMs, estimate (mW)
     - 20.213
     - 20.239
   * - leakage, SRAMs included (mW)
     - 1.498
     - 1.578
   * - worst setup at SS (ps)
     - +27.3
     - +191.8
   * - worst hold at FF (ps)
     - +10.4
     - +10.3
   * - static drop (VSS)
     - 1.15%, 7.23 mV
     - 0.79%, 4.98 mV
   * - routed signal wire (um), vias
     - 372,165, 472,410
     - 397,663, 474,666
   * - placed cells, cell area (um2)
     - 43,963, 7,882.3
     - 44,269, 7,904.5
   * - DRC in sign-off's draw, LVS, router violations
     - 0 (58 of 289 windows), passed, 0
     - 0 (65 of 324 windows), passed, 0
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - planted faults
     - 11 of 11
     - 15 of 15

The standard die's figures equal run 39's at both grades (record 33), and the compact die's equal those of runs 45 and 46. The mutant draw and its six survivors (1, 5, 12, 21, 91 and 101) are the same in all three configurations, since they share the RTL and the testbench.

The project checks of the compact die (``make DIE=compact project_checks``): insertion 274.5 ps and skew 45.1 ps at SS, 168.8 ps and 28.2 ps at FF, in every mode; 16 chains of 725 and 726 flops with 1,762 lockup latches and 3.80% chain wire (14,167 of 372,645 um); 255 SLVT cells of 43,963 (0.6%); starting utilization 0.650, placed 0.676; the floorplan check with no failure; the scan shift of every chain (790 shifts) and the STIL replay (23,235 compares) on the routed netlist; the four-state and the six BIST TAP simulations of the routed netlist at 1.0 ns. The standard die's checks gave release 1.4's figures (record 33), the drop-in check and the whole 640 x 480 frame on the RTL at 0.833 ns among them.

Power of the compact die by kind
--------------------------------

``make DIE=compact power_breakdown POWER_RUN=build/signoff/kobellite_dfu_compact POWER_CONFIG=signoff/kobellite_dfu_compact.toml`` on the compact configuration's release run (run 48, below), which the sign-off folder of run 47 gave way to and whose figures the record check found equal to run 47's, against ``make power_breakdown POWER_RUN=DIR POWER_CONFIG=signoff/kobellite_dfu.toml`` on a copy of run 39's sign-off folder of the 1.0 GHz configuration (record 33):

.. list-table:: Power by kind, compact die (run 48) against the standard die at 1.0 GHz (run 39), mW
   :header-rows: 1

   * - kind
     - compact die
     - standard die
     - change
   * - clock tree buffers and gates
     - 2.581
     - 2.651
     - -0.070
   * - flop clock pins (estimate)
     - 2.451
     - 2.486
     - -0.035
   * - flop internal and data
     - 1.317
     - 1.273
     - +0.044
   * - lockup latches
     - 0.053
     - 0.068
     - -0.015
   * - combinational
     - 2.234
     - 2.362
     - -0.127
   * - hold-repair buffers
     - 0.036
     - 0.052
     - -0.016
   * - other repair buffers
     - 0.232
     - 0.429
     - -0.197
   * - logic remapped by repair
     - 0.004
     - 0.062
     - -0.058
   * - **logic**
     - **8.909**
     - **9.383**
     - **-0.474**
   * - SRAMs (estimate)
     - 20.213
     - 20.239
     - -0.026
   * - **total**
     - **29.122**
     - **29.622**
     - **-0.500**
   * - leakage of SLVT cells
     - 0.0568
     - 0.1125
     - -0.0557
   * - leakage of LVT cells
     - 0.0662
     - 0.0950
     - -0.0288
   * - leakage of RVT cells
     - 0.0860
     - 0.0816
     - +0.0044

The compact die's logic draws 0.474 mW less. Most of it is in the cells that setup and hold repair added or remapped (0.271 mW) and in the clock tree (0.070 mW): the standard die is built at 833 ps and only run at 1.0 ns, so its repair sized for the faster clock, while the compact die is built at 1.0 ns. The combinational logic draws 0.127 mW less on shorter wires, and leakage by flavour shows fewer SLVT and LVT cells after the threshold stage at the 1.0 ns floors. The flops' data power rises by 0.044 mW, the one kind that grows. The SRAMs draw the same within 0.03 mW, as their figures are set by the configuration.

Release runs
------------

``make handoff`` on the same checkout and build (2 min 44 s for both dies' views, checks and manifests), then ``signoff run signoff/NAME.toml --release -j 12`` on cores 0 to 13 for each configuration, one after another, are runs 48 (compact), 49 (1.2 GHz) and 50 (1.0 GHz). Each passed with nothing pending, the record check comparing each figure with the one that run 47 wrote:

::

    SIGNOFF PASS kobellite_dfu_compact: 31 passed; not applicable: frozen, antenna, levels     (run 48, 24 min)
    SIGNOFF PASS kobellite_dfu_1200mhz: 31 passed; not applicable: frozen, antenna, levels     (run 49, 26 min)
    SIGNOFF PASS kobellite_dfu: 31 passed; not applicable: frozen, antenna, levels             (run 50, 29 min)

Each manifest names the commit with uncommitted changes, since the record check of run 47 had written ``runs/signoff.csv`` in that checkout; those rows were committed after the release commit (9649eb3). The compact die's manifest gives its DEF (``687189b82755``) and GDS as sign-off judged them, the arcs check (298 slacks, worst difference 0.52 ps at SS and 0.34 ps at FF), the four modes' constraints at 1.0 GHz with no message, and the STIL check (16 chains, 11,613 scan cells, 1,762 lockup latches).

DRC coverage of the compact die
-------------------------------

The compact die has 289 windows (17 by 17 of 9.48 um), and the DRC check draws 58 of them. Further draws by seed (``signoff run signoff/kobellite_dfu_compact.toml --only drc --seed N``, each in a folder of its own, on the committed compact layout), counted by ``scripts/drc_coverage.py`` together with sign-off's own draw, gave the table below. Counted with the draw of run 46 or with that of the release run 48, the table is the same, since the draw is the same 58 windows of the same layout:

::

    # run            status  markers  drawn  kept      new  covered
    sign-off           pass        0    58    58       58      20.1%
    seed_1             pass        0    58    58       32      31.1%
    seed_2             pass        0    58    58       28      40.8%
    seed_3             pass        0    58    58       22      48.4%
    seed_4             pass        0    58    58        9      51.6%
    seed_5             pass        0    58    58        7      54.0%
    seed_6             pass        0    58    58        7      56.4%
    seed_7             pass        0    58    58        1      56.7%
    seed_8             pass        0    58    58        1      57.1%
    seed_9             pass        0    58    58        6      59.2%
    seed_10            pass        0    58    58        2      59.9%
    seed_11            pass        0    58    58        1      60.2%
    seed_12            pass        0    58    58        5      61.9%
    # map, north row first: x checked, . not checked
    ..x..x..xxxxx....
    ..x..x..xxxxx..x.
    ..x..x..xxxxx..x.
    .......xxxxxx....
    .xx.xxx.xxxxxx...
    xxxxxxxxxxxxx....
    .xxxxxxxxxxxx....
    .xxxxxxxxxxxxxx..
    .xxxxxxxxxxxxx...
    .xxxxxxxxxxxxx...
    xxxxxxxxxxxxxx.x.
    xxxxxxxxxxxxxx.x.
    x.xxxxxxxxxxx....
    ..xx...xxxxxxx...
    ..x..x..xxxxxx...
    ..x.x...xxxxxx...
    .....xx.xxxxx....
    covered 179 of 289 windows, 110 not checked

Every draw found no marker. Seed 7's draw added one window, which met the stopping rule (a draw that adds at most two). Seeds 8 to 12 had been started beside it and are counted too; seeds 9 and 12 still added six and five windows, so, as on the standard die, coverage had not settled. The draws favour the logic between the macros. The 110 windows never drawn lie mostly over the feature buffers in the north and south rows, in the eight western columns, and over the weight column along the east edge: the easternmost column was never drawn, and the two beside it in five windows. They are the limit of this check on the compact die. The seeds ran on two and three cores each; seed 4's log was overwritten by a second runner that the check refused (another run was using the folder), and its report and clips are the first runner's.
