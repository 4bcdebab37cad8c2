Routing on the 45% floorplan (runs route-6 and route-6b)
=========================================================

Both runs route place-14's netlist (units with slack mapped for area) with
cts-11's tree, 8 threads, in a work area of their own.

Global routing
--------------

route-5 had used at most a quarter of any layer at 15% adjustment, and its
detailed routing began at 106,840 violations. Global routing now keeps 45%,
35%, 20% and 15% of met1 to met4 free (``flow/global_route_setup.tcl``)::

    met1            802645        223595           27.86%             0 /  0 /  0
    met2            821749        220841           26.87%             0 /  0 /  0
    met3            771315        182450           23.65%             0 /  0 /  0
    met4            506692         61902           12.22%             0 /  0 /  0

There was no overflow. Repair at global-route parasitics started from
-2.50 ns on 902 endpoints (route-5: -1.47 ns on 727) and ended at -0.18 ns.
Antenna repair then found 761 violations and inserted 2,124 diodes, which
left -0.25 ns WNS and -6.59 ns TNS at ss. That is more than the 0.1 ns with
which detailed routing should start, and was taken on, since the ECO stage
repairs against the extracted parasitics.

route-6: detailed routing stalls at the SRAM pins
-------------------------------------------------

Detailed routing began at 53,579 violations, half of route-5's, and fell
quickly::

    53579, 27580, 25110, 4246, 1041, 829, 794, 782, 773, 770, 755, 753,
    749, 746, 744, 744, 743, 828, 784

From iteration 7 on it made no progress. The report of iteration 15 holds
744 violations, 373 met4 spacing, 300 met4 minimum-step and 27 met4 shorts,
and 42 met3 spacing, all at the macros' side pins (``dout1`` in the
channels, ``din0`` and ``dout0`` in the gaps), for example::

    violation type: Metal Spacing
        srcs: inst:bank\[2\].u_accumulator_bank/u_buffer0/u_sram/u_macro
              net:bank\[2\].u_accumulator_bank/buffer_read_data\[47\]
        bbox = (3322.2000, 394.5800) - (3322.3900, 394.9000) on Layer met3

Every side pin's centre lies 0.11 um below a met3 track (``dout1[15]`` of
that macro at y = 394.63 um against the track at 394.74 um). The pins are
0.38 um tall, so a 0.3 um met3 wire on the track overhangs the pin by 0.07 um
towards the macro's obstruction. The row's height had come from the rule
"0.8 um above a multiple of 6.9 um", which serves pins along a top edge, not
along the sides of a rotated macro. The run was stopped at iteration 19.

The fix is in the floorplan (commit d77f897): the row's height now puts the
side pins' centres on met3 tracks, and the script stops if one is off them.
Run place-15 carries it.

route-6b: the same routing, bounded
-----------------------------------

route-6b repeats route-6 with detailed routing bounded at 20 iterations
(commit 21d278b), so that the design of place-14 reaches GDS and the whole
sign-off in this session while place-15 runs.

place-15: the pins on tracks, the top edge off the router's cells
-----------------------------------------------------------------

With the side pins on met3 tracks, the row came to 40.95 um and its top edge
to 724.05 um, 6.45 um above a boundary of the global router's 6.9 um cells.
Placement and the tree went as before (0 ns WNS placed, -0.30 ns after the
tree, cts-12), but global routing overflowed by one track in 75 cells, all in
the row of cells at y = 717.6 to 724.5 um along the macros' top edges, where
only 0.45 um of each cell lies above the macros::

    met2            822203        229085           27.86%             0 /  1 / 71
    met3            770421        182463           23.68%             2 /  1 / 82
    [ERROR GRT-0116] Global routing finished with congestion.

The old rule (top edge 0.8 um above a boundary) had kept that row clear. The
floorplan now takes the lowest row at which both hold: side pins on met3
tracks and the top edge 0.6 to 1.2 um above a boundary. That is 42.31 um,
with the top edge at 725.41 um (0.91 um above a boundary). Run place-16
carries it.

route-6b: the antenna rounds after detailed routing
---------------------------------------------------

Bounded at 20 iterations, detailed routing ended at 767 violations, as in
route-6. The flow's antenna repair after detailed routing, now on again, then
inserted 1,951 diodes and routed again from 10,747 violations to 1,523, found
83 nets still over the ratio, inserted 665 more diodes, routed again to 2,279,
and found 26 nets over. Each round adds diodes beside the gates of long nets
in a layout whose pin-access violations stay, so the violations rose instead
of falling. At this commit the run was in its fourth round and had not
written a routed database, so route-6b has no sign-off.

place-16 and route-7: the row on tracks
---------------------------------------

place-16 puts the row at 42.31 um (side pins on met3 tracks, top edge 0.91 um
above a router cell boundary). It placed at 0 ns WNS, the tree (cts-13, 920
gate copies, latest unit 4.03 ns, 3,161 padding buffers) left -0.17 ns and
+0.03 ns of hold, and global routing had no overflow on any layer (met1 28.3%
used). Repair at global-route parasitics reached -0.075 ns, but antenna
repair then found 836 violations and inserted 237 jumpers and 3,324 diodes in
five rounds, which left -1.28 ns WNS and -26.1 ns TNS at ss. Detailed
routing (route-7) had started at this commit.

The diodes are now the largest cost after global routing: 2,124 in route-6
and 3,324 in route-7, on the long nets of the walkers and the crossbar, which
cross up to 4 mm of the strip. Breaking those nets with buffers before
global routing, so that no wire collects the charge of several millimetres,
is the next step, ahead of another detailed routing.

route-7: detailed routing, stopped
----------------------------------

Detailed routing of place-16 ran 51,901, 26,968, 25,655, 3,946, 937 and 677
violations in its first six iterations, and the report of iteration 5 still
holds 376 at the SRAMs: 248 met4 minimum-step, 222 met4 spacing and 35 met4
shorts against the macros' obstructions, for example::

    violation type: Short
        srcs: inst:bank\[3\].u_accumulator_bank/u_buffer0/u_sram/u_macro
              net:bank\[3\].u_accumulator_bank/buffer_read_data\[34\]
        bbox = (4455.1200, 558.7300) - (4455.1800, 559.4500) on Layer met4

The side pins are met4 shapes at the macro's edge, so their centres must also
lie on met4 tracks (0.46 um plus a multiple of 0.92 um) in x. The macros stand
on the 0.46 um site grid, which puts bank 2's ``dout1`` centres 0.29 um from
the nearest met4 track (x = 3,322.29 against 3,322.58 um), and a met4 wire on
the track runs into the obstruction beside the pin. The next floorplan
places each macro so that its side pins' centres lie on met4 tracks in x as
well as on met3 tracks in y. The run was stopped at iteration 6, since it
could not reach zero as placed.
