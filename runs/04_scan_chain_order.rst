04 Scan chain order
===================

The 11,591 scan flops sit on 160 clock gate outputs besides the root clock. The largest gated groups are the window registers (192 to 384 flops each, spread over about 50 um) and the requantizer's bias and scale registers (21 to 24 flops per channel), all interleaved with flops on the root clock. Each chain takes one of 16 strips of the die, up its western half and down its eastern half, so that both ends lie at the south edge. Within a strip the flops are ordered in bands 1.08 um high, and a flop on the current clock net within the next few of the path is taken first.

.. list-table::
   :header-rows: 1

   * - look-ahead
     - lockup latches
     - scan wire (um)
   * - 1
     - 5,855
     - 13,172
   * - 8
     - 3,033
     - 16,342
   * - 16
     - 2,351
     - 17,749
   * - 32
     - 1,819
     - 19,907

Scan wire is the Manhattan distance from each SI pin to its driver, after the cells were placed again with the chains in place. That second placement took 32 look-ahead from 29,476 um to 19,907 um. Keeping each small clock group whole at its centre gave 221 lockup latches but 60,335 um, since the groups are spread.

A look-ahead of 16 was kept. On the current netlist it gives 2,071 lockup latches and 19,633 um after detailed placement, against a placement wirelength of 321,519 um. That is about 6% of signal wire, over the specification's 4%, even with every change of clock net allowed. Coarser clock gating of the parameter table, or fences that keep each gated register bank together, would shorten it; neither was tried.
