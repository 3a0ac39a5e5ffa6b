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

The look-ahead was then replaced by a 2-opt pass over each chain, which reverses a stretch of up to 60 flops where that shortens the path, and counts a change of clock net as a given length of wire. Measured on the same placement before the second placement, it beats the look-ahead at every point:

.. list-table::
   :header-rows: 1

   * - order
     - lockup latches
     - scan wire (um)
   * - look-ahead 16
     - 2,071
     - 25,154
   * - 2-opt, clock change worth 2 um
     - 3,078
     - 15,519
   * - 2-opt, 5 um
     - 1,999
     - 18,661
   * - 2-opt, 10 um
     - 1,615
     - 21,274

After detailed placement the three 2-opt orders give 16,395, 18,567 and 20,398 um. A clock change worth 5 um was kept: 1,999 lockup latches and 18,567 um of scan wire, against a wirelength of 320,360 um after the second placement. That is still about 5.8% of signal wire, over the specification's 4%, and even the order that ignores clock nets (5,660 lockup latches, 13,432 um before the second placement) only reaches it. The gated register banks are spread over the die, so a shorter chain needs either coarser clock gating of the parameter table and windows, or fences that keep each gated bank together. Neither was tried, and the measure here (Manhattan distance from each SI pin to its driver, on placement) stands in for the routed one.
