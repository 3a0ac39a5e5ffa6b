32 Clock gating and threshold recovery on a new layout
======================================================

The levers of record 30 were taken in its order. The RTL puts 2,322 flops of low load duty behind 85 new clock gates (Kobellite-DFU plan, Power recovery), and the locked testbench passes at 1.0 and 0.833 ns on it. The layout was built from synthesis with release 1.3's scripts and settings, first without and then with the threshold-voltage stage of record 31. Each was judged by sign-off's slack, clocks and power checks (``signoff run ... --only``) before the release run.

Synthesis gave 35,616 cells, 11,667 of them registers, in 14,929.0 um2 with the macros, against 36,444 cells and 15,007.9 um2 for release 1.3's sources with the same tool: the enable multiplexers of the gated groups went, and the 85 gates came in. Its estimate put the clock 142 ps out of reach, against 172 ps for release 1.3, on the same output path.

Clock gating alone (run 37)
---------------------------

.. list-table:: Sign-off, clock gating without the threshold stage (run 37), against release 1.3 (run 33)
   :header-rows: 1

   * - figure
     - release 1.3
     - run 37
   * - power at 1.2 GHz (mW)
     - 39.07
     - 35.77
   * - power at 1.0 GHz (mW)
     - 32.86
     - 30.10
   * - setup at SS, 1.2 GHz (ps)
     - +24.5
     - +31.2
   * - hold at FF (ps)
     - +9.3
     - +9.5
   * - clock skew, sign-off (ps)
     - 32.9
     - 40.0

``make power_breakdown`` on the 1.2 GHz run puts the cut where record 30 expected it. The flop clock pins fell from 5.57 to 3.03 mW and the clock tree from 3.95 to 3.35 mW, since the gated leaves no longer toggle. The new gates' own clock pins and the added lockup latches are inside these figures: 1,707 lockup latches against 1,478 drew 0.067 mW against 0.057, and the 245 clock gates 0.354 mW against 0.215 mW for 160, while the tree's buffers fell from 3.73 to 2.99 mW. The saving at 1.2 GHz, 3.30 mW, is more than the 2.44 mW that record 30 expected from the flop clock pins less the gates, because the leaf wires and buffers behind the gates stopped toggling too. Both goals were met here, by 1.93 and 1.60 mW.

Threshold recovery on the gated layout (run 38)
-----------------------------------------------

The stage ran on the gated layout's routed database at 6 threads. Its own timing before and after, at 833 ps:

::

    before: bist     setup SS    24.89 ps, hold FF   9.77 ps
    before: all  leakage at SS   514.75 uW
    SL to L: 2156 swapped one at a time, 767 taken back for setup and 32 for hold, 0 without room, 74 s
    L to R: 2378 swapped one at a time, 3299 taken back for setup and 4 for hold, 570 without room, 199 s
    after: func     setup SS    22.02 ps, hold FF  11.36 ps
    after: all  leakage at SS   353.76 uW

Sign-off at 1.2 GHz then gave 35.37 mW (0.41 mW less than run 37, of which 0.11 mW is leakage and the rest the lower internal power of the slower cells), setup +26.3 ps at SS and hold +10.8 ps at FF, with the clock tree unchanged (skew 40.0 ps, port skew 20.5 ps). Slack, clocks and power passed.

A fault that sign-off's mutant check found
------------------------------------------

Sign-off's mutant check on the gated RTL caught 25 of 30 mutants, under its bar of 85%, and tried no survivor for equivalence: "the design has a cell that cannot be modelled, $mem_v2". The weight staging words, the assembly bytes and the output beat fields were arrays written by per-entry gates, so each array was read as a memory with one write clock per entry, which the prover cannot model. Each entry is now a register of its own, read through a wire array (commit eb5f038). The function is unchanged: the port comparison with release 1.3 passed, and on that RTL the mutant check passed both items. The mutant draw follows the RTL, so its survivors are listed again in record 33.

The release candidate
---------------------

The layout was built again from synthesis on that RTL, with the threshold stage. A second build from the same commit gave the same routed DEF (``6b04800a2d2e``), which ``tools/layout_1_4.txt`` records.

::

    routed: setup 27.7 ps, hold 10.7 ps, 0 slew and load violations
    after: func     setup SS    22.01 ps, hold FF  11.08 ps
    after: all  leakage at SS   347.39 uW
    chain lengths: 725 to 726 flops, spread 0.14% of the longest (limit 1%)
    lockup latches: 1711, at every change of clock branch, between 1727 runs of one branch
    scan chain wire: 15149 um of 398148 um of routed signal wire, 3.80% (limit 4%)
    SLVT cells: 1274 of 44269, 2.9% (limit 35%)

The 85 gates split clock branches, so the chains change branch 233 times more than in release 1.3, each with its lockup latch, and chain wire rose from 3.71% to 3.80% of routed signal wire. The sign-off figures of this layout are in record 33.

Not done: sizing down (lever 3), since the threshold stage's floors left no failing check for a repair to work on and the hold buffers draw 0.05 mW, and data gating (lever 4).
