Release 1.1: rows in the gaps, SRAM input buffers and the new clk tree
=====================================================================

Release 1.0 left two causes that no ECO could reach: the gaps between banks
had no rows, so nothing could drive an SRAM write pin from near it, and the
clk tree's structure came to 4.9 ns at ss in its own budget. Runs place-18 and
cts-15 to cts-18 tried the new floorplan and tree on the frozen netlist in a
work area of their own, from the synthesis of route-10; run route-11 is the
committed flow from the floorplan on.

Rows in the gaps
----------------

Release 1.0's ``flow/floorplan.tcl`` made the soft keep-outs over the gaps and
below the SRAMs before the floorplan's rows, and ``initialize_floorplan`` cut
the rows away under them. Route-10's row at y = 301.92 um had segments only in
the channels and the two ends::

    10.12 635.26 / 1062.14 1271.9 / 2195.58 2404.42 / 3328.1 3537.86 / 4461.54 4671.3 / 5098.18 5832.8

The keep-outs are now made in the tap cell step, after the rows, over the
middle 60 um of each gap and the strip below each SRAM. Place-18's row at the
same height has a segment in every gap, and the floorplan check counts them::

    row 1698780 1788020 ... row 2851540 2941700 ... row 4004300 4094460
    pass  254 row segments in the gap before bank 1 beside the SRAMs (at least 200)
    pass  456 of 456 SRAM inputs driven from a cell within 50 um (456 in all)

On eco-27 the same check fails, as it should::

    MISS  0 row segments in the gap before bank 1 beside the SRAMs (at least 200)
    MISS  16 of 456 SRAM inputs driven from a cell within 50 um (456 in all): {din0[0] 500 um} ...

``flow/sram_input_buffers.tcl`` added ``SRAM inputs: 416 buffers and 40 tie
cells beside their pins``. Its first version also set the buffers
``dont_touch``, and repair_design then stopped on the long net into one of
them (``RSZ-3006 Failed to insert buffer before loads``, ``Load pin ...
u_macro_csb1_buffer/A is dont_touch``); only the short net to the pin is kept
from repair now.

The placement improver
----------------------

With the new rows, ``improve_placement`` found ``1989 edge spacing violations
and 69 padding violations`` in a placement that ``check_placement`` passed,
then moved channel cells onto the SRAMs, and legalization failed
(``DPL-0004 Placed in rows check failed (1195)``, ``DPL-0033``). The same
happened with the gap rows or the soft keep-outs removed, so neither is the
cause; the cause was not found. ``ENABLE_DPO`` is 0 in ``flow/place.mk``.
In route-10 its global swaps alone took 3.84% off its wire objective, so the
new placement is somewhat longer in wire.

The clk tree
------------

Cts-15 was the first build of the spine tree in the flow. The branches' mean
arrivals came to 3.32 to 4.53 ns, against 2.0 to 2.9 ns when the same tree
was timed outside the flow. The flow's ``repair_clock_inverters``, which runs
between the pre-tree hook and the tree builder, had cloned each spine inverter
beside every branch it drove::

    clk trunk clock_spine_west_head_27448  output arrival 8.425/2.282 ns, slew 0.758 ns, 11 loads
    clk trunk clock_root                   output arrival 1.144/7.454 ns, slew 1.254 ns, 6 loads

The step is skipped now (``flow/clock_tree.tcl``). Cts-16 built the tree as
meant, with the gates' padding limited to those more than 0.2 ns under the
arrival that 95% reach; before that limit the padding put in 6,884 buffers.
The registers came to 2.93 to 3.30 ns, but the SRAM clock pins, one buffer
further down behind their gates, to 3.47 ns::

    2.65    3.47 latency     (report_clock_skew, clk)
    registers 11215: min 2.927 ... median 3.086 ... max 3.302

In cts-17 the SRAM gates hang on the nearest branch instead of a cluster, and
the middle region's first inverters are small ones at the middle of the strip,
which took the root's load from 0.29 to about 0.2 pF::

    Balance pass 0: 59 units, means from 2.248 to 2.918 ns, target 2.918
    Clock padding buffers: 400
    sinks 11231: min 2.696 p1 2.709 p5 2.728 median 2.865 p95 2.985 p99 3.036 max 3.109

A review of the gaps and the tree (findings G1 to G9 in the design review)
found that ``clk1``, 29 um above each macro's bottom on its channel side, was
still driven from the gate's corner through 650 um of met4, the run that broke
the antenna ratio on three macros in release 1.0, and that its pins had
0.2 ns of slew at typical. In cts-18 a ``clkbuf_8`` stands beside each
``clk1``, and since that adds a stage, the two SRAM gates of each channel get
a branch of their own::

    Balance pass 0: 63 units, means from 2.283 to 2.949 ns, target 2.949
    Clock padding buffers: 493
    sinks 11231: min 2.618 p1 2.738 p5 2.759 median 2.897 p95 3.019 p99 3.049 max 3.139

Global routing of cts-16's tree (no flow steps after it, 4 threads) kept every
net of the trunk, the branches and the clusters on met3 and met4, with the
same ``set_routing_layers -clock met3-met4`` that did not hold for release
1.0's feeds in one band::

    TOTAL ^clock_(root|spine|middle) met3 9635 met4 1984
    TOTAL ^clock_branch_[0-9]+$ met3 10700 met4 20376
    TOTAL ^clock_cluster_[0-9]+$ met3 28215 met4 29507

The same global routing of route-10's tree gave its feeds 100 to 500 um of
met1 each (``clock_trunk_east_5_2 ... met1 513``).

.. list-table:: Clock tree at ss, placement parasitics
   :header-rows: 1

   * - run
     - tree
     - register and SRAM clock pins, ns
     - padding buffers
   * - cts-10 (release 1.0)
     - port buffer, twelve feeds, two builder levels, leaves
     - 4.17 to 4.60
     - 3,305 (route-10's tree step)
   * - cts-15
     - spines, inverters cloned by the flow
     - branch means 3.32 to 4.53
     - 6,884 (stopped)
   * - cts-16
     - spines, padding window
     - 2.65 to 3.47
     - 465
   * - cts-17
     - SRAM gates on branches, small middle inverters
     - 2.70 to 3.11
     - 400
   * - cts-18
     - a buffer beside each ``clk1``, SRAM gates on branches of their own
     - 2.62 to 3.14
     - 493

Route-11 to route-13
--------------------

Route-11, the committed flow from the floorplan on, placed and built the tree
as place-18 and cts-18 did (the same balance lines, 493 padding buffers), and
the tree step ended at -0.03 ns WNS and -0.92 ns TNS at ss and +0.05 ns hold,
with placement parasitics. Global routing then stopped with congestion::

    met2            816309        240937           29.52%             0 /  1 / 29
    met3            766596        182165           23.76%             3 /  0 / 58
    Total          2870167        719928           25.08%             5 /  2 / 122
    [ERROR GRT-0116] Global routing finished with congestion.

The 80 congested gcells lie at the top of bank 2's channel (x = 3,300 to
3,700 um, y = 700 to 800 um), where the channel's wires leave it. The tree's
242 cluster nets drive gate copies, not registers, so global routing holds
them to met3 and met4 with the trunk, where release 1.0's leaf nets used every
layer. Route-12 kept 30% of met2 and 15% of met3 free instead of 35% and 20%,
and still ended with 67 tracks of overflow, all of it horizontal congestion
among the crossbar's nets above the channel::

    met3            774698        182913           23.61%             3 /  0 / 38
    Total          2932052        720928           24.59%             4 /  3 / 67
    comment: capacity:11 usage:13 overflow:2
    bbox = (3346.5000, 752.1000) - (3353.4000, 759.0000) on Layer -

Route-13 keeps 40% of met1 and 10% of met3 free, the two horizontal layers.
Global routing then converged (overflow 668, 67, 17, 4 and 2 at iterations 5
to 25, none at the end), and the stage ended at -0.137 ns WNS and -0.73 ns
TNS at ss after the antenna diodes (global-route parasitics; -0.039 ns before
them). Detailed routing took 1 h 12 min to zero violations, and the antenna
rounds after it left one net::

    [INFO GRT-0012] Found 121 antenna violations.     (after routing)
    [INFO GRT-0012] Found 12 antenna violations.      (after the first round)
    [INFO ANT-0002] Found 1 net violations.           (after the second)
    Net: net27931   Pin: u_core_reset/stages\[1\]$_DFF_PN0_/RESET_B ... met1 ... 1104.03 ... 400.00 (Side area) (VIOLATED)

No SRAM input is over the ratio, against 61 nets on route-10, most of them
SRAM inputs. The tree step took 6 min (14 min on route-10), global routing
22 min and detailed routing 72 min.

The ECO stage then stopped at its first step, sign-off's extraction of
route-13::

    fail ff_n40C_1v95: 388 of 101802 loaded nets have no or partial parasitics (unrouted or open?): clock_leaf_0, clock_leaf_1, ...
    SIGNOFF FAIL rasterizer (not signed off): 0 passed; failed: parasitics

Every net so reported is one that ``flow/clock_trunk.tcl`` made with the same
name as the cell that drives it (clusters, leaves, branches, the spines and
the root: 394 at ss). The routed nets are whole; the timer leaves them partly
unannotated when it reads the SPEF, where a net and an instance share a name.
Release 1.0's trunk cells had names of their own (``clock_trunk_root_buffer``
driving ``clock_trunk_root``). The tree's cells are now named ``NAME_driver``.

To read route-13's clock tree with its extracted parasitics anyway, a copy of
its database had those cells renamed and a copy of each corner's SPEF had the
cells' entries in the name map renamed the same way (the nets' entries come
first). ``make clock-check`` and ``make clock-taps`` on the copies, func mode:

.. list-table:: Route-13's clk tree, extracted
   :header-rows: 1

   * - figure
     - ss
     - target
   * - insertion delay, latest register or SRAM clock pin
     - 3.551 ns
     - 3.5 ns
   * - skew over register and SRAM clock pins
     - 0.963 ns (2.587 to 3.551)
     - 0.6 ns
   * - worst tree pin slew
     - 819 ps (the east spine's nodes)
     - 450 ps

``make clock-taps`` showed the cause of the late east: the east spine head's
run went over met1, and the west one over met3 with detours on met4::

    clock_spine_east_head_driver at ( 2937,   971) ... output net clock_spine_east_head: met1 1046, met2 8, met3 193, met4 473
      clock_spine_east_node_6_driver at ( 4186,   971) input arrival 7.681 slew 0.819
    clock_spine_west_head_driver at ( 2909,   971) ... output net clock_spine_west_head: met1 12, met2 0, met3 1246, met4 498
      clock_spine_west_node_4_driver at ( 1641,   971) input arrival 7.471 slew 0.466

Route-13's global routing database already had that met1 (1,041 um in the
east head's guides), though global routing of cts-16's tree had kept both
spines on met3 and met4.

Route-14 ran from the tree with the cells renamed, the heads' runs 20 um off
the row of branches, whose pins crowd met3 there, and the trunk's cells, the
branches and the padding buffers in front of them fixed after the tree step,
on the guess that the stage's incremental routing after each legalization
had routed the east run again. Its global routing had no overflow, but the
stage's last incremental routing, after setup repair, stopped::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

Global routing of route-14's tree on its own (3 threads) gave the east run:

.. list-table:: East spine run in global routing of route-14's tree, um
   :header-rows: 1

   * - settings
     - met3
     - met4
     - met1
   * - the flow's (pin access, 40/30/10/15% kept free)
     - 1,247
     - 82
     - 34
   * - no pin access
     - 357
     - 482
     - 917
   * - no pin access, release 1.0's 45/35/20/15%
     - 1,248
     - 482
     - 0

So the range is not held as a hard bound, and which of the stage's steps put
route-13's run on met1 is not known. Route-15 runs from the tree without the
fixed cells, keeps the names and the 20 um offset, and prints every trunk
net's global routes by layer at the end of the global-routing stage.

Route-15
--------

Route-15 ran from the tree with the renamed cells and the 20 um offset, and
without the fixed cells. Its global routing had no overflow, setup repair
reached -0.000 ns at ss with global-route parasitics and hold +0.050 ns; the
antenna diodes took setup to -0.610 ns and the repair after them back to
-0.042 ns (TNS -0.08 ns), with 8 nets left over the ratio before detailed
routing. The stage's new trunk lines show the east run on met1 again, while
the west run kept to met3 (the short li1, met1 and met2 pieces are the pins'
via stacks)::

    clk trunk guides clock_spine_east_head: li1 18 met1 1037 met2 30 met3 317 met4 475
    clk trunk guides clock_spine_west_head: li1 24 met1 24 met2 24 met3 1289

Since global routing of the same tree on its own kept the east run on met3
(route-14's table above), one of the stage's later steps routed it again:
the legalizations after repair and after the antenna diodes, whose
incremental routing routes again the nets of every cell that moved. Route-14
fixed the trunk's cells against that and stopped for other reasons, so the
cause is likely but not shown. Route-15's detailed routing did not finish
(the session that ran it ended in its first iteration).

Route-16
--------

A probe run of route-15's global-routing stage (its script with the east
spine head's guides printed after every routing and legalization command)
showed the met1 already after the stage's first, full global routing, so the
incremental routing after the legalizations is not the cause::

    PROBE after global_route -congestion_report_file ... -verbose: east head runs met4 475 met3 281 met1 1007
    PROBE after global_route -start_incremental: east head runs met4 475 met3 281 met1 1007
    PROBE after detailed_placement : east head runs met4 475 met3 281 met1 1007

The run climbs from the head on met4 to the die's top edge (y = 1,218 um),
where met3 carries two to four routes a routing cell against about six along
the spine's own row, and runs 1,007 um east on met1. The ``-clock
met3-met4`` range of ``flow/global_route_setup.tcl`` does not bind this net.
Route-16 keeps route-15's global routing and, before detailed routing, gives
every trunk net with more than 100 um of met1 and met2 in its guides new
guides on met3 and met4 (``flow/trunk_guides.tcl``)::

    clk trunk guides clock_spine_east_head: global routing's runs met4 475 met3 281 met1 1007; new runs met3 1329 met2 60 met1 60 li1 60
    clk trunk guides: 1 trunk nets given met3 and met4 guides

Detailed routing took 1 h 10 min to zero violations and its two antenna
rounds left one net (141 nets after routing, 7 after the first round). With
sign-off's extraction of route-16 (``make clock-taps`` and ``make
clock-check``, func mode) the east run is on met3 and its nodes are at the
west's slew:

.. list-table:: Route-16's clk tree, extracted, against route-13's
   :header-rows: 1

   * - figure at ss
     - route-13
     - route-16
   * - east spine head's run
     - met1 1,046, met3 193, met4 473 um
     - met1 6, met3 1,225 um
   * - east node input slew
     - 819 ps
     - 441 ps
   * - flop clock pins
     - 2.587 to 3.551 ns
     - 2.570 to 3.142 ns
   * - register and SRAM clock pins
     - 2.587 to 3.551 ns
     - 2.501 to 3.586 ns
   * - skew at ss, ff, tt
     - 0.963, 0.392, 0.598 ns
     - 1.085, 0.345, 0.570 ns
   * - tree pins over 0.45 ns at ss
     - 7
     - 2

The flops now span 0.572 ns. The SRAM clock pins are what remains: the
``clk1`` pin of bank 2's second SRAM at 3.586 ns and the ``clk0`` pin of bank
3's second SRAM at 2.501 ns. The leaf that drives that ``clk1`` run was
routed with 969 um of met3, 825 um of met4 and 200 um of met2 for a 664 um
drop down the macro's side (629 ps at its pin buffer's input), where the
other seven take about 670 um of met4. At typical, seven of the eight
``clk0`` pins, 375 um along the macro's top from their ``clkbuf_16`` leaf,
are over 150 ps (worst 259 ps).
