26 Trial placement of the 1.2 GHz grade
========================================

The first layout of the grade is release 1.2's function in RTL (commit 62026e8), synthesized and placed with the release 1.1 scripts and settings and three changes: the core clock at 833 ps in the constraints of every mode but shift, the SLVT cell libraries beside the LVT and RVT ones in synthesis and layout, and the SLVT fill cells. Nothing in the RTL was changed for timing. The placed design was timed by ``make timing_margin_placed``: SS, wires estimated from the placement, ideal clocks, scan flops and clock gates in place, the constraints' derates and uncertainty, and each class split by the register groups at its ends.

Synthesis gave 36,424 cells, 11,667 of them registers, in 15,012.6 um2 with the macros. Its own estimate put the clock 176 ps out of reach, on the output stream's read pointer through the data multiplexer to ``m_axis_tdata`` (FLOW-040, FLOW-046), so it aimed at what it could reach. The placed design disagrees with that estimate by a wide margin, because the estimate takes the worst port buffer and wire for every port.

::

    ok      starting utilization 0.533, target 0.53
    worst   setup   23.2     (func, capture and bist at SS)
    endpoints       setup   26279   0   0     (func: endpoints, under 15 ps, failing)

No endpoint fails at 833 ps in any of the three modes, and none is within 15 ps. Placement's repair met the clock with SLVT cells on the paths that needed them: 3,102 SLVT cells (7.5%), 4,322 LVT and 33,669 RVT (``make cell_flavours_placed``).

.. list-table:: Placed setup slack at SS and 833 ps against the plan's estimate from the 1.0 GHz records, worst of func, capture and bist
   :header-rows: 1

   * - class (start to end)
     - endpoints
     - plan's estimate (ps)
     - placed (ps)
   * - ``m_axis_tready`` to ``u_out_stream.count``
     - 2
     - -61
     - +23.2
   * - requantizer multiply, ``sum_multiplier`` to ``partial_low``
     - 26
     - -90 to -135
     - +31.6
   * - MAC column, ``operand_column`` to ``product``
     - 436
     -
     - +35.2
   * - MAC column accumulator loop
     - 15
     -
     - +36.4
   * - MAC column, ``product`` to ``tree``
     - 76
     - -133
     - +41.0
   * - register port read multiplexer in capture, ``request_address`` to ``response_data``
     - 32
     - about -99
     - +45.6
   * - synchronized BIST mode through the reset mask to ``m_axis_tvalid``
     - 1
     - -16
     - +58.0
   * - read pointer to ``m_axis_tdata``
     - 26
     -
     - +67.8

Since the report shows no failing class, none of the plan's RTL levers was taken at this point: the adder tree and the requantizer's multiply keep their stages, the output buffer and its reset mask are as in release 1.2, and the register port's read data gets no further register. The threshold-voltage lever alone carries the grade, at the cost in leakage that record 27 gives. The placed slack is judged again after the clock tree and routing, where the clock's skew and the port registers' place in the tree come in.
