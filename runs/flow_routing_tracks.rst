Routing to the SRAM side pins (runs place-17 to route-8e)
=========================================================

These runs take place-16's netlist (units with slack mapped for area, 89,311
cells at synthesis) through a new floorplan, 8 threads, in ``build/flow``.

Floorplan: side pins on met4 tracks
-----------------------------------

route-7 stopped with 376 met4 violations at the SRAMs' side pins. The pins
are met4 shapes 1.06 um deep from the macro's edge and 0.38 um high, and on
the 0.46 um site grid bank 2's ``dout1`` centres stood 0.29 um off the met4
tracks, towards the macro's obstruction. The two sides' pin centres are
415.48 um apart, 0.56 um off the 0.92 um met4 pitch, so both cannot sit on a
track. ``flow/floorplan.tcl`` now moves each macro east of its site grid
point by the amount that puts a track 0.18 um from each side pin's centre,
on the pin's outer half, and stops with FLW 906 otherwise. Every macro came
to 0.11 um plus a multiple of 0.92 um, for example::

    bank\[2\].u_accumulator_bank/u_buffer0/u_sram/u_macro R270   at (2906.39, 42.31)
    dout1[0] centre 3322.40 um, next met4 track 3322.58 um (outwards)
    din0[0]  centre 2906.92 um, next met4 track 2906.74 um (outwards)

place-17 placed at 44% with +0.06 ns WNS at ss, and cts-14 ended at -0.13 ns
(TNS -0.28 ns) and +0.02 ns hold, as cts-13 did on the old row.

route-8 and route-8b: legalization stops
----------------------------------------

Repair at global routing buffers long wires along each net's Steiner tree,
which crosses the macro row. One such buffer stood in the keep-out between
banks 2 and 3, more than 100 rows from any free row, and the stage stopped::

    [INFO DPL-0035]  bank\[2\].u_accumulator_bank/u_buffer1/u_sram/wire30347
    [ERROR DPL-0036] Detailed placement failed.

route-8b moved cells that lay on a macro before legalization, which did not
reach that buffer. ``flow/macro_clearance.tcl`` now moves every cell on a
macro or a placement keep-out past the nearest edge that leads out of all of
them, before each legalization of the stage. A check on cts-14's database
put a cell from the middle of the gap above the row, and one from the middle
of a macro into its channel.

route-8c: global routing
------------------------

No overflow, 24.2% of met1 to met4 in use. 106 cells were moved off the
macro row before the first legalization. Repair reached its end, and the
antenna rounds then added 3,498 diodes and 233 jumpers, as in route-7, but
left only -0.249 ns. ``flow/global_route_repair.tcl`` then repaired setup once
more::

    Post-antenna repair, before: WNS -0.249 ns, TNS -2.86 ns at ss
    Post-antenna repair, after: WNS -0.065 ns, TNS -0.10 ns at ss

16 nets stay over the antenna ratio for the repair after detailed routing.
Detailed routing started within the 0.1 ns that the closure plan asks for.

route-8c: detailed routing stalls inside the macros' edges
----------------------------------------------------------

Detailed routing fell from 53,028 violations to 729 by iteration 8 and then
fixed none up to iteration 14, where it was stopped::

    53028, 27029, 25625, 4326, 1102, 776, 738, 731, 729, 729, 729, 729

All 729 lie on the eight macros, about 90 each, on both side edges: 406 met4
and 182 met3 spacing violations and 141 shorts, each 0.50 to 0.69 um inside
the macro's edge. For example::

    violation type: Metal Spacing
        srcs: inst:bank\[0\].u_accumulator_bank/u_buffer0/u_sram/u_macro
              net:bank\[0\].u_accumulator_bank/u_buffer0/u_sram/net29420
        bbox = (640.9300, 535.6100) - (641.0500, 535.6500) on Layer met4

The macro's LEF stops its met3 and met4 obstructions 0.62 um inside each
side edge (``RECT 116.58 414.88 142.88 415.92`` on met4, the full width at
415.78 to 415.92 on met3, against the edge at 416.54), while its side pins
reach 1.06 um in. The router took that free strip for wires along the edge
on the met4 track 0.35 um inside it, and for via pads, within 0.3 um of the
obstructions. route-7 made the same errors, at 0.50 to 0.53 um inside the
edge, so moving the macros onto the tracks changed their count, not their
cause. ``flow/sram_pin_corridors.tcl`` now closes that strip on met3 and met4
between the pins, with 0.35 um of clearance around each pin, before detailed
routing, and ``flow/detail_route_done.tcl`` takes the keep-outs out again
after routing and its antenna rounds. Detailed routing started again from
route-8c's global routing (run route-8d).

route-8d: keep-outs alone
-------------------------

With the strip closed between the pins, the met4 errors went, but the router
then put its met3-met4 vias at the pins' centres, 0.53 um in, whose met3
pads reach into the macro's met3 obstruction. Routing stalled at 997
violations, all on met3, 0.56 to 0.69 um inside the edges::

    53245, 27278, 25838, 4591, 1314, 1058, 1020, 1003, 997, 997, 997, 997

A via on a side pin clears the obstruction only within 0.13 um of the edge
(its met3 pad reaches 0.19 um either side and needs 0.3 um of spacing from
0.62 um). The router places such vias on a met4 track or halfway between
two. The macros are 416.54 um wide, 0.24 um past a multiple of 0.46 um, so
met4 tracks laid 0.12 um inside every west edge put a half-track 0.12 um
inside every east edge as well. ``flow/sram_pin_tracks.tcl`` lays them so
before detailed routing (the floorplan gives every macro the same x phase,
so one grid serves all eight), and stops with FLW 907 where a macro breaks
that. Run route-8e started again from route-8c's global routing with both.

route-8e: detailed routing to zero, then the antenna rounds
-----------------------------------------------------------

With the keep-outs and the met4 tracks through the pins, detailed routing of
route-8c's global routing reached zero violations at iteration 8, the first
time on this design::

    53742, 27369, 25888, 4354, 380, 11, 3, 3, 0

Antenna repair after detailed routing then ran its five rounds. Each round
inserts diodes and routes again from the first iteration, and the violations
left by the 20-iteration cap grew from round to round:

.. list-table:: Antenna rounds after detailed routing (route-8e)
   :header-rows: 1

   * - round
     - nets over the ratio before it
     - diodes inserted
     - router violations at its end
   * - 1
     - (after the first routing)
     - 2,211
     - 0 (iteration 7)
   * - 2
     - 137
     - 1,090
     - 0 (iteration 13)
   * - 3
     - 96
     - 563
     - 45 (iteration 20)
   * - 4
     - 83
     - 349
     - 100 (iteration 20)
   * - 5
     - 77
     - 290
     - 138 (iteration 20)

Diodes do not clear the long walker and crossbar nets (GRT-0243, "Unable to
repair antennas on net with diodes"): 71 nets were still over the ratio
after 4,503 diodes, and the stage ended with 138 router violations that the
first routing did not have. Each round took 12 to 25 minutes, and the stage
2 h 24 min in all. The antenna rounds, not the SRAM pins, now decide how
clean the routed layout is. The next step is to cut the long nets before
global routing, so that fewer antennas reach detailed routing, and to bound
the rounds after it.
