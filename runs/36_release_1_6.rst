36 Release 1.6: frame starts at a load request, weight writes across rst_n, bumps at 50 um
==========================================================================================

Release 1.6 repairs two faults of the RTL and one of the bump map, and lays out both dies again. The testbench, which the specification's lock holds, was extended with the two RTL cases.

Run 51: the extended testbench on release 1.5's RTL
----------------------------------------------------

``signoff run signoff/kobellite_dfu.toml --only lock,design,bench`` on release 1.5's RTL with the extended testbench failed the two runs that the pending list named, as the cases predicted:

::

    fail run/test=reset_core: BENCH FAIL, after: ERROR at 399491.870 ns: output beat 0 of frame 0: expected data 015c0000 last 0 user 11, got data 0017bd7b last 0 user 11
    fail run/test=load_window: BENCH FAIL, after: ERROR at 534527.870 ns: 1 beats of the waiting frame were taken at the frame's end or in the window

Load window. The sequencer opened the input outside a frame whenever the window was closed, so in the cycle between the end of a frame and the registered rise of ``window_open`` a waiting frame start was taken and, with load_request set, discarded. A frame start taken at the edge at which a CONTROL write set load_request was kept by the unpacker and then dropped, because the sequencer checked the start condition again a cycle later. The repair closes the input outside a frame while load_request or the window is set, lets a frame start that the unpacker holds begin its frame in every case (the unpacker keeps a start only while enabled), and keeps the window shut for a frame that begins in the cycle in which the request is first seen.

Weight write across ``rst_n``. The register port raises its acknowledge level at the access edge, and ``dfu_regs`` raises the weight write pulse at the same edge. A core reset in the next cycle cleared the memory collar's chip enable register before it took the pulse, so the macro was never written although the host had its answer. The collar's chip enable now has no reset term for a write: the reset clears it for a read, and a write in flight reaches the macro, whose clock gate the reset holds open. BIAS and SCALE load their tables from their pulses on registers without a reset and were not affected.

Run 52: the repaired RTL and the mutant check
---------------------------------------------

On the repaired RTL (commit c07a904) every bench run passed and the two pending rows had to go. The function check with mutants (``--only lock,design,bench,coverage,mutants``) passed coverage (100% of lines and branches) and the control draw (18 of 20), and failed the draw over all modules with 25 of 30. The RTL change had changed the draw, and one new mutant survived:

::

    survivor 19 (all): rtl/dfu_unpack.v:72: bit 1 of a constant inverted in 'beat_data[31] ? 7'd127 : beat_data[30:24]', in the logic of u_unpack.photon_lane

No pixel inside any case's frame had a photon count of 128 or more. Every input beat with bit 31 set was a padding beat, which the block ignores, so no run saw the saturated photon lane. The generator now doubles the photon counts of the frame case's eight brightest returns (196 to 236), and the frame case is calibrated on that frame. The model changes 455 of the frame run's 7,040 output beats when the saturated lane reads 125, and the bench on a copy of the RTL with the mutant fails the frame run at output beat 4056 (``008d93c5`` expected, ``008d92c1`` read). The other cases are written unchanged. The same check on the new cases caught 26 of 30 over all modules and 18 of 20 in control logic; the survivors are mutants 1, 5, 12 and 21 over all modules and 91 and 103 in control logic, of which 5, 12, 21 and 103 are the ones that ``make mutant_proofs`` proves equivalent (its numbers 3, 11, 21 and 102 are release 1.3's draw). ``make mutant_proofs`` and ``make status_proofs`` passed on the repaired RTL.

Runs 53 and 54: the first layouts, with the bumps at 50 um
----------------------------------------------------------

The bump stage placed its columns 25 um apart and alternated the nets by column, so each net stood on a 50 um lattice while neighbouring bumps stood 25 um apart. The bumps now stand on a square array of 50 um, centred on the die, with the nets alternating along rows and columns: 4 by 4 bumps, 8 a net, on the standard die, and 3 by 3, 5 VDD and 4 VSS, on the compact die. With the old M9 mesh (straps 5 um apart, alternating) a pad on the new array covered two straps of one net and one of the other, 48 feed points on VDD and 24 on VSS on the standard die. The M9 straps now stand in VSS and VDD pairs 3 um apart (spacing 1.4 um), offset so that every pad covers two straps of each net, 3.5 and 6.5 um from its centre: 48 and 48 feed points on the standard die, 30 and 24 on the compact die.

Both dies were laid out from synthesis with the repaired RTL and the new bumps (6 threads each), and sign-off's drop and slack checks ran on each (``--only ir,slack``), run 53 on the compact configuration and run 54 on the 1.2 GHz one:

.. list-table:: First layouts of release 1.6 (SS for setup, FF for hold)
   :header-rows: 1

   * - figure
     - compact die, run 53
     - standard die at 1.2 GHz, run 54
   * - drop, VDD
     - 1.35% (8.52 mV, weight bank 1)
     - 1.55% (9.75 mV, weight bank 0)
   * - drop, VSS
     - 1.84% (11.6 mV, weight bank 0)
     - 1.04% (6.58 mV, weight bank 1)
   * - worst setup
     - +25.0 ps
     - +15.1 ps
   * - worst hold
     - +11.5 ps
     - +10.8 ps

Both drops met 2.4% at the first attempt. The standard die's setup at 1.2 GHz fell 4.9 ps short of the release floor of +20 ps, on ``s_axis_tvalid`` to ``u_unpack.beat_data`` in func and capture at SS. The flow's own timing put the worst paths on the MAC columns, from ``operand_column`` to ``product``, at +18.3 ps on the global routes and +17.8 ps routed. The repair on the global routes aimed only at +10 ps, and release 1.4's layout had met the floor by the placement it happened to get. The repair on the global routes now aims at +26 ps on the standard die (``route_setup_margin``). A trial at 4 threads gave +30.8 ps routed, and the build at 6 threads, whose routed DEF ``tools/layout_1_6.txt`` records, gave +30.8 ps routed and +22.0 ps after the threshold stage, which keeps +22 ps. The compact die keeps the 10 ps margin, and its layout, rebuilt from global routing with the new settings, gave the same DEF.

Run 56: the whole run at 1faefbf
--------------------------------

Run 56 was ``make signoff SIGNOFF_ARGS=--record CPUS=0-9 SIGNOFF_JOBS=8 CHECK_CPUS=10-12`` on a clean checkout of commit 1faefbf with an empty build and an empty HOME. Both layouts rebuilt to their committed identities, and both configurations of the standard die passed:

::

    SIGNOFF PASS kobellite_dfu_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record

Synthesis took 19 s, both layouts with their views 1,512 s side by side, the 1.2 GHz sign-off 3,777 s and the 1.0 GHz sign-off 3,246 s. The standard die's project checks passed: insertion 269.4 ps and skew 40.9 ps at SS, 166.1 ps and 28.7 ps at FF, in every mode; 16 chains of 725 and 726 flops with 1,751 lockup latches and 3.68% chain wire (14,501 of 394,389 um); 1,366 SLVT cells of 45,002 (3.0%); the drop-in check (outline, 194 pins and their order against release 1.2, 48 and 48 feed points against the committed ones); the identity check; the scan shift (790 shifts) and STIL replay (23,235 compares), the four-state and the six BIST TAP simulations of the routed netlist at 0.833 and 1.0 ns; and the whole 640 x 480 frame on the RTL at 0.833 ns (308,403 checks, 26.858 frames a second).

.. list-table:: The standard die, release 1.5 (run 47) and release 1.6 (run 56), SS for setup and power, FF for hold
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup at 1.2 GHz
     - +24.8 ps
     - +20.4 ps (capture; +21.4 ps in func, ``m_axis_tready`` to ``u_out_stream.count[1]``)
   * - setup at 1.0 GHz
     - +191.8 ps
     - +187.4 ps
   * - hold
     - +10.3 ps
     - +10.3 ps
   * - power at 1.2 GHz and 1.0 GHz
     - 35.22 and 29.62 mW
     - 35.29 and 29.69 mW
   * - drop at 1.0 GHz, VDD and VSS
     - 0.79% (VSS)
     - 1.30% and 0.88%
   * - drop at 1.2 GHz, VDD and VSS
     - 0.94% (VSS)
     - 1.55% and 1.04%
   * - cells at synthesis and placed
     - 35,606 and 44,269
     - 35,551 and 45,002
   * - SLVT cells, cell leakage at SS in the threshold stage
     - 1,274 (2.9%), 347.4 uW
     - 1,366 (3.0%), 356.2 uW
   * - routed signal wire, chain wire
     - 398,148 um, 3.80%
     - 394,389 um, 3.68%

The drop rose with half as many bumps a net as before. The setup repair on the global routes at +26 ps sized more cells (733 more placed cells, 56 um2 more cell area), which costs 0.07 mW at each grade.

The compact die's project checks failed one target:

::

    scan chain wire: 15061 um of 373742 um of routed signal wire, 4.03% (limit 4%)
    FAIL: scan chain wire is 4.03% of routed signal wire

The compact die's chains took 894 um more than release 1.5's (14,167 um), with 8 fewer lockup latches, on a placement that the new netlist changed. The run was stopped once the 1.0 GHz configuration had finished, before the compact configuration's sign-off, which could not have signed the die off. The compact die now splits its gate groups into tiles of 6.48 um in place of 8.64 um (``scan_gate_tile`` in ``flow/die_compact.tcl``), which record 19 showed to trade chain wire for lockup latches. Rebuilt from the chain stage, whose inputs the tile size alone reaches, the die gave 14,301 um of chain wire (3.73%) with 2,225 lockup latches, and the flow's timing after the threshold stage kept +22.1 ps of setup and +11.9 ps of hold. The standard die's scripts and settings did not change, so its layout and run 56's sign-off of its two configurations stand for the release commit.

Runs 57 to 60: the compact die at 6.48 um tiles
-----------------------------------------------

Run 57 was ``make DIE=compact signoff_layout SIGNOFF_ARGS=--record`` on a clean checkout of c777a0b with an empty HOME, after synthesis and the compact layout with its views (1,149 s at 6 threads), which rebuilt to the new identity (``tools/layout_1_6_compact.txt``, DEF ``d1920be11184``). Sign-off's rebuilt check failed at once:

::

    FAIL  rebuilt      4 of 6 items passed, 0 s
            fail views/compact/kobellite_dfu_FF.lib: 1 entries differ from build/handoff_compact/kobellite_dfu_FF.lib: (its groups)
            fail views/compact/kobellite_dfu_SS.lib: 1 entries differ from build/handoff_compact/kobellite_dfu_SS.lib: (its groups)

The committed compact views had been written by ``make views`` on the trial's build folder with its routed database held as old (``make -o``), so the timing models, which follow that database, were still those of the 8.64 um layout, while the chain definitions, STIL protocol and spare list, which follow the chain stage's own files, were new. The run was stopped, and commit fc81be7 commits the models that run 57's build wrote. Run 58 was the same command on that checkout brought to fc81be7, whose layout inputs equal c777a0b's, so the layout and views of run 57's build stood:

::

    SIGNOFF FAIL kobellite_dfu_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
    FAIL  faults       10 of 11 items passed, 185 s
            fail netlist_over_both_windows: the command exited with 2 and did not print 'FAILED  synthesized cells 7020.4'

The planted fault grows the synthesized netlist past both dies' utilization windows, and the floorplan check failed on it as it must, with ``FAILED  synthesized cells 7018.1 um2, window of the 2 dies 6516.4 to 7008.5 um2``: the repaired netlist is 2.3 um2 smaller than release 1.5's, so the grown one is too. The configuration expected the line with release 1.5's area. Commit d40ed6e expects ``FAILED  synthesized cells`` alone, which the passing check never prints (its line starts with ``ok``). ``signoff run signoff/kobellite_dfu_compact.toml --only faults`` on the same build then passed 11 of 11 (run 59). Every other check of run 58 passed, and the compact die's project checks passed.

Run 60 was the same whole run at d40ed6e on that build:

::

    SIGNOFF PASS kobellite_dfu_compact: 30 passed; not applicable: frozen, antenna, levels, record

Its figures equal run 58's, and the compact die's project checks passed again: insertion 279.3 ps and skew 31.6 ps at SS, 173.0 ps and 21.6 ps at FF, in every mode; 16 chains of 725 and 726 flops with 2,225 lockup latches and 3.73% chain wire (14,301 of 382,978 um); 316 SLVT cells of 44,353 (0.7%); the floorplan check; the identity check; the scan shift (790 shifts), the STIL replay (23,235 compares), the four-state and the six BIST TAP simulations of the routed netlist at 1.0 ns.

.. list-table:: The compact die, release 1.5 (run 47) and release 1.6 (run 60), SS for setup and power, FF for hold
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup, hold
     - +27.3 ps, +10.4 ps
     - +27.9 ps, +11.1 ps
   * - power
     - 29.12 mW
     - 29.30 mW (goal 29.6 mW)
   * - drop, VDD and VSS
     - 1.15% (VSS)
     - 1.35% and 1.84%
   * - lockup latches, chain wire
     - 1,762, 3.80%
     - 2,225, 3.73%
   * - placed cells, SLVT cells
     - 43,963, 255
     - 44,353, 316

The compact die draws 0.18 mW more than release 1.5's, 0.10 mW of it in the clock network, which feeds 463 more lockup latches. The release runs with ``--release`` were not made for release 1.6, and no further DRC draws by seed were made on either new layout.
