33 Release 1.4 sign-off
=======================

Sign-off run 39 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 8a657f6 with an empty build and an empty HOME, in one uninterrupted run: the flow from synthesis to GDS with 6 threads, the committed views' fresh copies, the 1.2 GHz configuration's sign-off, then the 1.0 GHz configuration's, and the project's checks beside them on two other cores.

::

    SIGNOFF PASS kobellite_dfu_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record
    identity check: the rebuilt layout equals the released one (5 items)
    project checks: passed

The routed DEF equals the one of record 32 (``tools/layout_1_4.txt``), and sign-off's rebuilt check found the committed views equal to the fresh ones.

.. list-table:: Sign-off run 39 against release 1.3 (run 33)
   :header-rows: 1

   * - figure
     - 1.2 GHz, release 1.4
     - 1.2 GHz, release 1.3
     - 1.0 GHz, release 1.4
     - 1.0 GHz, release 1.3
   * - power on the sustained window, SS (mW)
     - 35.22 (goal 37.7)
     - 39.07
     - 29.62 (goal 31.7)
     - 32.86
   * - clock network (mW)
     - 3.159
     - 3.946
     - 2.654
     - 3.307
   * - sequential cells (mW)
     - 4.576
     - 7.099
     - 3.827
     - 5.931
   * - combinational cells (mW)
     - 3.455
     - 4.000
     - 2.902
     - 3.378
   * - SRAMs, estimate (mW)
     - 24.026
     - 24.029
     - 20.239
     - 20.242
   * - leakage, SRAMs included (mW)
     - 1.578
     - 1.688
     - 1.578
     - 1.688
   * - worst setup at SS (ps)
     - +24.8
     - +24.5
     - +191.8
     - +191.5
   * - worst hold at FF (ps)
     - +10.3
     - +9.3
     - +10.3
     - +9.3
   * - static drop (VSS)
     - 0.94%, 5.94 mV
     - 0.95%
     - 0.79%, 4.98 mV
     - 0.80%
   * - sign-off clock skew, port-register skew (ps)
     - 39.1, 19.1
     - 32.9, 15.8
     - 39.1, 19.1
     - 32.9, 15.8

The logic draws 11.19 mW at 1.2 GHz against 15.05 mW in release 1.3, and 9.38 mW at 1.0 GHz against 12.62 mW. The goals are met by 2.48 mW at 1.2 GHz and 2.08 mW at 1.0 GHz, so the 1.2 GHz goal, which binds (design review, P4), holds with room. Release 1.4 also draws less than release 1.2 (31.71 mW at 1.0 GHz, run 42), by 2.09 mW. The worst setup path at SS in func and bist is still ``m_axis_tready`` to ``u_out_stream.count[0]``, and in capture the MAC column's ``operand_column`` to ``product`` (+26.2 ps). The worst hold is ``scan_en`` to a scan enable pin in shift at FF, +10.3 ps, and +11.7 ps in the other modes.

``make power_breakdown`` on the 1.2 GHz run:

::

    | flop clock pins (estimate) | 2.979 |        (release 1.3: 5.569)
    | clock tree buffers and gates | 3.155 |      (3.946)
    | lockup latches | 0.081 |                    (0.057)
    | combinational | 2.812 |                     (3.208)
    | logic | 11.191 |                            (15.045)
    SLVT 0.1125 mW, LVT 0.0950 mW, RVT 0.0816 mW  (0.2288, 0.0896, 0.0808)

The project's checks on the layout: insertion 278.2 ps and skew 35.7 ps at SS, 174.9 ps and 27.2 ps at FF, in every mode; 16 chains of 725 and 726 flops with 1,711 lockup latches and 3.80% chain wire; 1,274 SLVT cells (2.9%) and 347.4 uW of cell leakage at SS; starting utilization 0.530 with 6,754 um2 of synthesized cells; the drop-in check against release 1.2's abstract and feed points; the scan shift of every chain and the STIL replay (23,235 compares) on the routed netlist; the four-state and BIST TAP simulations of the routed netlist at 0.833 and 1.0 ns; and the whole 640 x 480 frame on the RTL at 0.833 ns (308,403 checks, no error).

The clock gates' enables are timed against each gate's own clock. Read in the open timer on the hand-off's SS parasitics and 1.2 GHz constraints of this layout, the worst enable has +45.2 ps in func, capture and bist, at the output stream's entry gates, and the collars' write data gates have +94.4 ps or more.

Sign-off's mutant check caught 26 of 30 and 18 of 20 at both grades, with release 1.3's six survivors under this draw's numbers (1, 5, 12, 21, 91 and 101), and its faults check saw all 16 and 15 planted faults fail their checks.

Release runs
------------

``make handoff`` on the same checkout and build, then ``signoff run ... --release`` for each configuration, are runs 40 (1.2 GHz) and 41 (1.0 GHz). Both passed with nothing pending, the record check comparing each figure with the one that run 39 wrote:

::

    SIGNOFF PASS kobellite_dfu_1200mhz: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kobellite_dfu: 31 passed; not applicable: frozen, antenna, levels

DRC coverage
------------

The sign-off help on the DRC check says only that a die of over 36 windows of 10 um is checked on 36 of them or a fifth, whichever is more, and that ``--seed`` draws others. It does not say how the windows are chosen or whether a window over a macro can be drawn. Sign-off's own draw and further draws by seed on this layout (``make drc_coverage``) gave:

::

    # run            status  markers  drawn  kept      new  covered
    sign-off           pass        0    65    65       65      20.1%
    seed_1             pass        0    65    65       42      33.0%
    seed_2             pass        0    65    65       20      39.2%
    seed_3             pass        0    65    65       24      46.6%
    seed_4             pass        0    65    65       10      49.7%
    seed_5             pass        0    65    65        9      52.5%
    seed_6             pass        0    65    65        8      54.9%
    seed_7             pass        0    65    65        2      55.6%
    seed_8             pass        0    65    65        6      57.4%
    seed_9             pass        0    65    65        4      58.6%
    seed_11            pass        0    65    65        3      59.6%
    seed_12            pass        0    65    65        6      61.4%
    seed_13            pass        0    65    65        3      62.3%
    # map, north row first: x checked, . not checked
    ...x.x.xx..x......
    ..x.x..xx....xxx..
    .xx..x.xxxxxxx.x.x
    ....x...xxxxxx.x..
    ...xx.xxxxxxxxx...
    .xxxxxxxxxxxxxx..x
    .xxxxxxxxxxxxxx...
    .xxxxxxxxxxxxx.x..
    .xxxxxxxxxxxxxx...
    .xxxxxxxxxxxxx....
    .xxxxxxxxxxxxxx...
    .xxxxxx.xxxxxxxxx.
    .xxxxxxxxxxxxxxx..
    x.xxx.xxxxxxxxx...
    x.xx...x.xxxxxx.x.
    ..x....x.xxxxxx...
    ..x.x....xxxxxx...
    ....xxx..x....x...
    covered 202 of 324 windows, 122 not checked

Every draw found no marker. Seed 7's draw added two windows, which met the stopping rule, and the draws run beside it (seeds 8, 9, 11, 12 and 13) still added three to six each, so coverage had not settled. Seeds 10 and 14 were stopped unfinished and are not counted. The draws favour the logic in the middle of the die. They did reach windows over and beside the macros, the easternmost column among them (two windows, in its third and sixth rows from the north) and the westernmost (two windows in its south half), so windows over macros can be drawn, but rarely. The 122 windows never drawn lie mostly in the two macro columns at each side and along the north and south edges, and they are the limit of this check. A window at the die's edge holds cells over part of its width only, and ``scripts/drc_coverage.py`` places such a clip by its dense layers that stay inside one pitch (seed 4 drew the first).

