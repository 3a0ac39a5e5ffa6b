37 Release 1.7: staging words and the core reset
===============================================

Release 1.7 repairs one fault of the register port's rules and lays out both dies again. The testbench, which the specification's lock holds, was extended with its case.

Run 61: the extended testbench on release 1.6's RTL
---------------------------------------------------

``signoff run signoff/kobellite_dfu.toml --only bench`` and the same on ``signoff/kobellite_dfu_1200mhz.toml``, on release 1.6's RTL with the extended testbench, failed the run that the pending list named, at both grades:

::

    fail run/test=reset_core: BENCH FAIL, after: ERROR at 606727.910 ns: write to 0b refused after rst_n 3 clk edges after its request: read of 0b expected 5a5a0f0f, got a5a5f0f0 with reg_err 0
    fail run/test=reset_core: BENCH FAIL, after: ERROR at 525887.910 ns: write to 0b refused after rst_n 3 clk edges after its request: read of 0b expected 5a5a0f0f, got a5a5f0f0 with reg_err 0

The register port answers an access at its access edge only with the core reset high (``core_rst_n & busy & access_done``), and an access it has not answered is issued again after the reset, where a window-register write is refused. In ``dfu_regs`` every register with a reset takes the reset at that edge in place of the write, but the eight staging words have no reset, and their clock gates were enabled from the port's issued register and the window register, which clear only at that edge. With ``rst_n`` asserted in the cycle that ends at the access edge, the staging word took the write data, and the write was then refused. ``write_access`` now takes ``core_rst_n`` as well, so every write enable of the register file, with a reset or without one, is decided on the same condition as the port's answer. The BIAS and SCALE tables load from pulses that are set only with the reset high, one edge after the answer, and their gates carry no reset term, so a write that was answered always lands.

Run 62: the repaired RTL
------------------------

On the repaired RTL (commit 928e276) all 17 bench runs passed at 1.0 ns and at 0.833 ns, in 168 s and 169 s with four jobs, and in ``reset_core`` both outcomes occurred for WEIGHT_DATA3 and for BIAS[5]. The pending list stays empty. The function check with mutants (``--only lock,design,coverage,mutants``, three jobs) passed coverage (100% of lines and branches) and both mutant draws, 26 of 30 over all modules and 18 of 20 in control logic, in 1,508 s. The draw is release 1.6's, with the same survivors (mutants 1, 5, 12 and 21 over all modules, 91 and 103 in control logic), and ``make mutant_proofs`` and ``make status_proofs`` passed on the repaired RTL. The planted fault ``write_before_window`` was redrawn on the new lines of ``dfu_regs``, since its patch no longer applied, and every fault patch applies to the new tree.

Run 63: the trial layouts
-------------------------

Both dies were laid out from synthesis at 6 threads in the working build folder, the standard die on cores 0 to 5 and the compact die on cores 6 to 11. Synthesis gave 35,560 cells by sign-off's count, 9 more than release 1.6. The standard layout took 1,746 s. Sign-off's slack check on it at 1.2 GHz (``--only slack``) gave +26.6 ps of setup at SS in func, capture and bist and +11.2 ps of hold at FF, against +20.4 ps and +10.3 ps in release 1.6, with the setup repair on the global routes unchanged at +26 ps.

The compact layout of that build came out byte-equal to release 1.6's (DEF ``d1920be11184``). The build folder held the compact die's copy of release 1.6's netlist, and the release sign-off holds the standard netlist old (``make -o``) while both layouts run side by side, so the copy rule, which compared dates, never ran. The copy now follows the netlist's content (commit 7f52fdd). In a clean build, as in run 56, the copy is made once and the fault does not arise. The compact die was laid out again from the new netlist (1,115 s), and its flow timing after the threshold stage kept +22.0 ps of setup.

The views of both dies were rebuilt by ``make views`` from these layouts and committed (commit f731220), with the layouts' identities in ``tools/layout_1_7.txt`` (DEF ``5ab875b12ddb``) and ``tools/layout_1_7_compact.txt`` (DEF ``a2a726eea908``). The abstracts and pin tables did not change.

Run 64: the whole run at f731220
--------------------------------

Run 64 was ``make signoff SIGNOFF_ARGS=--record CPUS=0-9 SIGNOFF_JOBS=8 CHECK_CPUS=10-12`` on a clean checkout of commit f731220 with an empty build and an empty HOME. Both layouts rebuilt to their committed identities, and every configuration passed:

::

    SIGNOFF PASS kobellite_dfu_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu_compact: 30 passed; not applicable: frozen, antenna, levels, record

The layout checks of each configuration, in the order of the runs:

::

    PASS  slack        96 of 96 items passed, 916 s
    PASS  ir           2 of 2 items passed, 2811 s
    PASS  drc          3 of 3 items passed, 2879 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  slack        96 of 96 items passed, 958 s
    PASS  ir           2 of 2 items passed, 2836 s
    PASS  drc          3 of 3 items passed, 2702 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  slack        96 of 96 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 3127 s
    PASS  drc          3 of 3 items passed, 2396 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others

Synthesis took 20 s, both layouts with their views 1,704 s side by side, the 1.2 GHz sign-off 3,823 s, the 1.0 GHz sign-off 3,521 s and the compact sign-off 3,263 s. Both dies' project checks passed. On the standard die: insertion 265.6 ps and skew 30.9 ps at SS, 165.4 ps and 24.3 ps at FF; 16 chains of 725 and 726 flops with 1,696 lockup latches and 3.70% chain wire (14,509 of 391,975 um); 1,402 SLVT cells of 44,712 (3.1%); the drop-in check (outline, 194 pins and their order against release 1.2, 48 and 48 feed points against the committed ones); the identity check; the scan shift (790 shifts) and STIL replay (23,235 compares), the four-state and the six BIST TAP simulations of the routed netlist at 0.833 and 1.0 ns; and the whole 640 x 480 frame on the RTL at 0.833 ns (308,403 checks, 26.858 frames a second). On the compact die: insertion 274.3 ps and skew 35.9 ps at SS, 166.3 ps and 23.8 ps at FF; 2,188 lockup latches and 3.78% chain wire (14,265 of 377,861 um); 347 SLVT cells of 44,825 (0.8%); the floorplan and identity checks, and the same routed simulations at 1.0 ns.

.. list-table:: Release 1.6 (runs 56 and 60) and release 1.7 (run 64), SS for setup and power, FF for hold
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup at 1.2 GHz
     - +20.4 ps (capture)
     - +26.6 ps (func, capture and bist, MAC column 2, ``operand_column`` to ``product``)
   * - setup at 1.0 GHz
     - +187.4 ps
     - +193.6 ps
   * - hold, standard die
     - +10.3 ps
     - +11.2 ps
   * - power at 1.2 GHz and 1.0 GHz
     - 35.29 and 29.69 mW
     - 35.49 and 29.85 mW
   * - drop at 1.2 GHz, VDD and VSS
     - 1.55% and 1.04%
     - 1.55% and 1.05%
   * - drop at 1.0 GHz, VDD and VSS
     - 1.30% and 0.88%
     - 1.30% and 0.88%
   * - placed cells, SLVT cells, standard die
     - 45,002, 1,366
     - 44,712, 1,402
   * - lockup latches, chain wire, standard die
     - 1,751, 3.68%
     - 1,696, 3.70%
   * - compact die: setup, hold
     - +27.9 ps, +11.1 ps
     - +27.1 ps, +11.9 ps
   * - compact die: power
     - 29.30 mW
     - 29.18 mW (goal 29.6 mW)
   * - compact die: drop, VDD and VSS
     - 1.35% and 1.84%
     - 1.35% and 1.85%
   * - compact die: placed cells, SLVT cells
     - 44,353, 316
     - 44,825, 347
   * - compact die: lockup latches, chain wire
     - 2,225, 3.73%
     - 2,188, 3.78%

The repair adds one term to the register file's write enables, and the new placement moved the figures within the scatter of a new layout. The standard die's setup at 1.2 GHz rose above the release floor by 6.6 ps, where release 1.6 kept 0.4 ps. The compact die draws 0.12 mW less than release 1.6's, 0.16 mW of it in the clock network, which feeds 37 fewer lockup latches. The release runs with ``--release`` were not made for release 1.7.

``make handoff`` on run 64's build then wrote both dies' views and manifests, with the timing models within 0.55 ps (SS) and 0.37 ps (FF) of the routed block on the standard die and 0.61 ps and 0.43 ps on the compact die, and every mode's constraints clean. Both manifests name f731220 with one uncommitted change, ``runs/signoff.csv`` as the run rewrote it.

Further DRC draws
-----------------

Sign-off's DRC check runs the kit's deck on a draw of the die's windows. ``make drc_coverage`` drew more on run 64's build, each draw a run of ``signoff run ... --only drc --seed N``, seeds 1 to 3 on the standard die (five cores, four jobs) and seeds 1 and 2 on the compact die (ten cores, eight jobs). Each draw passed with no marker outside the rules that stock blocks break too:

.. list-table:: Windows of each die that the deck ran on, sign-off's draw of run 64 and the draws by seed
   :header-rows: 1

   * - draw
     - standard die, 324 windows
     - compact die, 289 windows
   * - sign-off (run 64)
     - 65 (20.1%)
     - 58 (20.1%)
   * - seed 1
     - 43 new, 108 (33.3%)
     - 36 new, 94 (32.5%)
   * - seed 2
     - 24 new, 132 (40.7%)
     - 27 new, 121 (41.9%)
   * - seed 3
     - 19 new, 151 (46.6%)
     -

The other windows of both dies were not checked.

