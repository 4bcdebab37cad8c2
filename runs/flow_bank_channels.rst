Accumulator buffers in their bank channels
==========================================

Three placements tried to keep each accumulator buffer in its half of the
bank channel, beside its SRAM's read pins, after fences failed in the global
placer (see the placement settings record). All three read the RTL of commit
69d9d0e (108,963 cells, 0.678 mm2 before scan, 11,215 flops) and run the same
flow otherwise. ``flow/channels.tcl`` runs after global placement, and
``repair_design``, setup repair and legalization follow.

First try: clamp to the channel
-------------------------------

Every cell outside its box was put on the box's edge. Legalization then had
piles to undo::

    max displacement          213.8 u

and the sum registers got worse than before (-3.88 ns at ss). In the worst
path the read data from ``dout1`` passes an ``o21ai_1`` and a ``nor2_1`` with
1.1 ns slews, left small by a resizer that had sized them before the move.

Second try: keep the order
--------------------------

Along each axis a group that fits is shifted into its box, and a wider group is
scaled down to it, so the cells keep their order and no pile forms. The
placer's buffers on the moved nets were removed by name. Setup came to -0.602
ns at ss, on eight sum bits of ``bank[0]``'s buffer 1. Their read data still
passed four buffers (1.19 ns) named under ``bank[0].u_accumulator_bank``,
which the name match had missed, so they stayed at their old places.

Third try: follow the buffer chains
-----------------------------------

From every moved cell's nets, whole chains of the placer's buffers are now
followed, in any module, and each buffer is taken out by joining its output
net's loads to its input net (981 buffers here). ``remove_buffers`` is not
used, because it strips every buffer in the design when its names match
nothing.

.. list-table:: Detailed placement, functional SDC
   :header-rows: 1

   * - figure
     - no move (run 2)
     - clamp
     - order kept
     - chains out
   * - setup WNS, ss
     - -1.63 ns
     - -3.88 ns
     - -0.602 ns
     - +0.036 ns
   * - setup TNS, ss
     - -14.1 ns
     - -62.2 ns
     - -3.1 ns
     - 0.0 ns
   * - setup WNS, ff
     - +2.05 ns
     - +1.89 ns
     - +2.81 ns
     - +3.08 ns
   * - hold WNS, ff (ideal clocks)
     - +0.049 ns
     - +0.051 ns
     - +0.050 ns
     - +0.050 ns
   * - largest legalization move
     -
     - 214 um
     - 187 um
     - 245 um
   * - global-route overflow (trial)
     - 32,373
     -
     - 78
     - 0

The last run's worst path is still a sum register
(``bank[0].u_accumulator_bank/u_buffer1/sum[25]``, +0.04 ns), and the shift
mode has 14 ns of setup slack. The coverage output slice sits 145 um from the
east edge and 104 um up, and the floorplan check passes all but utilization
(50.6% placed, for a target of 45% on the final layout).

The global-route trials ran on the placed database in a separate session and
are no part of the flow. In run 2 most overflow lay over the SRAMs, on nets of
accumulator buffers whose cells were on both sides of a macro. With the layer
adjustments 0.45, 0.35, 0.2 and 0.1 on met1 to met4, the last placement stopped
FastRoute itself::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (36, 77) usage=65535 limit=3000

and with 0.2 on every layer it routed in 16 s with no overflow and 6.04 m of
wire. The routing stage should start from the stock 0.2.

Not checked here: the clock tree, hold after the tree, detailed routing. The
scan chains are not stitched yet, so the scan data inputs take their own
flop's output.
