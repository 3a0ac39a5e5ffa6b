24: full sign-off of the 1.1 base and the ECO 1 layout
=====================================================

``make signoff SIGNOFF_ARGS=--record CPUS=0-11 THREADS=6 SIGNOFF_JOBS=10 CHECK_CPUS=12-14`` on a clean checkout of 4c92f63 with an empty build. The flow rebuilt the base to GDS in about eight minutes, and its routed DEF and netlist came out with the digests of release 1.1 (``5cebcc82e198``, ``f1886f1804db``), so the base check passed and the ECO stages ran on it.

The base configuration gave ``SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record``, with every figure equal to record 21 (setup +40.1 ps, hold +10.4 ps, clock skew 24.2 ps, 0.79% drop, 31.7 mW), and the project's checks passed beside it.

The ECO configuration passed 30 checks and failed one::

   PASS  frozen       13 of 13 items passed, 209 s
   PASS  slack        96 of 96 items passed, 634 s
   PASS  mutants      2 of 2 items passed, 1836 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR faults       3 of 4 items passed, 128 s
           error moved_base_cell: the command fails without the fault: make[2]: *** [tools/tools.mk:37: base_check] Error 1
   SIGNOFF FAIL kobellite_dfu_eco1 (not signed off): 30 passed; failed: faults

The fault's command, ``make ... base_check``, failed on the clean copy too: it compared the ECO's layout with the base's digests. The ECO's sign-off is started by a make that is given the ECO's build folder on its command line, and make hands such variables to every make below it through ``MAKEFLAGS``, so the fault's own make also took ``BUILD=build/eco1/kobellite_dfu``. The sign-off command is now run without the calling make's flags, and the fault names the base's folder. Every other check passed, with the project's checks of the ECO layout beside them (clock at SS and FF in every mode, scan check, floorplan check on the base's placed design, scan shift, STIL replay with 23,283 compares, four-state, six BIST TAP runs and the whole frame on the patched RTL).

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 24)
     - ECO 1 (run 24)
   * - setup, worst
     - +40.1 ps
     - +40.0 ps
   * - hold, worst
     - +10.4 ps
     - +10.4 ps
   * - clock skew
     - 24.2 ps
     - 24.0 ps
   * - power on the sustained window
     - 31.71 mW
     - 31.71 mW
   * - static drop
     - 0.79%
     - 0.79%
   * - routed wire
     - 382,221 um
     - 382,760 um
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 63
   * - mutants, all and control
     - 86.7%, 90%
     - 86.7%, 90%
   * - DRC windows drawn, markers
     - 65, 0
     - 65, 0

The ECO's figures went to ``runs/signoff.csv``, and its sign-off ran again by itself (record 25).
