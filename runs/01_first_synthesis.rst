01 First synthesis
==================

The full RTL was synthesized flat at the SS corner with the LVT and RVT cells, registers kept under their RTL names and polarity, and the functional constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 36,042
   * - registers
     - 11,645 (11,591 to be scanned)
   * - clock gates
     - 160 ``ICGx1``
   * - area, cells and macros
     - 14,914 um2 (5,681 and 9,233)
   * - cells by flavour
     - RVT 92.5%, LVT 7.5%, SLVT none
   * - estimated slack at 1.0 GHz
     - -94 ps, from ``u_out_stream.read_pointer`` to ``m_axis_tdata[24]``

The cell count is about 30% under the plan's 52,000, while the register count is within 3% of its 11,300. The largest misses of the estimate are the output stream, whose outputs pass logic after the read pointer within the 450 ps that the 550 ps budget leaves, and the requantizer's 41-bit sum (-31 ps).

From this area and the scan flops' larger cells, the floorplan stage derived a core of 173.61 um square (die 177.93 um) at 53.0% starting utilization:

::

    cells 6737.3 um2, macros 9232.9 um2, core 173.610 x 173.610 um

Synthesis times no hold, and its slack rests on its own wire estimate.
