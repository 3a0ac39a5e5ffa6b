11 Full sign-off of the frozen RTL, and the cause of the mutant baseline failure
===============================================================================

``make signoff`` ran from an empty build folder on commit 3f97677, whose RTL is that of the freeze at f359e5a: the reset synchronizers' scan bypass built from kit cells, and the testbench's register-port drive fix. The flow took 7 minutes from synthesis to GDS at six threads, and the sign-off command 4,175 s. It was the first full run on that RTL.

::

    PASS  crossings    16 of 16 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 762 s
    PASS  bench        17 of 17 items passed, 2183 s
    PASS  slack        96 of 96 items passed, 2234 s
    PASS  ir           2 of 2 items passed, 2294 s
    OPEN  mutants      0 of 1 items passed, 3262 s
    PASS  gatesim      24 of 24 items passed, 3894 s
    PASS  drc          3 of 3 items passed, 4175 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 14200, recorded as 15624 (within 0.02)
    SIGNOFF FAIL kobellite_dfu (not signed off): 27 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of function, layout, timing and the decks passed, ``crossings`` included, which had failed in run 09 on the 354 paths through the synthesized bypass. What did not pass:

* ``mutants``, open: the harness's baseline run with no mutant failed, as in run 10.
* ``record``: excepted endpoints fell from 15,624 (run 09) to 14,200, outside the 2% band. Run 09's layout had the earlier bypass, which synthesis built from its own gates, and its endpoint count is not comparable. The figures are renewed with ``--record`` at the next full run.

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +36.7
     - +260.2
     - +24.9
     - +13.6
     - +10.2
   * - shift
     - +136.6
     - +285.3
     - +20.0
     - +10.4
     - +10.0
   * - capture
     - +36.7
     - +271.3
     - +32.0
     - +18.2
     - +10.4
   * - bist
     - +36.7
     - +260.2
     - +24.9
     - +13.6
     - +10.2

The flow's own area report of this run was overwritten by the next build, so the table of runs has no area for it. Other figures of the run: clock arrival at SS 239 ps mean, clock skew 30.3 ps, clock slew 32.7 ps at a register, static drop 1.59% at the workload's power, power 28.9 mW (19.5 mW in the SRAMs), 0 router and 0 DRC violations, utilization 56.9%. The project's own layout checks passed: core clock insertion 269.4 ps and skew 27.6 ps in each of the four modes, chains of 724 and 725 flops (0.14% spread), scan chain wire 3.50% of routed signal wire, no SLVT cell.

The mutant baseline
-------------------

After the run, each module was taken through the same frontend on its own (``read_slang``, ``proc``, ``flatten``, ``pmuxtree``, ``bwmuxmap``, ``write_verilog``) and put back into the RTL build of the testbench, which then ran ``test=workload``:

.. list-table::
   :header-rows: 1

   * - modules replaced by the frontend's version
     - result
   * - ``dfu_mac_array`` (with ``dfu_mac_column``), ``dfu_requant``, ``dfu_out_stream``, each alone
     - pass
   * - ``dfu_weight_store`` alone
     - pass
   * - those four and ``dfu_operand_select``
     - fail, first output beat wrong as in the harness
   * - ``dfu_operand_select`` alone
     - fail, the same beats wrong
   * - the whole design, with and without ``flatten``
     - fail

A random comparison of ``dfu_operand_select`` against its frontend version over 20,000 cycles differed only in bytes 1 to 7 of the head operand, which stayed zero. The RTL stores the F2 results with ``f2_result[8*result_channel[2:0] +: 8] <= result_value[7:0]``. The frontend reads that correctly (its own evaluation of a five-line module with the same store puts the byte at the right place), but writes it out as a read of the stored byte at a negative offset, ``byte[-8*channel +: 64]``, into a mask. Verilator 5.046 takes a part-select that lies partly below bit 0 as one that starts at bit 0, so the byte always landed in byte 0. This is the simulator's known fault with partly out-of-range part-selects (Verilator issue 1027, "Partly out of range part-select gives wrong runtime result", open). The RTL itself is not ambiguous: Verilator on the RTL, and the frontend on it, agree with the plan.

The store was rewritten with a constant part-select for each byte under a decoded channel (commit 8eb9919), which ends the freeze at f359e5a for a reason from a failing report. The new module was proved equal to the old one with Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``: 428 of 428 points proven), and the same proof failed, as it must, on a copy that stored the wrong byte. The random comparison of the old RTL against the new, 20,000 cycles, found no difference, and the frontend's version of the new module showed no difference from the RTL either. Synthesis gave 36,210 cells, as before the change.

The mutant check was then run alone on the new RTL (``--only lock,design,bench,mutants``): the baseline passed all twelve runs, control logic scored 18 of 20 (90%, at least 70%) and the whole draw 25 of 30 (83.3%, at least 85%). The survivors and the test added for them are in record 12.
