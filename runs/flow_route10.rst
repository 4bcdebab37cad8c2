Final base layout (runs route-9 and route-10)
============================================

Three changes went into the flow after route-8e and sign-off run signoff-3.

Synthesis maps every array to one register per word before coarse synthesis.
Yosys had joined the three two-bit words of the crossbar's ``granted_bank``
into one six-bit word, so words 1 and 2 lost their RTL names. The rtl check
then paired nothing around that register, and the failure spread to 493
registers in units that synthesis had not changed (signoff-3). With the change
the check passes on the synthesized database and on the placed database with
the scan chains stitched, where 16 of 34,473 compare points rest on random
runs. Synthesis gives 88,996 cells against 89,311.

Clock nets are routed on met3 and met4, the layers whose resistance the tree
builder assumes (``set_wire_rc -clock -layer met3``). On route-8e, where they
used every layer, the tap buffers and the builder's first buffers drove 16 to
25 loads at 0.56 to 0.61 ns of slew at ss, and 108 tree pins were over the
SDC's 0.45 ns clock-path limit. A tap that no sink is nearest to is removed
with its feed and repeaters (``clock_tap_east_4`` over bank 3 drove nothing on
route-8e).

Detailed routing runs two antenna rounds. On route-8e the first two rounds
took the nets over the ratio from 338 to 137 and then 96, each routed to zero
violations, and three more added 1,262 diodes and left 71 nets and 97 router
violations.

route-9 ran these clock changes on route-8e's netlist and placement: global
routing had no overflow (met3 23.4% and met4 12.9% used) and detailed routing
reached zero violations before the antenna rounds. It was stopped there for
route-10, which carries the synthesis change as well.

.. list-table:: route-10
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 98,254 cells (98,675 in route-8e)
   * - tree
     - WNS -0.09 ns, TNS -0.28 ns at ss with placement parasitics
   * - global routing
     - no overflow; met1 28.1%, met2 26.8%, met3 23.2%, met4 12.3%
   * - detailed routing
     - zero violations; antenna rounds at 115 then 61 nets (849 diodes in the
       second), both routed to zero violations
   * - flow's final report
     - WNS -0.60 ns, TNS -1.64 ns (the flow's own extraction)
   * - run time
     - 1 h 54 min from synthesis to GDS on 8 threads

The SRAM input nets among the antenna misses gain nothing from more diodes.
On route-8e one address net carried 51 diodes beside the macro's pin and still
failed the side-area ratio on met4 against 400: the check gave the diodes no
credit on that net's 167 um met4 piece. The cause has not been found.
