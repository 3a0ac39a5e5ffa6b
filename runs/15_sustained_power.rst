15 Power and drop on the sustained window, and the bump columns
===============================================================

Sign-off judged power and static drop of runs 12 and 13 over the whole ``workload`` run: power-up, about 1,190 register accesses, then a 250 x 2 frame in which 651 of every 907 slots were flush slots. The testbench's ``workload`` run now streams one 118 x 12 stripe and prints the sustained window, 757 slots with every level busy and clear of the padding rows, no flush slot and no register access, as ``sustained_from_ns`` and ``sustained_to_ns`` (188,804 ns to 279,644 ns of a 358,418 ns run). The limits judge power and drop only inside that window.

Both runs below are ``signoff run --only power,ir`` on the routed layout of run 13, with the new ``workload`` run, at SS. They differ only in the bumps that feed the grid.

Drop map
--------

With the bump pattern of run 13, two 50 um lattices 25 um apart with three columns each (VDD at x = 26.5, 76.5 and 126.5 um, VSS at 51.5, 101.5 and 151.5 um), the worst VDD drop was 11.08 mV at the supply pins of weight bank 0 (x = 159 um). The three weight banks on the east edge draw 3 mW each, and their current crossed 16 to 50 um of M7 to M9 mesh to the last VDD column. The worst VSS drop, 5.15 mV, lay at feature macro 3 on the west edge, 41 um from the first VSS column. In the cell rows, away from the macros, no 20 um tile dropped more than 5 mV on VDD. The grid itself (M5 and M6 straps over the macros at 2.16 and 4.32 um pitch, the M7 to M9 mesh at about 10 um) carried the current without a local hot spot, so the bump placement, not the straps, set the worst drop.

Fix
---

The bumps now stand in seven columns 25 um apart across the die, from x = 13.97 to 163.97 um, in four rows 50 um apart. VDD takes the four even columns, both outer ones included, and VSS the three odd ones, so each net keeps a 50 um pitch, with power alone on M8 and M9. ``flow/bumps.tcl`` writes the feed points (``flow/power_sources.toml``), and the abstract draws its M9 supply pins under the same pads.

.. list-table::
   :header-rows: 1

   * - bumps
     - power (mW)
     - SRAMs (mW)
     - VDD drop
     - VSS drop
     - worst place
   * - run 13's lattices, 12 + 12 bumps
     - 31.9
     - 20.2
     - 11.08 mV, 1.76%
     - 5.15 mV, 0.82%
     - VDD at weight bank 0
   * - seven columns, 16 + 12 bumps
     - 31.9
     - 20.2
     - 3.40 mV, 0.54%
     - 5.00 mV, 0.79%
     - VSS at weight bank 0

Power over the window is 31.9 mW: 20.2 mW in the SRAMs, 10.8 mW internal, 4.2 mW switching and 1.5 mW leakage, 3.3 mW of it in the clock tree. It is 10% above the 28.9 mW that the whole old run averaged, because the levels keep computing in flush slots, which finish the last rows of a stripe, and the clock tree and registers draw power in every slot. Both drops are under the specification's 2.4% at this power (3% at 1.25 times), so the change buys margin, not compliance. The SRAM share rests on the stated figures of the specification, so power and drop are estimates for that part.

The layout of the final sign-off run carries the new pattern from its power stage on, and its figures are in record 16.
