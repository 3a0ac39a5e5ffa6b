Runs
====

Figures up to run 04 are at SS in the functional mode, with ideal clocks and wires estimated from placement, and hold is the worst hold slack before the clock tree. From run 05 on they are the worst over all four modes at SS and FF on extracted wires, from sign-off where it ran. DRC is counted only once the design is routed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis
     - synthesis
     - -94 (estimate)
     -
     -
     -
     -
     - 14,914
   * - 02 test clock mux
     - detailed placement
     - -3,248
     - -147,726
     - -7.4
     - 0.099
     - not routed
     - 16,724
   * - 02 clock stopped at the mux
     - detailed placement
     - -154
     - -6,820
     - -3.5
     - 0.099
     - not routed
     - 16,702
   * - 03 setup repair after placement
     - detailed placement
     - +29
     - 0
     - -3.5
     - 0.099
     - not routed
     - 16,709
   * - 03 no fanout limit in the repair
     - detailed placement
     - +40
     - 0
     - -3.5
     - 0.099
     - not routed
     - 16,729
   * - 04 scan chain order by 2-opt
     - detailed placement
     - +65
     - 0
     - -2.4
     - 0.099
     - not routed
     - 16,715
   * - 05 clock tree and routing
     - routed and extracted
     - +25.2
     - 0
     - +10.4
     - 0
     - 0 router
     - 17,144
   * - 06 first full sign-off
     - sign-off
     - +45.3
     - 0
     - +7.6
     - 0
     - 0
     - 17,100
   * - 06 port buffers
     - sign-off, timing and layout
     - +34.7
     - 0
     - +10.0
     - 0
     - 0 router
     - 17,144
   * - 08 ECO round, 25 ps hold uncertainty on a copy
     - routed, ECO
     - +25.2
     - 0
     - +1.6
     - 0
     - 0 router
     - not measured
   * - 09 second full sign-off
     - sign-off
     - +34.7
     - 0
     - +10.0
     - 0
     - 0
     - 17,144
   * - 10 function checks, coverage
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - 11 full sign-off of the frozen RTL
     - sign-off
     - +36.7
     - 0
     - +10.0
     - 0
     - 0
     - not kept
   * - 12 mutants measured, full sign-off
     - sign-off
     - +36.7
     - 0
     - +10.0
     - 0
     - 0
     - 17,141
   * - 13 full sign-off, passed
     - sign-off
     - +36.7
     - 0
     - +10.0
     - 0
     - 0
     - 17,141
   * - 14 timing margin by path class
     - analysis of the final layout (runs 16 and 17)
     - +33.9
     - 0
     - +9.9
     -
     -
     -
   * - 15 power and drop on the sustained window, bump columns
     - power and drop of run 13's layout
     -
     -
     -
     -
     -
     -
   * - 16 full sign-off from an empty build, two-pass BIST
     - sign-off
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 17,342
   * - 17 release 1.0, sign-off with --release, passed
     - sign-off
     - +33.9
     - 0
     - +9.9
     - 0
     - 0
     - 17,342
   * - 18 pin plan from the floorplan, sign-off's slack checks
     - GDS
     - +42.5
     - 0
     - +10.6
     - 0
     - 0 in the router, DRC not run
     - 17,324
   * - 19 chains by clock branch and spare cells, sign-off's slack checks
     - GDS
     - +29.9
     - 0
     - +9.1
     - 0
     - 0 in the router, DRC not run
     - 17,218
   * - 20 first 1.1 layout, full sign-off, stopped on a port without a buffer
     - sign-off
     - +40.1
     - 0
     - +10.4
     - 0
     - 0 in the router, DRC not reached
     - 17,259
   * - 21 full sign-off of the release 1.1 layout, passed
     - sign-off
     - +40.1
     - 0
     - +10.4
     - 0
     - 0
     - 17,259
   * - 22 release 1.1, sign-off with --release, passed
     - sign-off
     - +40.1
     - 0
     - +10.4
     - 0
     - 0
     - 17,259
   * - 23 ECO 1 on the 1.1 database, checks of the layout (eco1_logic)
     - sign-off, without the bench
     - +40.0
     - 0
     - +10.4
     - 0
     - 0 in the router, DRC not run
     - 17,259
   * - 24 full sign-off of the base and the ECO 1 layout; the base passed, the ECO failed one planted fault's harness
     - sign-off
     - +40.1 (base), +40.0 (ECO)
     - 0
     - +10.4
     - 0
     - 0
     - 17,259
   * - 25 sign-off of the ECO 1 layout alone, passed
     - sign-off
     - +40.0
     - 0
     - +10.4
     - 0
     - 0
     - 17,259
   * - 26 release 1.2, ECO 1 sign-off with --release
     - sign-off
     - +40.0
     - 0
     - +10.4
     - 0
     - 0
     - 17,259
   * - 27 trial placement of the 1.2 GHz grade, SLVT allowed, 833 ps
     - detailed placement
     - +23.2
     - 0
     - +30.0 (ideal clocks)
     - not routed
     - not routed
     - placed, 0.533 at the floorplan
   * - 28 first routed layout of the grade, sign-off's timing checks at 1.2 GHz
     - sign-off, timing groups only
     - +5.1
     - 0
     - +10.7
     - log not kept
     - 0 in the router
     - 17,170 after the tree
   * - 29 the output buffer's count selected by m_axis_tready
     - routed, the flow's timing
     - +25.0 (flow)
     - 0
     - +8.9 (flow)
     - 3 tracks after global routing
     - 0 in the router
     - 17,298
   * - 30 spare flops on their nearest flop's leaf in the tree stage
     - sign-off, timing groups only; scan check failed on 5 spares
     - +23.0
     - 0
     - +9.3
     - log not kept
     - 0 in the router
     - 17,332
   * - 31 spare flops again in the routed repair stage
     - routed, project checks
     - +19.8 (flow)
     - 0
     - +8.7 (flow)
     - 4 tracks after global routing
     - 0 in the router
     - 17,332
   * - 32 full sign-off of the 1.3 layout at both grades, at fdc3898, passed
     - sign-off
     - +24.5 (1.2 GHz), +191.5 (1.0 GHz)
     - 0
     - +9.3
     - 4 tracks after global routing
     - 0
     - 17,332
   * - 33 full sign-off at the release commit cb8acdb, passed
     - sign-off
     - +24.5 (1.2 GHz), +191.5 (1.0 GHz)
     - 0
     - +9.3
     - 4 tracks after global routing
     - 0
     - 17,332
   * - 34 release 1.3, 1.2 GHz configuration with --release, passed
     - sign-off
     - +24.5
     - 0
     - +9.3
     - 4 tracks after global routing
     - 0
     - 17,332
   * - 35 release 1.3, 1.0 GHz configuration with --release, passed
     - sign-off
     - +191.5
     - 0
     - +9.3
     - 4 tracks after global routing
     - 0
     - 17,332
   * - 36 threshold-voltage recovery on release 1.3's routed layout (record 31), timing and power groups of sign-off only
     - sign-off
     - +22.3 (1.2 GHz)
     - 0
     - +9.3
     - 4 tracks after global routing
     - not run
     - 17,332
   * - 37 clock gating without the threshold stage, slack, clocks and power of sign-off at both grades (record 32)
     - sign-off, partial
     - +31.2 (1.2 GHz), +198.2 (1.0 GHz)
     - 0
     - +9.5
     - 0
     - not run
     - 17,269
   * - 38 clock gating with the threshold stage, slack, clocks and power of sign-off at 1.2 GHz (record 32)
     - sign-off, partial
     - +26.3
     - 0
     - +10.8
     - 0
     - not run
     - 17,269
   * - 39 full sign-off of release 1.4 at the release commit 8a657f6, passed (record 33)
     - sign-off
     - +24.8 (1.2 GHz), +191.8 (1.0 GHz)
     - 0
     - +10.3
     - 0
     - 0
     - 17,247
   * - 40 release 1.4, 1.2 GHz configuration with --release (record 33)
     - sign-off
     - +24.8
     - 0
     - +10.3
     - 0
     - 0
     - 17,247
   * - 41 release 1.4, 1.0 GHz configuration with --release (record 33)
     - sign-off
     - +191.8
     - 0
     - +10.3
     - 0
     - 0
     - 17,247
   * - 42 release 1.2's layout at 5bf091a, power of sign-off only, for comparison (record 30)
     - sign-off, partial
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 43 compact die, first layout, 20 checks (record 34)
     - sign-off, partial
     - +27.9 (1.0 GHz)
     - 0
     - +9.9
     - 0
     - not run
     - 25,982
   * - 44 compact die, first layout, crossings, LVS and rebuilt views; stopped (record 34)
     - sign-off, partial
     - not run
     - not run
     - not run
     - 0
     - not run
     - 25,982
   * - 45 compact die, second layout, 8 checks (record 34)
     - sign-off, partial
     - +27.3 (1.0 GHz)
     - 0
     - +10.4
     - 0
     - not run
     - 25,982
   * - 46 full sign-off of release 1.5 at 843a773: both standard configurations passed, the compact one failed on a planted fault's expected message (record 35)
     - sign-off
     - +24.8 (1.2 GHz), +191.8 (1.0 GHz), +27.3 (compact)
     - 0
     - +10.3, +10.4 (compact)
     - 0
     - 0
     - 17,247; 25,982 (compact)
   * - 47 full sign-off of release 1.5 at the release commit c9d4b53, passed (record 35)
     - sign-off
     - +24.8 (1.2 GHz), +191.8 (1.0 GHz), +27.3 (compact)
     - 0
     - +10.3, +10.4 (compact)
     - 0
     - 0
     - 17,247; 25,982 (compact)
   * - 48 release 1.5, compact configuration with --release (record 35)
     - sign-off
     - +27.3
     - 0
     - +10.4
     - 0
     - 0
     - 25,982
   * - 49 release 1.5, 1.2 GHz configuration with --release (record 35)
     - sign-off
     - +24.8
     - 0
     - +10.3
     - 0
     - 0
     - 17,247
   * - 50 release 1.5, 1.0 GHz configuration with --release (record 35)
     - sign-off
     - +191.8
     - 0
     - +10.3
     - 0
     - 0
     - 17,247
   * - 51 specification's extended testbench on release 1.5's RTL: load_window and reset_core fail (record 36)
     - testbench
     -
     -
     -
     -
     -
     -
   * - 52 repaired RTL, function check with mutants: bench and coverage pass, 25 of 30 mutants over all modules (record 36)
     - testbench
     -
     -
     -
     -
     -
     -
   * - 53 first compact layout of release 1.6, bumps at 50 um, sign-off's drop and slack checks (record 36)
     - sign-off (ir, slack)
     - +25.0
     - 0
     - +11.5
     - 0
     - 0
     - 17,241
   * - 54 first standard layout of release 1.6 at 1.2 GHz, sign-off's drop and slack checks: setup short of the +20 ps floor (record 36)
     - sign-off (ir, slack)
     - +15.1
     - 0
     - +10.8
     - 0
     - 0
     - 17,305
   * - 55 function check with the frame case's saturating returns: 26 of 30 and 18 of 20 mutants (record 36)
     - testbench
     -
     -
     -
     -
     -
     -
   * - 56 full sign-off at 1faefbf: both standard configurations passed, the compact die's chain wire 4.03% in its project checks, stopped before the compact configuration (record 36)
     - sign-off
     - +20.4 (1.2 GHz), +187.4 (1.0 GHz)
     - 0
     - +10.3
     - 0
     - 0
     - 17,303
   * - 57 compact configuration at c777a0b, 6.48 um scan gate tiles: stopped on the rebuilt check, the committed timing models were the old layout's (record 36)
     - sign-off (stopped)
     -
     -
     -
     -
     -
     - 17,332
   * - 58 compact configuration at fc81be7: every check passed but faults, whose grown-netlist fault expected release 1.5's area in its message (record 36)
     - sign-off
     - +27.9
     - 0
     - +11.1
     - 0
     - 0
     - 17,332
   * - 59 compact configuration at d40ed6e, faults check alone: 11 of 11 (record 36)
     - sign-off (faults)
     -
     -
     -
     -
     -
     -
   * - 60 compact configuration at d40ed6e, the release's compact sign-off: passed, project checks passed (record 36)
     - sign-off
     - +27.9
     - 0
     - +11.1
     - 0
     - 0
     - 17,332
   * - 61 the extended testbench on release 1.6's RTL: reset_core fails at both grades on a refused WEIGHT_DATA write that changed its word (record 37)
     - testbench
     -
     -
     -
     -
     -
     -
   * - 62 repaired RTL: bench at both grades, coverage, 26 of 30 and 18 of 20 mutants (record 37)
     - testbench
     -
     -
     -
     -
     -
     -
   * - 63 trial layouts of release 1.7, sign-off's slack check at 1.2 GHz on the standard die; the compact die first laid out from the old netlist (record 37)
     - sign-off (slack)
     - +26.6
     - 0
     - +11.2
     - 0
     -
     - 17,291
   * - 64 full sign-off at f731220: all three configurations passed, both dies' project checks passed (record 37)
     - sign-off
     - +26.6 (1.2 GHz), +193.6 (1.0 GHz), +27.1 (compact)
     - 0
     - +11.2 (standard), +11.9 (compact)
     - 0
     - 0
     - 17,291 (standard), 17,369 (compact)
