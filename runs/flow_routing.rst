Routing (runs route-1 to route-4)
=================================

All routing runs start from place-8's placement, with the flow's 8 threads,
through ``make finish`` in the flow's work area.

route-1: first tree, stopped
----------------------------

route-1 routed the cts-1 tree. Global routing passed with no overflow at the
platform's 20% layer adjustment, but repair at global-route parasitics found
367 setup endpoints (WNS -0.54 ns) and 723 hold endpoints and was still
working on hold after 37 minutes when the cts-3 tree was ready, so the run
was stopped.

route-2: overflow in bank 0's channel
-------------------------------------

With the gate copies and the trunk (cts-4 settings), global routing stopped::

    met2            848309        258129           30.43%             0 /  1 /  4
    met3            635864        135945           21.38%             1 /  2 / 24
    met4            389897         43540           11.17%             0 /  3 / 30
    [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 14%
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names six gcells, each over by one track, all in the
channel of bank 0 between x = 710 and 731 um and y = 290 and 373 um. They
hold the accumulator buffer's adders, the SRAM's pins and, since cts-2, gate
copies, their leaves and padding chains. Usage over the die was 26%, so the
hook before global routing (``flow/global_route_setup.tcl``) lowers the
adjustment to 15% on met2 to met4 and keeps 20% on met1 for pin access.

route-3: antenna repair with a margin
-------------------------------------

With 15%, global routing had no overflow on any layer, and repair at
global-route parasitics left setup at -0.133 ns on six endpoints and hold at
+0.051 ns. The post-route hook then ran ``repair_antennas -iterations 5
-ratio_margin 30``::

    [INFO GRT-0012] Found 1425 antenna violations.
    [INFO GRT-0302] Inserted 950 jumpers for 783 nets.
    [INFO GRT-0012] Found 710 antenna violations.
    [INFO GRT-0015] Inserted 3315 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The margin makes every net within 30% of the limit a violation, and the
diodes, legalized beside their gates, crowded the routing that was already
there. The flow's own repair, without a margin, after global routing and
again after detailed routing, replaced the hook.

route-4
-------

route-4 also keeps the SRAM clock pins behind the RTL's own gates (each with a
``clkbuf_16`` leaf beside its SRAM), because the sign-off comparison with the
RTL could not match an SRAM clock behind a gate copy. The tree step gave
setup -0.05 ns and hold +0.03 ns with placement parasitics. Global routing
had no overflow, and repair at global-route parasitics reached -0.061 ns on
five endpoints and +0.050 ns of hold. Antenna repair then found 879
violations and took six rounds::

    [INFO GRT-0012] Found 879 antenna violations.
    [INFO GRT-0302] Inserted 520 jumpers for 452 nets.
    [INFO GRT-0015] Inserted 1944 diodes.
    ...
    [INFO GRT-0012] Found 11 antenna violations.
    [INFO GRT-0015] Inserted 66 diodes.

The 3,126 diodes cost setup: the stage ended at -0.72 ns WNS and -4.22 ns
TNS on 32 endpoints, with global-route parasitics.

Detailed routing of route-4 did not converge in the time left: it went from
110,058 violations to 2,028 in ten iterations of 5 to 17 minutes each, and
half of what was left lay in the channel of bank 0 (x = 700 to 900 um,
y = 200 to 500 um), with the rest in the channels of banks 2 and 3 and at
the SRAMs' met4 pins::

    [INFO DRT-0199]   Number of violations = 110058.
    [INFO DRT-0199]   Number of violations = 79535.
    [INFO DRT-0199]   Number of violations = 74659.
    [INFO DRT-0199]   Number of violations = 19916.
    ...
    [INFO DRT-0199]   Number of violations = 2028.

Placed cells fill up to 98% of a 50 um bin in those channels. In the bins
over 80%, the accumulator banks hold 21,500 um2 of cells, the walker dispatch
4,400 um2, the gate copies and their leaves 2,900 um2 and the padding chains
1,300 um2. The run was stopped, and run route-4b repeated it from the same
global route with detailed routing capped at 8 iterations and no antenna
repair after it, so that the first pass reaches GDS with its violations
known.

route-4b
--------

route-4b is the first routed GDS of the full design: RTL of commit c97df9d
(before the freeze), placement of place-8, the cts-4 tree with the SRAM
clock pins behind their own gates, global routing of route-4, and the flow
settings of commit c4e4cf4. The final GDS needed the SRAM's GDS from the
kit (``ADDITIONAL_GDS``), without which the merge stopped on an empty SRAM
cell.

.. list-table:: route-4b, the flow's final report (extracted parasitics, flow SDC)
   :header-rows: 1

   * - figure
     - value
   * - router violations after 8 iterations
     - 2,446 (1,284 met1 shorts and spacing, 692 met4 spacing, overlap
       and shorts, 372 met2, 94 met3, 4 cuts)
   * - antenna violations
     - 294 nets, 343 pins
   * - setup at ss
     - WNS -0.866 ns, TNS -14.85 ns, 83 endpoints
   * - hold at ff
     - WNS -0.018 ns, 3 endpoints
   * - slew and capacitance
     - 1,010 slew and 5 capacitance violations (worst slew 0.98 ns over)
   * - wire length, vias
     - 5.18 m, 866,275
   * - standard cells, utilization
     - 126,270 cells of 940,925 um2 without fill, decap and taps; 52.6%
       with taps and SRAMs (``make floorplan-check``)
   * - die
     - 5,149.70 x 1,240 um, aspect 4.15

The project's own checks on this design pass: the four-state simulation of
``6_final.v``, the reset-domain script, the scan shift through all eight
chains of ``6_final.odb``, and the floorplan check with placed cells,
utilization and chain length open.
