12 Mutants measured, and the full sign-off runs on commit 8eb9919's RTL
======================================================================

The layout was rebuilt from synthesis on the RTL of commit 8eb9919 (record 11). Synthesis gave 36,210 cells and 11,644 registers, the same as on the RTL before it, and the flow reached GDS in 7 minutes at six threads with +29.7 ps setup and +9.6 ps hold at its final stage. Every sign-off figure of the layout equals run 11's to the last digit, so the change reached synthesis as the same logic.

Mutant survivors
----------------

``signoff run signoff/kobellite_dfu.toml --only lock,design,bench,mutants`` on that RTL, with the testbench as it stood, caught 25 of 30 over all modules (83.3%, at least 85%) and 18 of 20 in control logic (90%, at least 70%). Each survivor was read in the RTL. One, number 5, could be caught: with ``~acknowledge_level`` held at 1, the register port issues an access again as long as the request level is high, which ends two ``reg_clk`` edges after the core answers. Repeats of a write are harmless unless a core reset falls between the answer and ``reg_ack``; the interface document states that a write answered before the reset is not carried out again. ``reset_core`` now pulses ``rst_n`` for 4.6 ns ten ``clk`` cycles after the request crosses and reads CONTROL back at its reset value (commit 308a9bd). In a Verilator build of the testbench, with simple stand-in models of the three kit cells that the RTL instantiates, a copy of the RTL with that mutation fails the run at that read, and the RTL passes it. A first version of the case, which pulsed ``rst_n`` after ``reg_ack`` had risen, did not catch the mutant, since the request level has fallen by then; a second, which pulsed it at a ``clk`` edge, failed on the RTL through a race between the pulse and the testbench's own reset check at that edge, and the pulse now starts 0.2 ns after the edge. The other five survivors and the two in control logic are listed with their reasons in the verification document, section Mutants. None is proved equivalent.

A full run that had been started before the new case was stopped once the case was ready; it decided nothing.

Run 12
------

``make signoff SIGNOFF_ARGS=--record`` on commit e611748, 3,706 s for the sign-off command:

::

    PASS  crossings    16 of 16 items passed, 475 s
    PASS  equiv        6 of 6 items passed, 820 s
    PASS  slack        96 of 96 items passed, 1546 s
    PASS  bench        17 of 17 items passed, 1668 s
    PASS  coverage     3 of 3 items passed, 2017 s
    PASS  gatesim      24 of 24 items passed, 2869 s
    PASS  drc          3 of 3 items passed, 3356 s
    FAIL  mutants      2 of 3 items passed, 3706 s
            fail pending/*: nothing fails under the pending row kobellite_dfu:mutants: remove the row
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kobellite_dfu (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check passed both bars: 26 of 30 over all modules (86.7%, one more proved equivalent and replaced) and 18 of 20 in control logic (90%). It failed only because signoff/pending still held the mutants row when the run began; the row was removed in commit 07b52be while the run was under way, and the command reads the file at its start. Coverage was 99.61% of lines (760 of 763) and 96.36% of branches (371 of 385). The figures written to runs/signoff.csv were committed in 2e1edb4.

The layout, timing and deck figures are those of run 11: setup +36.7 ps (func, capture and bist at SS), hold +10.0 ps (shift at FF), clock skew 30.3 ps, clock slew 32.7 ps, static drop 1.59%, power 28.9 mW (19.5 mW in the SRAMs), 0 router and 0 DRC violations, utilization 56.9%. The project's own checks after the run passed: core clock insertion 269.4 ps and skew 27.6 ps in every mode, chains of 724 and 725 flops, scan chain wire 3.50%, no SLVT cell, and on the routed netlist the scan shift through all 16 chains (789 shifts, no mismatch) and the four-state reset run (seven control outputs known for 400 cycles).

Run 13
------

``make signoff`` on commit 2e1edb4, with signoff/pending removed and the recorded figures renewed, and with no change to the RTL, the layout or the testbench since run 12. The sign-off command took 3,710 s:

::

    PASS  crossings    16 of 16 items passed, 1266 s
    PASS  slack        96 of 96 items passed, 2061 s
    PASS  bench        17 of 17 items passed, 2090 s
    PASS  coverage     3 of 3 items passed, 2598 s
    PASS  gatesim      24 of 24 items passed, 2959 s
    PASS  drc          3 of 3 items passed, 3323 s
    PASS  mutants      2 of 2 items passed, 3710 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kobellite_dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled run 12's but the testbench's run time on the RTL (22.1 s against 19.6 s), and the record check compared them with runs/signoff.csv. The project's own checks in ``make signoff`` passed with the same figures as in run 12, and ``make signoff`` exited with status 0.

After run 13, ``make signoff`` was given the floorplan check of the placed design as well (pins by side, macro orientation and edges, halos, starting utilization, aspect, routing layers, chains), which until then only the landing checks ran. Run by hand on run 13's build, ``make check_floorplan`` passed with no failed item: die 177.93 x 177.93 um, aspect 1.000, starting utilization 0.530, placed utilization 0.550, ten macros in place, 11,590 of 11,590 scan flops on 16 chains.
