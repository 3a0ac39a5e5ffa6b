05 Clock tree and routing
=========================

The placed design was taken through the clock tree, timing repair in every mode, routing and extraction for the first time. The tree is built in the capture mode, where the test clock mux passes ``clk``, so that the register port branch behind the mux is balanced with the core. Its root buffer stands at the south clock pin and drives a trunk on M5 and above to the first branch, 4.9 um from the die centre:

::

    [INFO CTS-0018]     Created 861 clock buffers.
    [INFO CTS-0102]  Path depth 5 - 6
    [INFO CTS-0901]  Latency 234.3 - 256.8 ps, skew 22.5 ps, largest slew at a register 46.0 ps, wire 41325 um
    trunk clkbuf_0_clk to clkbuf_leaf_0_clk at 4.9 um from the die centre

The ten SRAM clock pins, each behind its wrapper's clock gate, came out within the spread of the flops (229 to 272 ps with derates at SS) without being taken off the tree, so the builder's own balancing of gated branches was kept.

The constraints were then read again with the tree in place, and setup and hold were repaired in all four modes at SS and FF in one session, with 10 ps of margin beyond the constraints' uncertainty. Hold repair found 1,043 failing endpoints, most of them scan inputs in the shift mode, and inserted 1,906 buffers. The shift mode is repaired with ``scan_en`` free, because the timer passes no edge through a clock gate whose test enable is held at 1.

Global routing on M2 to M7 ended with no overflow (the first routes overflowed 4,326 tracks), and detailed routing closed in 5.9 s of wall time:

::

    Total          4850669        666067           13.73%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 4420.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The first routing run left one violation on M5 at the clock pin, which stood between two M5 tracks and half outside the die. The pin is now placed on the track nearest the middle of the south edge, with its whole shape inside the die.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - area (um2)
   * - detailed placement, functional mode, ideal clocks
     - +31.6
     - 0
     - +13.7
     - 16,695
   * - after the tree and repair
     - +30.3
     - 0
     - +10.1
     - 17,089
   * - global route
     - +26.6
     - 0
     - +10.8
     - 17,144
   * - routed and extracted
     - +25.2
     - 0
     - +10.4
     - 17,144

The project's clock check on the routed layout gives an insertion of 258 ps at SS in every mode, with 27 ps of skew in the functional and BIST modes and 34 ps in the scan modes, where the register port's flops join the core tree. Slack is the worst over all modes and both corners, on the flow's own extraction.
