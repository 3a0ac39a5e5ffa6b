25: sign-off of the ECO 1 layout and release 1.2
================================================

After the fault harness fix of record 24, ``make signoff_eco1 SIGNOFF_ARGS=--record CPUS=0-11 THREADS=6 SIGNOFF_JOBS=10 CHECK_CPUS=12-14`` ran in the same checkout, pulled to c65eb8e, on the build of run 24 (sign-off run 25). The ECO stages were up to date, since nothing that they read had changed, so the layout is that of run 24 (DEF ``79b3e8d6de20``)::

   PASS  frozen       13 of 13 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS kobellite_dfu_eco1: 31 passed; not applicable: antenna, levels, record

Its figures equal those that run 24 wrote to ``runs/signoff.csv``, and the project's checks of the ECO layout passed beside it. Then ``make handoff`` wrote the ECO layout's views to ``build/eco1/handoff/`` with a manifest that names run 25, and ``signoff run signoff/kobellite_dfu_eco1.toml --release -j 9`` ran on 5bf091a (sign-off run 26)::

   PASS  frozen       13 of 13 items passed
   PASS  faults       4 of 4 items passed, 133 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kobellite_dfu_eco1: 32 passed; not applicable: antenna, levels

Nothing was open: signoff/pending and tb/pending do not exist. The record check found the run's figures within 2% of run 25's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 21)
     - release 1.2 (run 25)
   * - setup, worst
     - +40.1 ps
     - +40.0 ps
   * - hold, worst
     - +10.4 ps
     - +10.4 ps
   * - sign-off clock skew
     - 24.2 ps
     - 24.0 ps
   * - project clock check, SS: insertion, skew
     - 271.0 ps, 29.8 ps
     - 276.6 ps, 31.6 ps
   * - project clock check, FF: insertion, skew
     - 164.6 ps, 23.2 ps
     - 173.1 ps, 27.0 ps
   * - power, sustained window
     - 31.71 mW
     - 31.71 mW
   * - static drop
     - 0.79% (4.98 mV)
     - 0.79% (4.98 mV)
   * - routed wire
     - 382,221 um
     - 382,760 um
   * - spares used, left
     - 0, 654
     - 30, 624
   * - scan chains
     - 725 and 726 flops
     - 725 to 727 flops, spread 0.28%

``scripts/spares_used.py`` counts the spares: 30 of 654 from 10 of the 109 groups, namely 2 ``SDFHx1``, 10 ``NAND2x1``, 7 ``NOR2x1``, 6 ``AOI22x1`` and 5 ``INVx1``. 624 remain, among them 107 flops.

The project's clock check reads 5 to 9 ps more insertion and up to 3.8 ps more skew on the ECO layout than on 1.1, although sign-off's frozen check finds the clock tree's cells, places and sinks unchanged and the clock wires are the base's. The check reads the parasitics that the ECO's final stage extracts from the spliced DEF, where the base's final stage extracts them from its own database, and the cause of the difference was not established. Sign-off's own extraction gives 24.0 ps of skew against 24.2 ps. Both figures are far inside the 350 ps and 80 ps limits.

DRC
---

Sign-off's own DRC draw on the ECO layout (run 25) checked the same 65 windows as on 1.1, with no marker. Two further draws on the ECO layout, ``make eco1_drc_coverage DRC_SEEDS="4 5"`` (about 30 minutes each on three cores), and the earlier draws on the 1.1 layout and on the layout of run 20, counted only in the windows where their DEF equals the ECO's, give 144 of the die's 324 windows (44%). The ECO changed 40 windows against 1.1, and the 1.1 port buffer repair 133 against run 20, so those draws are left out there. ``scripts/drc_coverage.py`` printed::

   # windows of the 177.93 x 177.93 um die (18 x 18) that the deck ran on, by run
   # run            status  markers  drawn  kept      new  covered
   run25_eco1         pass        0    65    65       65      20.1%
   seed_4_eco1        pass        0    65    65       38      31.8%
   seed_5_eco1        pass        0    65    65       27      40.1%
   run24_base         pass        0    65    52        0      40.1%
   seed_1_run20       pass        0    65    23        7      42.3%
   seed_2_run20       pass        0    65    26        4      43.5%
   seed_3_run20       pass        0    65    24        3      44.4%
   # map, north row first: x checked, . not checked
   ..................
   ..x.x..x..x.x.....
   ..x......xxxxx....
   ....x...x.xxx..x..
   .......xxxxxxxx...
   ..xxxxxxxxxxxxx...
   ..xxxx.xxxxxxx....
   ....xxxxx.xxxx.x..
   .x..xx.xx.x..x....
   .xxxxxxxxxxxxxx...
   .xxxxxx...xxxx....
   .xxxxx...xx.xxxx..
   .x.xxx...x.xxxxx..
   x.x.....xxxxxx....
   ..x....x.xxxxx..x.
   .......x.xxxxxx...
   .........xxxxxx...
   ....xxx..x........
   covered 144 of 324 windows, 180 not checked

This is not full coverage, and it had not stopped rising: seeds 4 and 5 added 38 and 27 windows. No draw of the seven reached the northern row or the two easternmost columns. Whether the command's sampler can draw them was not established.
