07 Scan wire on the routed layout
=================================

Run 04 put the chains' wire at about 5.8% of signal wire, from the Manhattan distance between each scan input and its driver after placement (18,567 um against 320,360 um). That measure counts every link in full, although a flop's output net also feeds its functional loads, and the router takes the branch to the next scan input along the functional wire wherever it can.

The routed measure (``scripts/scan_check.py``) traces each net's wires from the DEF and counts only the wire that serves scan loads alone: the whole net where the driver feeds nothing but scan inputs, lockup latches or a scan output, and otherwise the wire that the net would lose without its scan loads. On the layout with the port buffers:

::

    chain lengths: 724 to 725 flops, spread 0.14% of the longest (limit 1%)
    scan chain wire: 13295 um of 382163 um of routed signal wire, 3.48% (limit 4%)
    scan enable wire: 11752 um, 3.08% (not judged)

.. list-table::
   :header-rows: 1

   * - part of the chain wire
     - links
     - wire (um)
   * - branches from a functional net to the next scan input
     - 9,555
     - 8,825
   * - into lockup latches, from functional nets
     - 2,035
     - 1,372
   * - out of lockup latches
     - 2,042
     - 1,731
   * - nets that carry scan alone (chain ends, scan ports, hold buffers)
     - 267
     - 1,367

The 160 clock gate groups are interleaved with flops on the root clock, so the order pays 2,042 lockup latches, and the wire around them is 23% of the chain wire. A link along the functional wire costs 0.9 um on average, since the order follows the placement row by row within each of the 16 strips. The chains stay under the 4% target without a change to the order or to the clock gating.

The scan enable's buffer tree (11,752 um for 11,751 pins) is not part of the chains and is reported apart. Counted together with the chains, scan would be 6.6% of routed signal wire. A shorter enable tree would need fewer gated registers or fewer scan flops, which the design does not allow, so this figure is left as it stands.
