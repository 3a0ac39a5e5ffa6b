27 Closure of the 1.2 GHz grade: the output buffer's count, and spare flops on their nearest flop's leaf
==========================================================================================================

The trial placement of record 26 was taken through the tree, routing and the routed repair stage (run 28), and sign-off's slack, clock, electrical and constraint checks were run on it at 1.2 GHz (``signoff run signoff/kobellite_dfu_1200mhz.toml --only slack,clocks,electrical,sdc,constrained,exceptions``). All passed, with little to spare at one port::

    PASS  slack        96 of 96 items passed
    PASS  clocks       38 of 38 items passed
    figures: period_ns=0.833 setup_slack_ns=0.005082 hold_slack_ns=0.010679
    0.0051 Startpoint: m_axis_tready (input port clocked by clk) | Endpoint: u_out_stream.count[1]$_SDFFE_PP0P_
    0.0113 Startpoint: m_axis_tready (input port clocked by clk) | Endpoint: u_out_stream.count[0]$_SDFFE_PP0P_
    0.0125 Startpoint: u_mac_array.g_column[3].u_column.product[82]$_DFF_P_ | Endpoint: u_mac_array.g_column[3].u_column.tree[16]$_DFF_P_

The worst path, in every mode at SS, ran from ``m_axis_tready`` after its 550 ps budget through seven cells to the output buffer's count (195 ps of logic): the pop term, then the count's increment and decrement and their choice. It is the class that the plan's lever on the output stream names. The count now takes ``m_axis_tready``, through the pop term, only as the select of a multiplexer between two next counts made from the push term without it (run 29). The testbench passed its twelve runs at 1.0 and at 0.833 ns, and the mutant check drew the same six survivors as release 1.2, catching 26 of 30 and 18 of 20 (``signoff run signoff/kobellite_dfu.toml --only lock,design,bench,coverage,mutants``, coverage 3 of 3). The other levers were not taken, because no other class came near: the next paths were the MAC column's product and tree stages at +12.5 to +15.8 ps, and the reset mask to ``m_axis_tvalid`` was at +92.4 ps.

Run 30 added the spare flops' clocking (Kobellite-DFU plan, Spare cells) to the layout of run 29. The tree stage moved 17 of 109 spare flops to the leaf of their nearest flop on the ungated core clock. Sign-off's checks gave setup +23.0 ps and hold +9.3 ps at 1.2 GHz, with the clocks check passed, but the project's scan check failed on five spare flops:

::

    spare flops: 109 free, 5 of them off the leaf of their nearest flop, farthest 27.97 um
    FAIL: spare flop spare_101_flop is clocked from clknet_leaf_165_clk, not from the leaf of its nearest flop 16.36 um away (clknet_leaf_99_clk)

The clock repair and the routed repair stage had moved cells and split leaves after the tree stage had chosen. The routed repair stage now chooses again on the routed layout, and once more after its own placement, and routes the changed leaf nets again (run 31). It moved five spare flops and then none, and the scan check passed with 0 of 109 off their nearest flop's leaf.

.. list-table:: Runs 28 to 31, the flow's own timing after the routed repair stage and sign-off's where it was run, SS for setup and FF for hold
   :header-rows: 1

   * - run
     - change
     - setup, flow (ps)
     - hold, flow (ps)
     - setup, sign-off (ps)
     - hold, sign-off (ps)
   * - 28
     - SLVT allowed, 833 ps
     - +2.4
     - +10.9
     - +5.1
     - +10.7
   * - 29
     - the count's select
     - +25.0
     - +8.9
     - not run
     - not run
   * - 30
     - spare flops in the tree stage
     - +19.8
     - +8.7
     - +23.0
     - +9.3
   * - 31
     - spare flops again in the repair stage
     - +19.8
     - +8.7
     - record 28
     - record 28

Global routing ended with 3 tracks of overflow on as many gcell edges in run 29 and 4 in run 31, out of 4,527 after the first routes, and detailed routing ended each with no violation. On the layout of run 31 the project's clock check gave 288.2 ps of insertion and 32.0 ps of skew at SS, and 177.6 ps and 23.4 ps at FF, in every mode. The chains are 725 and 726 flops long with 1,478 lockup latches, and scan chain wire is 3.71% of routed signal wire. ``make cell_flavours`` counts the threshold flavours against release 1.2, rebuilt from its commit (base check passed):

.. list-table:: Cells by threshold flavour, routed, leakage at SS from Liberty (0.63 V, 100 C)
   :header-rows: 1

   * - layout
     - RVT
     - LVT
     - SLVT
     - cells
     - cell area (um2)
     - cell leakage (uW)
   * - release 1.2
     - 39,446 (88.6%)
     - 5,059 (11.4%)
     - 0
     - 44,505
     - 7,916.5
     - 204.2
   * - run 31
     - 36,964 (81.8%)
     - 4,424 (9.8%)
     - 3,779 (8.4%)
     - 45,167
     - 7,989.1
     - 526.9

The SLVT cells, 8.4% of the cells, give 62% of the cell leakage, which is 2.6 times release 1.2's. No swap back to slower flavours was tried, since the worst setup slack at 1.2 GHz is some 20 ps. The macros' leakage (1,289 uW in their typical views) is an estimate and the same in both.
