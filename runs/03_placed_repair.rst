03 Setup repair after placement
===============================

With the mux resolved, the worst paths ran from the weight store's bank select to all 256 bits of the weight word:

::

    u_weight_store.bank_pipe_2/QN (SDFHx1)
    rebuffer1821, fanout3016, rebuffer2654, ... fanout3144 (BUFx2, 12 stages)
    u_weight_store.weight_word[46]/D     slack -153.54

The design repair, run for slew, capacitance and a fanout limit of 24, had strung the select's buffers in a chain. A setup repair after legalization rebuilt those trees and swapped 2,898 cells between the LVT and RVT flavours.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS (ps)
     - -154
     - +29
   * - TNS (ps)
     - -6,820
     - 0
   * - utilization
     - 55.5%
     - 55.6%

After the repair the design holds 40,221 cells besides taps and macros, 11.0% of them LVT and none SLVT, with 2,071 lockup latches among them.

Clocks are ideal, so the 350 ps insertion and its skew are not in these figures yet, and the weight banks' view is typical only, with its 10% derate. Hold (-3.5 ps, ideal) is left to the clock tree stage.

The fanout limit of 24 itself caused the chains: without it the design repair buffers for slew and load alone, inserts far fewer buffers, and the setup repair ends at WNS +40 ps, TNS 0, 16,729 um2. The scan enable then reaches its 11,751 pins through 466 buffers in 14 levels, largest fanout 97, which is slow but well inside the 10 ns shift cycle.
