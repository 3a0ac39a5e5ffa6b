28 Sign-off of release 1.3 at both grades
=========================================

``make signoff SIGNOFF_ARGS=--record CPUS=0-11 THREADS=6 SIGNOFF_JOBS=11 CHECK_CPUS=12-14`` ran on a clean checkout of fdc3898 with an empty build folder (sign-off run 32). The flow took about ten minutes to GDS, and the routed DEF and netlist came out with the digests of ``tools/layout_1_3.txt``, written from the integration build of run 31. The 1.2 GHz configuration ran first, then the 1.0 GHz one, on the same files, and the project's checks ran beside them::

    SIGNOFF PASS kobellite_dfu_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kobellite_dfu: 30 passed; not applicable: frozen, antenna, levels, record
    project checks: passed

.. list-table:: Sign-off figures of run 32 against release 1.2 (sign-off run 25)
   :header-rows: 1

   * - figure
     - release 1.2, 1.0 GHz
     - 1.3, 1.2 GHz
     - 1.3, 1.0 GHz
   * - setup slack (ps)
     - +40.0
     - +24.5
     - +191.5
   * - hold slack (ps)
     - +10.4
     - +9.3
     - +9.3
   * - clock skew, port skew (ps)
     - 24.0, not recorded
     - 32.9, 15.8
     - 32.9, 15.8
   * - power on the sustained window (mW)
     - 31.71
     - 39.07
     - 32.86
   * - of it in the SRAMs, estimate (mW)
     - 20.2
     - 24.03
     - 20.24
   * - leakage (mW)
     - not recorded
     - 1.69
     - 1.69
   * - static IR drop
     - 0.79%
     - 0.95% (6.0 mV)
     - 0.80% (5.0 mV)
   * - frame rate (fps)
     - 22.37
     - 26.85
     - 22.37
   * - cell area (um2), synthesized cells
     - 7,916.5, 36,671
     - 7,989.1, 36,434
     - 7,989.1, 36,434
   * - faults
     - 4 of 4 (ECO configuration)
     - 16 of 16
     - 15 of 15

The power rises by 1.19 times at 1.2 GHz against the same layout at 1.0 GHz, in the SRAMs (24.03 against 20.24 mW, their figures times the limits' 1.2) and in the logic (15.05 against 12.62 mW) alike, and the leakage is the same at both grades. Against release 1.2 at 1.0 GHz the new layout takes 1.15 mW more. The project's count puts 0.32 mW of that in the higher cell leakage at SS (526.9 against 204.2 uW), and the rest was not broken down.

The project's checks passed: the clock check (288.2 ps and 32.0 ps at SS, 177.6 ps and 23.4 ps at FF, every mode), the scan check (16 chains of 725 and 726 flops, 1,478 lockup latches, 0 of 109 spare flops off their nearest flop's leaf, chain wire 3.71%), the floorplan check, the drop-in check against release 1.2's abstract and feed points, the flavour count (8.4% SLVT), the identity check, the scan shift (790 shifts) and STIL replay (23,235 compares) of the routed netlist, the four-state simulation and the six BIST TAP runs of the routed netlist at 0.833 ns and at 1.0 ns, and the whole 640 x 480 frame on the RTL at 0.833 ns (26.858 fps measured, 308,403 checks, 0 errors).

The project's scan check read the scan enable tree as 28 um of wire in this run, because the repair had put a clock inverter at the tree's root, which the check's walk did not pass. The enable tree is not judged. After the fix, the same layout reads 15,128 um (3.84%), and chains and tree together 7.56%. The timing-margin analysis of the routed layout at 833 ps (``make timing_margin_grade``, run before this sign-off on the identical layout of run 31) found no failing endpoint and gave +24.5 ps at ``m_axis_tready`` to the count, +26.7 ps from the sequencer's issue step to the operand select, +26.8 ps in the MAC column's product stage and +29.4 ps in its tree stage, each at SS in capture. Any further gain at 1.2 GHz would come first from the output stream, whose budget leaves 283 ps inside the block, then from the MAC column's two stages together, which the carry-save lever of the plan would rebalance.

After the sign-off, ``make timing_margin`` ran at both grades on the same layout and compared its worst slack in every mode and corner with run 32's reports. Every figure agreed to the tenth of a picosecond: at 1.2 GHz +25.0 ps (func), +24.5 ps (capture) and +99.7 ps (shift) at SS and +9.3 ps of hold at FF, at 1.0 GHz +192.0 ps in func at SS. No endpoint fails at either grade. At 1.2 GHz no setup endpoint at SS is within 15 ps, while 153 hold endpoints at FF are (func).
