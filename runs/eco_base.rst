ECO stage on the routed base (runs eco-1 to eco-19)
====================================================

``make eco-base`` repairs the routed base against the parasitics that sign-off
extracts from it (``signoff run --only parasitics -D variant=base``), one
class at a time: setup at ss, hold at ff, then slew and capacitance. Only new
and resized cells move, the nets on them are routed again, and the result is
the eco variant that sign-off, the own checks, the views and Revision B read
(``flow/eco.tcl``); since the second round (``runs/eco_round2.rst``) this
first round writes variant ``eco1``. Runs eco-1 to eco-16b were made on
route-8e's final database with sign-off's SPEF of run signoff-3, and eco-17
to eco-19 on the final base, route-10.

Repair on a routed database
---------------------------

``repair_timing`` takes detailed routing as its parasitics source whenever the
design is routed, and then rebuilds every net it changes from that net's
global route. The routed database holds no global routes, so the first
buffered net stopped repair (RSZ-0074, eco-1). With a global routing of every
net first (eco-2 to eco-5), repair reached -0.269 ns and stopped on a crossbar
register's output whose incremental global route reached 1 of its 5 pins,
whatever moves were allowed. Without global routes it crashed in the router's
pin lookup (eco-6), and setting the source to placement did not help, since
``repair_timing`` sets it back (eco-7).

We therefore run repair as on a placed design: the script answers
``design_is_routed`` with 0 while the three repairs run. Changed nets get
placement estimates, and every other net keeps sign-off's extracted
parasitics. With incremental global routing open during repair, the router
stopped repair instead (GRT-0703, eco-10), so the nets are routed globally
only afterwards.

Routing the changed nets
------------------------

Global routing then routes only the nets without wires, around the kept
wires. In three global routing cells next to touched pins the kept wires left
no capacity at all, so the routing ended with 3 to 11 cells over (eco-9,
eco-11, eco-12), and detailed routing refuses congested guides (DRT-0352). The
script now takes off the wires of the most local nets whose pins span each
such cell and routes again: one round of 14 to 20 nets cleared it. The nets of
the base's last router violations are routed again as well, which is how the
shorts at bank 1's corner are repaired.

The router then stopped on a pin without an access point on a net that had
kept its wires (DRT-1231, a crossbar full adder's carry input beside repaired
cells, eco-13). The wires of such a pin's instance come off and the router
runs again. Next it stopped on 12 nets with a pin that no wire reached
(DRT-0206, eco-14): buffer removal, gate cloning and pin swaps change a net's
connections while its cells keep their places and masters, so the script now
compares every net's pins before and after repair, and 668 nets were routed
again in eco-15. Detailed routing then reached zero violations.

The antenna repair that the flow runs after global routing asked for diodes on
640 nets from the global routes' estimate (eco-13), so the ECO repairs on the
routed wires instead. After routing, 99 nets broke the antenna rule, and one
round added 388 diodes, after which the router stayed at 110 violations (shorts
and spacing on met1 to met3) for 20 iterations; eco-15 was stopped there. The
SRAM input nets among them gain nothing from more diodes (route-8e put up to 51
on one net), so the ECO leaves antennas to the flow's two rounds and lists what
its own reroutes add.

Results
-------

.. list-table:: ECO figures (the ECO's own timing, sign-off's SPEF with
   placement estimates for changed nets)
   :header-rows: 1

   * - step
     - setup at ss
     - hold at ff
     - slew pins over
     - capacitance pins over
   * - before (equal to sign-off's signoff-3)
     - -0.704 ns
     - -0.034 ns
     - 1,604
     - 10
   * - after setup repair
     - +0.020 ns
     - -0.034 ns
     - 1,555
     - 10
   * - after hold repair
     - +0.020 ns
     - +0.031 ns
     - 1,555
     - 10
   * - after slew and capacitance repair
     - +0.016 ns
     - +0.031 ns
     - 622
     - 5

Repair resized 97 cells and added 35 buffers for slew and capacitance; 232
cells moved in legalization (at most 351 um), and 605 nets were routed again.
The placement check failed only on the conb_1 padding of 2 crossing tree cells
beside locked neighbours; without the padding the placement is legal.

Sign-off of eco-16 on route-8e
------------------------------

The whole sign-off of eco-16's database (signoff-eco16, 36 minutes on 7 jobs)
passed hold, routing, DRC and LVS, which had failed on route-8e: the router's
shorts at bank 1's corner are gone. Setup came out at -0.650 ns over 30
endpoints (7.33 ns in all, against -0.704 ns over 58 and 11.69 ns), on a
crossbar path from ``g_lane[1].granted_slot[0]`` whose new buffer and moved
cells the ECO had estimated at +0.020 ns. Slew fell from 1,604 to 698 pins at
ss, and two of the ECO's own buffers drove 289 and 298 fF against 198.7 fF.
The antenna count rose from 71 to 99 nets with the rerouted nets.

Two changes followed. Repair and legalization run twice, so that cells moved
far in legalization are repaired again; on route-8e the second pass changed
the ECO's own figures by 4 ps only (eco-16b). Changed nets are estimated at
1.5 times the platform's met1 wire resistance and capacitance, so that repair
works against parasitics nearer to what routing gives.

ECO on route-10
---------------

On the final base the ECO starts from -1.044 ns at ss (50 endpoints), hold
-0.006 ns, 1,289 slew and 3 capacitance pins (sign-off's SPEF of the base).
Setup repair reached -0.230 ns after 64 iterations, and then, within ten
iterations that added five buffers, the clock gates' enable checks fell to
-0.83 ns and the total to -81 ns over 216 endpoints; repair did not recover
(eco-17). Leaving load splitting out gave the same steps (eco-18), and so did
keeping the gates' enable nets untouched (eco-19), so the move that breaks the
enables has not been found. In eco-19 the second pass took setup from -0.818
to -0.582 ns, and repair_design took slew from 1,292 to 165 pins.

Sign-off of eco-19 (run signoff-4, 34 minutes on 6 jobs, with ``--record``)
found the design better than the ECO's own estimate: setup -0.094 ns over 3
crossbar endpoints (0.177 ns in all) against -1.044 ns over 50 before the ECO,
and hold, capacitance, routing, DRC and LVS pass. 277 pins stay over the slew
limit at ss, 26 of them behind one ``clkinv_1`` in edge setup's y crossing
tree that neither repair resized or buffered, and 92 nets break the antenna
rule (61 on route-10). The second ECO round, against signoff-4's
parasitics, is recorded in ``runs/eco_round2.rst``; eco-19's database is
now the first round's result, variant ``eco1``.

.. list-table:: Before and after the ECO on the final base (sign-off figures)
   :header-rows: 1

   * - class
     - route-10, before (ECO's first line on sign-off's SPEF)
     - eco-19 (signoff-4)
   * - setup at ss
     - -1.044 ns, 50 endpoints
     - -0.094 ns, 3 endpoints
   * - hold at ff
     - -0.006 ns
     - +0.031 ns
   * - slew pins over at ss
     - 1,289
     - 277
   * - capacitance pins over at ss
     - 3
     - 0
   * - antenna nets
     - 61 (flow's last check)
     - 92
