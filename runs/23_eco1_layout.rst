23: ECO 1 on the release 1.1 database
=====================================

ECO 1 adds STATUS.output_stall and STATUS.input_late in the metal layers of release 1.1 (Kobellite-DFU specification, ECO 1). The base is rebuilt by make from the committed scripts and checked against ``tools/base_1_1.txt`` before the change runs: the routed DEF and netlist equal the digests of the 1.1 build (``5cebcc82e198`` and ``f1886f1804db``), with the same synthesis and layout versions and 6 threads. A DEF with one cell moved by a site fails the check (planted fault ``moved_base_cell``).

The change joins 30 spares of the 1.1 layout: ``spare_63_flop`` and ``spare_64_flop`` as the status flops, and 28 spare gates (NAND2, NOR2, inverters and AOI22) for the set, clear and read logic. Only the 63 nets whose pins changed are routed, 30 new and 33 of the base, in a scratch session in which every other net is a special net with its 1.1 wires, and their wiring is spliced into the base DEF. Each stage run took about a minute.

Tries
-----

The first mapping joined each read bit to the response register's D through an AOI22 and an inverter. The stage's own timing missed setup by 10.7 ps in capture mode, where the register port is clocked from ``clk``, on the path from ``u_regport.request_address[0]`` through the read multiplexer to ``u_regport.response_data[3]``, which had about 68 ps in 1.1::

   58.46 1111.74 ^ _41446_/Y (AO32x1_ASAP7_75t_L)
   47.23 1158.97 v spare_74_aoi22/Y (AOI22x1_ASAP7_75t_R)
   30.52 1189.49 ^ spare_63_inv/Y (INVx1_ASAP7_75t_R)
        -10.74   slack (VIOLATED)

The read bits now join with an inverter and a NAND2. The second try placed those two gates in a spare group 12 um from the register and missed by 3.8 ps. The spare placement then counted the read path's nets ten times over and placed their gates first, which put them in the group next to the register (``spare_63_inv`` and ``spare_63_nand2`` for bit 3, ``spare_64_inv`` and ``spare_64_nand2`` for bit 4). The stage's own timing then gave +28.8 ps of setup and +10.2 ps of hold, against +30.4 ps and +10.3 ps for the 1.1 layout in the same analysis.

The hand-off views of the ECO layout first came out with no signal pin in the abstract: the abstract script dropped everything after the first supply pin, and a database read from DEF lists the supply pins first. The script now drops only the supply pins' own blocks. The 1.1 abstract stays byte-identical.

The floorplan check on the ECO's routed DEF failed every chain, since it counts a change of clock net without a lockup on the placed design's clock nets, and the routed layout has leaf nets. The ECO moved no cell, so the placed-design check reads the base's placed design with no spare in use, and the scan check of the routed layout takes the ECO's chains.

Sign-off of the layout
----------------------

``signoff run signoff/kobellite_dfu_eco1.toml --only size,equiv,rtl,structure,crossings,frozen,placement,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals`` (run ``eco1_logic``) passed every check it ran but goals, whose only miss was the bench's frame rate, which that run leaves out::

   PASS  frozen       13 of 13 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  slack        96 of 96 items passed, 565 s
   PASS  rtl          7 of 7 items passed, 1112 s
   figures: setup_slack_ns=0.040013 hold_slack_ns=0.010403

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 21)
     - ECO 1 (run eco1_logic)
   * - setup, worst
     - +40.1 ps
     - +40.0 ps
   * - hold, worst
     - +10.4 ps
     - +10.4 ps
   * - clock skew
     - 24.2 ps
     - 24.0 ps
   * - routed wire
     - 382,221 um
     - 382,760 um
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 63

``make eco1_report`` gives the layers of the rerouted nets before and after: M1 to M5 with V1 to V4 (nine masks). V5 and M6 to M9 are held, and sign-off's frozen check finds them unchanged. M5 changes because six base nets that the change reads or joins had M5 wires in 1.1 (the output space term, the issued flag, the STATUS address decode, the datapath reset, the core reset and one scan enable net), and a net that gains a pin is routed whole again. 538 um of wire was added; the longest new net, ``eco1_read_load``, is 38.4 um.

The project's checks of the ECO layout (``make eco1_checks``) passed the clock check in every mode at SS and FF, the scan check (16 chains of 725 to 727 flops, spread 0.28%, 1,519 lockup latches, chain wire 3.48%), the scan shift of every chain, the STIL replay (23,283 compares), the four-state simulation, the six BIST runs through the TAP on the routed netlist, and the whole frame on the patched RTL. The floorplan check failed there as described above, and passed once it read the base's placed design.

The patched testbench was also run on the 1.1 RTL, where bits 3 and 4 read 0: five of its twelve runs failed, for example ``backpressure +seed=1`` with "input pause of 400 cycles: read of 02 expected 00000012, got 00000002", so its set checks fail on a design without the change.
