30 Where release 1.3's power goes
=================================

Release 1.3 (commit cb8acdb) draws 32.86 mW at 1.0 GHz and 39.07 mW at 1.2 GHz on the sustained window of the workload, against the goals of 31.7 and 37.7 mW. The SRAMs count 20.24 and 24.03 mW whatever the logic does, so the cut must come out of the logic's 12.62 and 15.05 mW. Before any change, ``make power_breakdown`` read sign-off's per-instance power, its activity annotation and the routed DEF of sign-off run 33 at both grades (``scripts/power_breakdown.py``). The tables below are its output, and at both grades its kinds add up to the run's ``power_mw`` and reproduce sign-off's own clock, sequential and combinational figures to the microwatt.

.. list-table:: Release 1.3 by kind (mW, sign-off run 33)
   :header-rows: 1

   * - kind
     - 1.0 GHz
     - 1.2 GHz
     - release 1.2 at 1.0 GHz
   * - clock tree buffers and gates
     - 3.307
     - 3.946
     - 3.012
   * - flop clock pins (estimate)
     - 4.645
     - 5.569
     - 4.600
   * - flop internal and data
     - 1.238
     - 1.472
     - 1.245
   * - lockup latches
     - 0.048
     - 0.057
     - 0.049
   * - combinational
     - 2.707
     - 3.208
     - 2.274
   * - hold-repair buffers
     - 0.053
     - 0.062
     - 0.027
   * - other repair buffers and remapped logic
     - 0.618
     - 0.730
     - 0.281
   * - logic
     - 12.616
     - 15.045
     - 11.489
   * - SRAMs
     - 20.242
     - 24.029
     - 20.223
   * - total
     - 32.857
     - 39.074
     - 31.711

The release 1.2 column is the layout that release 1.2's ``kobellite_dfu`` configuration signs off, run through ``signoff run --only power`` at commit 5bf091a. Cell leakage in these runs is sign-off's state-dependent figure: 0.229 mW in SLVT cells, 0.090 in LVT and 0.081 in RVT, 0.399 mW in all (release 1.2: 0.171 mW, no SLVT). The flavour count at SS of ``make cell_flavours`` (526.9 against 204.2 uW) is a different method and is not mixed with these.

The flop clock pins are the largest item. A flop on the ungated core clock whose output never changes still draws 0.955 uW at 1.0 GHz (RVT ``SDFHx1``, the median of 1,617 such flops; 1.043 uW in LVT and 1.267 in SLVT), which is the internal power of its clock pin. 4,839 of the 11,776 flops sit on the root clock (the plan's figure of about 6,150 was too high). The load duty, the share of the window's 90,840 cycles in which a register group takes a new value, was counted for each of the 368 root-clock groups by the locked testbench on the RTL with a generated probe bound in, and every count lies between the toggles of the group's busiest flop and the sum of its flops' toggles in sign-off's own annotation. 243 groups with 2,125 flops load in fewer than 1% of the cycles, and their clock pins draw 2.00 mW at 1.0 GHz.

.. list-table:: Root-clock groups with low load duty, release 1.3 (1.0 GHz)
   :header-rows: 1

   * - group
     - flops
     - clock pins (mW)
     - highest duty
   * - memory collars' ``pin_write_data`` (ten macros)
     - 1,184
     - 1.109
     - 0.051
   * - feature buffers' ``assembly`` bytes
     - 384
     - 0.346
     - 0.007
   * - ``u_regs.staging`` words
     - 256
     - 0.244
     - 0
   * - sequencer positions, stripe and slot flags
     - 192
     - 0.176
     - 0.008
   * - operand select ``f2_result`` and ``head_operand``
     - 128
     - 0.115
     - 0.047
   * - output stream beat fields
     - 52
     - 0.053
     - 0.004
   * - unpacker beat and lanes
     - 57
     - 0.052
     - 0.008
   * - register port response
     - 33
     - 0.032
     - 0
   * - frame count and geometry
     - 36
     - 0.034
     - 0
   * - all
     - 2,322
     - 2.162
     -

The busiest groups (``weight_word``, the MAC columns' operands, products and accumulators, the requantizer's pipeline) load in 53 to 99% of the cycles and gain nothing from a gate.

Levers, in order
----------------

1. Clock gating of the groups above, each with the condition that already selects its load, opened by ``scan_en`` and in reset only by its own registers' reset. Expected saving: their clock pins less their duty, 2.14 mW at 1.0 GHz and 2.56 mW at 1.2 GHz, plus the leaf wires and buffers that no longer toggle, less the new gates' own clock pins (85 gates at about 1.2 uW each, 0.10 mW at 1.0 GHz and 0.12 mW at 1.2 GHz). No lockup latch is expected to be added for power, since a chain already changes branch at every gate tile, and the latches draw 0.048 mW in all. The saving is more than twice the 0.90 mW of dynamic power that the 1.2 GHz goal asks for (design review P4), so it alone is expected to meet both goals.
2. Threshold-voltage recovery on the routed database, for leakage: the SLVT cells hold 0.229 mW of the logic's 0.399 mW. Swapping most of them to LVT is expected to give back 0.1 to 0.2 mW at both grades, the same figure at each.
3. Sizing down: the repair's buffers and remapped logic draw 0.618 mW and the hold buffers 0.053 mW. Taken only as far as the threshold stage's repair allows, with no separate step planned.
4. Data gating: not taken. The combinational power (2.71 mW) sits mostly in the MAC columns, whose operands load in 94% of the cycles, so little of it goes on results that are discarded.

The cut is sized against both goals. With lever 1 alone at its expected figure, 1.0 GHz comes to about 30.8 mW and 1.2 GHz to about 36.6 mW, inside 31.7 and 37.7 mW. Not measured here: the duty of groups already behind a gate, and the power of the reg_clk and tap_tck domains, which stand still in the window.
