16 Closure: the two-pass BIST, the sustained window and the project's faults, from an empty build
=============================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit b462beb with an empty build folder, from 01:48 to 03:27 (the sign-off command about 85 minutes at four jobs, the project's checks beside it on four other cores). It was the first full run on the renewed limits (72,000 cells, power and drop on the sustained window, die area between 31,000 and 32,300 um2) and on the RTL with the BIST's checkerboard pass.

What changed since run 13
-------------------------

* RTL: the BIST runs March C- twice, with solid words and then with a checkerboard, for the intra-word coupling fault that solid backgrounds cannot show (design review case 18). Synthesis gives 36,650 cells and 11,665 registers (36,210 and 11,644 before). The sequencer's slot assertion and a new register-port assertion changed no netlist.
* Floorplan: the core is the outline of the RTL freeze, 173.61 um square, as fixed numbers. The starting utilization of the new netlist is 53.3%.
* Power grid: the bump columns of record 15.
* Testbench: the workload's sustained window, the 640 x 11 frame case, the TAP's pause states, the register port's response checker and the memory fault classes.
* Sign-off configuration: eight planted faults, three committed views under ``[[rebuilt]]``.

The flow reached GDS with +25.7 ps setup and +10.1 ps hold at its final stage, 44,841 placed cells and 57.5% utilization.

Result
------

The run ended in ``SIGNOFF FAIL``: 29 checks passed and gatesim failed on two items. The ``bist_fault`` run with the intra-word coupling fault in feature buffer 3 read 0x000003 on the synthesized and the routed netlist, where the RTL reads 0x254041. Sign-off flattens the netlist and names each macro by one escaped identifier, ``u_u_feature_buffer_3.u_collar.g_sram.u_sram.u_macro``, and the SRAM models required the scope ``u_feature_buffer_3`` to follow a dot in their own path, so no macro took the fault. The design was not at fault: the BIST TAP simulation of the same routed netlist, which names the macro through the simulator's own hierarchy, caught the same fault class in weight bank 2. The models now match the scope wherever it stands in the path (commit b9f0ee4). The final netlist of this run, rebuilt with the corrected models, reads 0x254041 in that run with random start states (seeds 1 and 2), so the release run repeats gatesim on the same layout.

The faults check passed all eight planted faults, and rebuilt found the committed abstract, timing models and chain definitions equal to the ones just built. The figures were written to runs/signoff.csv (commit 2f70fd5).

::

    signoff 1.6d: kobellite_dfu (block, asap7); logs in /var/cache/kobellite/rel/signoff/kobellite_dfu
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 68 s
            note: latches that are listed: 2147
            note: constant outputs that are listed: 6
    PASS  grid         7 of 7 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 318 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 1249 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  crossings    16 of 16 items passed, 1250 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/u_regport.response_data, other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  rtl          7 of 7 items passed, 2022 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 381 of 36515 compare points rest on 20000 random cycles (u_mac_array.g_column[0].u_column.product[102], u_mac_array.g_column[0].u_column.product[103], u_mac_array.g_column[0].u_column.product[104] and 378 more)
    PASS  coverage     3 of 3 items passed, 2518 s
    PASS  parasitics   3 of 3 items passed, 2777 s
    PASS  electrical   25 of 25 items passed, 2778 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        96 of 96 items passed, 2783 s
            note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      17 of 17 items passed, 2783 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  routing      5 of 5 items passed, 2941 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        17 of 17 items passed, 3067 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  macros       15 of 15 items passed, 3456 s
    PASS  power        4 of 4 items passed, 3726 s
            note: no period was compared at tap_tck: these clocks stand still in the workload or start inside the block
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 188804 to 279644 ns of the run's 358418
            note: the power of fakeram_256x64, fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  constrained  33 of 33 items passed, 3997 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  clocks       38 of 38 items passed, 3997 s
    PASS  sdc          40 of 40 items passed, 3997 s
    PASS  exceptions   3 of 3 items passed, 3997 s
    PASS  ir           2 of 2 items passed, 4126 s
            note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 72 points of power.sources
    FAIL  gatesim      22 of 24 items passed, 4136 s
            fail synth/test=bist_fault,sram_fault=256x64,sram_fault_class=word_coupling,sram_fault_macro=u_feature_buffer_3: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 14856.130 ns: BIST_STATUS with 256x64 word_coupling fault read 000003, expected 254041; see /var/cache/kobellite/rel/signoff/kobellite_dfu/gatesim/synth/run.test=bist_fault,sram_fault=256x64,sram_fault_class=word_coupling,sram_fault_macro=u_feature_buffer_3.seed1.log
            fail final/test=bist_fault,sram_fault=256x64,sram_fault_class=word_coupling,sram_fault_macro=u_feature_buffer_3: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 14856.130 ns: BIST_STATUS with 256x64 word_coupling fault read 000003, expected 254041; see /var/cache/kobellite/rel/signoff/kobellite_dfu/gatesim/final/run.test=bist_fault,sram_fault=256x64,sram_fault_class=word_coupling,sram_fault_macro=u_feature_buffer_3.seed1.log
    PASS  drc          3 of 3 items passed, 4512 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x64
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 76667 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4940 s
            note: survivor 1 (all): rtl/dfu_mbist_collar.v:43: u_feature_buffer_0.u_collar.func_enable stuck at 1 in 'bist_mode ? bist_access : func_enable', in the logic of u_feature_buffer_5.u_collar.next_enable
            note: survivor 3 (all): rtl/dfu_mbist.v:86: the value after 'end else if (draining) begin' stuck at 1 in 'if (paired && !write_half) begin', in the logic of u_mbist.draining
            note: survivor 11 (all): rtl/dfu_sram_256x64.v:16: '~rst_n' stuck at 1 in 'chip_enable | ~rst_n', in the logic of u_feature_buffer_5.u_collar.g_sram.u_sram.gate_enable
            note: survivor 21 (all): rtl/dfu_sram_256x32.v:16: '~rst_n' stuck at 0 in 'chip_enable | ~rst_n', in the logic of u_input_buffer.u_collar.g_sram.u_sram.gate_enable
            note: survivor 91 (control): rtl/dfu_sequencer.v:178: u_mac_array.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_sequencer.line_position
            note: survivor 102 (control): rtl/dfu_operand_select.v:89: 'issue_step == F0_FIRST' inverted, in the logic of u_operand_select.head_load
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
            note: the design's goal.claimed (22.4) is not judged; this run gives 22.37
    PASS  faults       8 of 8 items passed, 197 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_slot_cycles=120 bench_frame_rate_fps=22.37 bench_sustained_from_ns=1.888e+05 bench_sustained_to_ns=2.7964e+05 synth_cells=36650 die_area_um2=31659 core_area_um2=30140 cell_area_um2=7998.9 wire_length_um=3.8442e+05 power_mw=31.998 period_ns=1 setup_slack_ns=0.033901 hold_slack_ns=0.009946 timed_endpoints=1.0779e+05 exceptions=49 excepted_endpoints=14228 max_delays_ns=11 die_aspect=1
    SIGNOFF FAIL kobellite_dfu (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, record

Project checks beside the run
-----------------------------

All passed (``project checks: passed``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, every mode, SS
     - 272.8 ps latest, skew 29.6 ps (func, bist) and 32.6 ps (shift, capture), limits 350 and 80 ps
   * - scan chains
     - 16 chains of 725 and 726 flops, spread 0.14%; scan wire 3.38% of 384,901 um
   * - SLVT share
     - 0 of 44,841 cells
   * - floorplan
     - core equal to the frozen outline, starting utilization 0.533 against 0.53, placed 0.555, pins, macros, halos and layers as planned
   * - scan shift, routed netlist
     - 16 chains, 790 shifts, no mismatch
   * - four-state reset, routed netlist
     - 7 outputs known from 0 to 400 cycles after reset
   * - BIST through the TAP, routed netlist
     - 6 of 6 runs, every fault class caught with the expected status
   * - one 640 x 480 frame at the reset geometry, RTL
     - 307,200 beats equal to the model, 44,696,783 cycles from first input to last output, 22.373 frames a second measured, 22.369 from the slot

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 16
   * - synthesis cells
     - 36,200
     - 36,650
   * - setup, worst (func, capture, bist at SS)
     - +36.7 ps
     - +33.9 ps
   * - hold, worst (every mode at FF)
     - +10.0 ps
     - +9.9 ps
   * - power
     - 28.9 mW, whole run
     - 32.0 mW, sustained window, 20.2 mW in the SRAMs
   * - static drop
     - 1.59%
     - 0.79% (5.0 mV), an estimate for the SRAMs
   * - clock skew and slew (sign-off)
     - 30.3 ps, 32.7 ps
     - 28.4 ps, 32.7 ps
   * - cell area, utilization
     - 7,799 um2, 56.9%
     - 7,999 um2, 57.5%
   * - wire
     - 382,458 um
     - 384,424 um
   * - mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.61%, 96.36%
     - 100%, 100%

Notes that the run printed and that stay: the bench's runs took 47 s in all, over the 40 s that the command suggests, because the 640 x 11 frame case alone is 1.58 M cycles; 381 of 36,515 compare points of the rtl check rest on 20,000 random cycles in the MAC columns' products; SRAM timing, power and drop rest on typical or stated figures.
