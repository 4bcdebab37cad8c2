Placement on the 45% outline (runs place-12 and place-13)
==========================================================

The first routed layout (route-4b) ended at 52.6% utilization on a core sized
from the plan's 530,000 um2, and its bank channels held the accumulator
buffers at up to 98% of a 50 um bin, where detailed routing stalled. Both runs
here place the frozen RTL on the outline derived in the specification's
Floorplan section, with 8 threads in the flow's work area::

    Floorplan derivation
      netlist cells                    680908 um2, grown by 1.382
      final cells and taps            1002598 um2
      8 SRAMs of 416.54 x 683.10 um     2276308 um2
      core at 45% utilization        7286457 um2
      strip height 1240.00 um: 447 rows, core height 1215.84 um
      core width 5993.34 um, die 6013.58 x 1240.00 um, aspect ratio 4.85
      macro row from x = 640.00, bottoms 31.32 um above the core, 911.02 um free at the east end

Channels are 220 um and gaps 80 um. The placer's routability inflation stayed
at +15.3% with the 1.5 bound.

place-12: buffers spread by rank on each axis
---------------------------------------------

``flow/channels.tcl`` spread each buffer's cells by rank along x and y
separately. Placed timing at ss with ideal clocks was -0.22 ns WNS and
-0.24 ns TNS. The densest 25 um bins after legalization were still in the
channels (100% in bank 0's). Spreading each axis alone keeps the placer's
clusters, since a group that is close in x is also close in y. One clock's
chains also came out at 1,593 to 1,595 flops, because a synchronizer's first
stage brings its follower along and the bands were cut by leader count.

place-13: strips at 30%
-----------------------

The buffers are now cut into strips of equal count by height, about four rows
each, and spread by rank across each strip, at a local density of 30%, and the
scan bands are cut by the flops that they carry. The channels after
legalization:

.. list-table::
   :header-rows: 1

   * - channel
     - cells
     - area, um2
     - share of the channel
     - densest 25 um bin
   * - bank 0
     - 3,887
     - 19,430
     - 12.9%
     - 79%
   * - bank 1
     - 5,461
     - 29,078
     - 19.4%
     - 72%
   * - bank 2
     - 6,250
     - 35,827
     - 23.8%
     - 85%
   * - bank 3
     - 5,890
     - 37,312
     - 24.8%
     - 84%

The densest 50 um bin is at 70% (bank 2), against 96% in route-4b's
placement. About half of each channel's cells are not the buffers' own: resolve's
read stage and the bank's forwarding logic settle there in global placement.
Placed timing at ss with ideal clocks is 0 ns WNS and 0 TNS, chains hold 1,593
or 1,594 flops on ``clk``, and the placed design has 118,217 cells of
830,584 um2 and 78,448 um2 of taps, 43.7% of the core with the SRAMs. The
floorplan check passes with the cell count open.

route-5: routing of place-13
----------------------------

The cts-10 tree on place-13 routed globally with no overflow at 15% on met2
to met4::

    met1           1267425        304380           24.02%             0 /  0 /  0
    met2           1128628        228164           20.22%             0 /  0 /  0
    met3            813467        132121           16.24%             0 /  0 /  0
    met4            528245         33139            6.27%             0 /  0 /  0

Antenna repair after global routing inserted 465 jumpers and 1,726 diodes,
and repair at global-route parasitics left -0.10 ns WNS and -1.17 ns TNS at
ss. Detailed routing began at 106,840 violations and stood at 72,992 after
three iterations (about 15 minutes each with the machine shared), when the
run was stopped for the smaller netlist of place-14. Global routing used so
little of each layer that the next run keeps more of met1 and met2 free
(45% and 35%, then 20% and 15%), so that detailed routing starts from fewer
conflicts.
