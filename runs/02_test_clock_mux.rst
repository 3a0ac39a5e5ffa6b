02 Test clock mux under case analysis
=====================================

The first placement of the full design missed the clock by 3.25 ns:

::

    Startpoint: reg_rst_n (input port clocked by reg_clk)
    Endpoint: u_reset_sync_reg.stage_2 (recovery check against rising-edge clock clk)
    worst slack max -3247.90
    tns max -147726.05

The register port domain was timed against ``clk`` in the functional mode, although the test mode register's case analysis selects ``reg_clk``. Synthesis builds the mux of ``dfu_clock_mux`` as an ``OA222`` with a redundant term (``clk | reg_clk``), so with the select constant the deselected clock still has a timing arc to the output. Every port of the register port, with its 4 ns budget on ``reg_clk``, then met a 1 ns crossing bound to ``clk``.

Each mode's constraints now stop the deselected clock at the mux output (``clk`` in func and BIST, ``reg_clk`` in shift and capture), which gives the timing that the case analysis intends. check_setup still reports 62 register port pins with two clocks, because that check ignores the stop. A mux built from kit cells (an inverter and an ``AO22``) in the RTL wrapper resolves under case analysis alone; a trial with that wrapper placed with no such warning and WNS +8.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - mux as synthesized
     - -3,248
     - -147,726
   * - deselected clock stopped at the mux
     - -154
     - -6,820

The early sign-off run on the placed DEF then passed lock, placement, sdc, constrained and exceptions in all four modes. Whole-run timing, crossings and the multiple-clock warning were not judged by it.
