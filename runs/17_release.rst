17 Release 1.0
==============

Release 1.0 is the design at commit 2f70fd5. On the clean checkout of run 16 (record 16), updated to 2f70fd5, whose changes after b462beb are the corrected SRAM models, run 16's recorded figures and documents, ``make handoff`` built the hand-off views, and ``signoff run signoff/kobellite_dfu.toml --release`` judged the layout that run 16 built, from 03:29 to 04:32 at six jobs. Nothing stood in signoff/pending or tb/pending. The run ended in ``SIGNOFF PASS kobellite_dfu: 31 passed``: gatesim, which run 16 failed on the SRAM models' scope match, passed all 24 items, and record found every main figure within its band of run 16's.

::

    signoff 1.6d: kobellite_dfu (block, asap7); logs in /var/cache/kobellite/rel/signoff/kobellite_dfu
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 56 s
            note: latches that are listed: 2147
            note: constant outputs that are listed: 6
    PASS  grid         7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  lvs          7 of 7 items passed, 273 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    16 of 16 items passed, 1182 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/u_regport.response_data, other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  routing      5 of 5 items passed, 1389 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  electrical   25 of 25 items passed, 1683 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1683 s
    PASS  corners      17 of 17 items passed, 1689 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        96 of 96 items passed, 1692 s
            note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  equiv        6 of 6 items passed, 1758 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 1758 s
    PASS  bench        17 of 17 items passed, 1889 s
    PASS  macros       15 of 15 items passed, 2089 s
    PASS  power        4 of 4 items passed, 2423 s
            note: no period was compared at tap_tck: these clocks stand still in the workload or start inside the block
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 188804 to 279644 ns of the run's 358418
            note: the power of fakeram_256x64, fakeram7_256x32, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  rtl          7 of 7 items passed, 2526 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 381 of 36515 compare points rest on 20000 random cycles (u_mac_array.g_column[0].u_column.product[102], u_mac_array.g_column[0].u_column.product[103], u_mac_array.g_column[0].u_column.product[104] and 378 more)
    PASS  ir           2 of 2 items passed, 2715 s
            note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 72 points of power.sources
    PASS  gatesim      24 of 24 items passed, 2779 s
    PASS  constrained  33 of 33 items passed, 2947 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  clocks       38 of 38 items passed, 2947 s
    PASS  exceptions   3 of 3 items passed, 2947 s
    PASS  sdc          40 of 40 items passed, 2948 s
    PASS  drc          3 of 3 items passed, 3100 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x64
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
            note: 76667 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3467 s
            note: survivor 1 (all): rtl/dfu_mbist_collar.v:43: u_feature_buffer_0.u_collar.func_enable stuck at 1 in 'bist_mode ? bist_access : func_enable', in the logic of u_feature_buffer_5.u_collar.next_enable
            note: survivor 3 (all): rtl/dfu_mbist.v:86: the value after 'end else if (draining) begin' stuck at 1 in 'if (paired && !write_half) begin', in the logic of u_mbist.draining
            note: survivor 11 (all): rtl/dfu_sram_256x64.v:16: '~rst_n' stuck at 1 in 'chip_enable | ~rst_n', in the logic of u_feature_buffer_5.u_collar.g_sram.u_sram.gate_enable
            note: survivor 21 (all): rtl/dfu_sram_256x32.v:16: '~rst_n' stuck at 0 in 'chip_enable | ~rst_n', in the logic of u_input_buffer.u_collar.g_sram.u_sram.gate_enable
            note: survivor 91 (control): rtl/dfu_sequencer.v:178: u_mac_array.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_sequencer.line_position
            note: survivor 102 (control): rtl/dfu_operand_select.v:89: 'issue_step == F0_FIRST' inverted, in the logic of u_operand_select.head_load
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
            note: the design's goal.claimed (22.4) is not judged; this run gives 22.37
    PASS  faults       8 of 8 items passed, 189 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_slot_cycles=120 bench_frame_rate_fps=22.37 bench_sustained_from_ns=1.888e+05 bench_sustained_to_ns=2.7964e+05 synth_cells=36650 die_area_um2=31659 core_area_um2=30140 cell_area_um2=7998.9 wire_length_um=3.8442e+05 power_mw=31.998 period_ns=1 setup_slack_ns=0.033901 hold_slack_ns=0.009946 timed_endpoints=1.0779e+05 exceptions=49 excepted_endpoints=14228 max_delays_ns=11 die_aspect=1
    SIGNOFF PASS kobellite_dfu: 31 passed; not applicable: frozen, antenna, levels

The figures equal run 16's: setup +33.9 ps, hold +9.9 ps, power 32.0 mW on the sustained window, drop 0.79%, clock skew 28.4 ps, 26 of 30 and 18 of 20 mutants, 100% of lines and branches, 8 of 8 planted faults. The project's own checks of this layout are those of run 16 (record 16), all passed. ``make -j2 timing_margin`` read the same layout (record 14).

Manifest
--------

``make handoff`` was made again after the run, so that the manifest names the release run's report. The SS and FF parasitics are one extraction, because the kit's rules hold one corner.

::

    # hand-off of kobellite_dfu, written by scripts/handoff_manifest.py
    commit 2f70fd5172fe0ba2f624cda7e2cb50ab35361d98
    signoff build/signoff/kobellite_dfu/report.json verdict PASS release yes, report sha256 f1389848ee162e99e568f70cfffc24c094c797e7537a98a3de66eba559b96914
    layout build/kobellite_dfu/final.def sha256 eb259f49fc00c491907d23da9c2ddb70dfcd828c72d17cece61ad3a6cb8cea2a, as sign-off judged it
    layout build/kobellite_dfu/final.gds sha256 6fe2c46ba366fd6fc4efcdf364f8cfdfcf554a09701851ce325d6a384aed1e3e, as sign-off judged it
    fill: 24158 filler, 48214 decap and 3769 tap cells; no metal fill
    check arcs_SS.txt: 298 slacks compared, worst difference 0.54 ps at scan_out[2], tolerance 2.0 ps
    check arcs_FF.txt: 298 slacks compared, worst difference 0.34 ps at scan_out[8], tolerance 2.0 ps
    check sdc: bist.sdc: 3 clocks, 3 case analysis lines, 0 messages
    check sdc: capture.sdc: 3 clocks, 5 case analysis lines, 0 messages
    check sdc: func.sdc: 3 clocks, 3 case analysis lines, 0 messages
    check sdc: shift.sdc: 3 clocks, 3 case analysis lines, 0 messages
    # view, bytes, sha256
    kobellite_dfu.gds 71743202 6fe2c46ba366fd6fc4efcdf364f8cfdfcf554a09701851ce325d6a384aed1e3e
    kobellite_dfu.def 65459660 eb259f49fc00c491907d23da9c2ddb70dfcd828c72d17cece61ad3a6cb8cea2a
    kobellite_dfu.v 5961986 dde254c9e47ef1cc5fe536b794f445dd4b7fd48233f1476845e5ce40f2da50ec
    kobellite_dfu_physical.v 12315751 e0c97898405976b536f7b2f1d00cb63e0400d4a84a69cdc72c7fa671082bb9b5
    kobellite_dfu_SS.spef 59736083 0ce8930064617e33df27932bd28b65c56f8cba6cb3de0370eada7f1489d75061
    kobellite_dfu_SS.lib 495426 fed276c9363a4163c178ee67c5744de382b32702b91f81e68125fe1869a3614b
    kobellite_dfu_FF.spef 59736083 0ce8930064617e33df27932bd28b65c56f8cba6cb3de0370eada7f1489d75061
    kobellite_dfu_FF.lib 506217 b1b27555167e87efb03bb46786c7223f6410bc1e7a5e9825cdd30e3c56401d45
    sdc/func.sdc 4750 8aeeea615d3ac362b13eef92da6cc057a7150e6d4e103aeb87fb610d39641230
    sdc/shift.sdc 4077 c9546f7f614b5029439640e2e3985caf00db6d63c4ed97e2639a305f99b67aa0
    sdc/capture.sdc 4171 2c897d980dc47b8b8c9b9845cfe6200eaef58d7a31caf2dbd90812eb5ed55ec2
    sdc/bist.sdc 4778 19daaa3269e157cb9ac62e8b81047f3a05043f3e12a7ff90646f49140edf1077
    sdc/clock_insertion.txt 301 c2af772f636e7c73704d512a300062782defcd0dbc6fd99456f4621a688d962c
    kobellite_dfu.lef 38342 8a524d5ae73d1c9dbdb24d10575794e870239ac977d6a998519e780468f76f24
    power_sources.toml 4974 3af45d59bd793e1b4f3fb7ade4cf9dd6b0098472cc635291d9bdfe8dfc26bdda
    kobellite_dfu_chains.txt 1529469 7ee367eb54e68954c39600083c01dd1d7811c82407342765813797bc3b891c06

Not done in this release: an ATPG pattern set and fault coverage, proofs or tests for mutants 1 and 91, the intra-word coupling of bits of equal parity, and SRAM figures beyond the stated ones (Kobellite-DFU hand-off, What was not done or measured).
