Rasterizer integration notes
============================

The rasterizer is one hard block, ``rasterizer``, in sky130hd. It is a strip
1,240 um tall that sits between the path flattener to the north and the
compositor to the south, with the segment port on its north edge, the AXI4-Lite
port, resets and scan on its west edge, and the coverage port near its
south-east corner. Its eight SRAMs stand in one row along the south side.
Signals route on met1 to met4, and the block's grid uses met4 and met5, so the
chip sees supply pins on met5 only. The block is delivered in two revisions.
The base revision has the coverage pins on the east edge. Revision B moves them
to the eastmost 600 um of the south edge and tightens the segment and coverage
budgets, by an ECO on the base's routed database.

The block is not signed off. These notes describe release 1.1. Its final
base layout is run route-16, the frozen RTL routed on the 45% outline (die
5,842.92 x 1,240 um, gaps of 100 um between banks, with rows) to zero router
violations, repaired by the ECO stage in two rounds into run eco-44 and judged
by sign-off run signoff-9. The pins and scan chains below are read from
eco-44's database (the ECO moves no port and no flop), and the clock, port
register, IR drop and power figures come from eco-44 with the parasitics
that signoff-9 extracted. Every figure names its run, and figures that rest
on the SRAM's typical-only model are marked as estimates. Release 1.0 had
the same ports, pins and budgets on another floorplan and ``clk`` tree.

Hand-off views
--------------

``make views`` writes the views of each revision from its routed database and
the parasitics that its sign-off run extracted, into ``build/views/base`` and
``build/views/revb``. Each timing model is written in an OpenROAD session of
its own, because with several corners loaded the fast model takes the slow
corner's delays. The models are written with the functional mode's
constraints and an ideal edge at every input, so that the neighbour's own
driver is not counted twice.

.. list-table:: Views of each revision
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``rasterizer.gds``
     - the routed block with fill and the SRAMs' layout
   * - abstract
     - ``rasterizer.lef``
     - outline, signal and supply pins, and the blockage of every layer used
   * - timing models
     - ``rasterizer_ss_100C_1v60.lib``, ``rasterizer_tt_025C_1v80.lib``,
       ``rasterizer_ff_n40C_1v95.lib``
     - one for each corner
   * - netlist
     - ``rasterizer.v``
     - the final netlist, with the clock tree and the scan chains
   * - parasitics
     - ``rasterizer_ss_100C_1v60.spef``, ``rasterizer_tt_025C_1v80.spef``,
       ``rasterizer_ff_n40C_1v95.spef``
     - one extraction for each corner, maximum RC at ss and minimum RC at ff
   * - constraints
     - ``rasterizer_func.sdc``, ``rasterizer_shift.sdc``
     - the functional and scan shift modes
   * - pin order
     - ``rasterizer_pins.csv``
     - every pin's edge, layer and centre, west to east along the north and
       south edges and north to south along the west and east edges

The views of both revisions were written from their final databases with
the parasitics of their sign-off runs (``make views`` after run release-3;
eco-44 and revb-10 with that run's two sign-offs) and tried as a new user would
(``tests/views/trial.tcl``, one corner a session): the LEF and each model
load into OpenROAD as a macro in a small wrapper, and a path from a wrapper
flop into the block's segment port and one from the block's ``cov_valid``
into a wrapper flop are timed at 12.0 ns.

.. list-table:: Wrapper trial of the views, slack at 12.0 ns (``make views-trial`` on the views of eco-44 and revb-10)
   :header-rows: 1

   * - corner
     - wrapper flop to ``seg_valid``, both revisions
     - ``cov_valid`` to wrapper flop, base
     - ``cov_valid`` to wrapper flop, Revision B
   * - ss_100C_1v60
     - 10.311 ns
     - 10.649 ns
     - 10.529 ns
   * - tt_025C_1v80
     - 11.157 ns
     - 11.328 ns
     - 11.266 ns
   * - ff_n40C_1v95
     - 11.471 ns
     - 11.565 ns
     - 11.527 ns

Both SDCs source the sign-off command's helper (``/opt/signoff/sdc.tcl``) so
that port budgets count from the mean clock arrival at the registers. A tool
without it gives the same budgets against ``-clock clk`` or ``-clock aclk``
with the corner's mean arrival from the clock table below added to each
delay.

Revision B is made by ``make eco``, which runs ``eco/revb.tcl`` on the base's
routed database and writes Revision B's database beside the base results.
The SDCs of Revision B are the base SDCs with the budgets of the table
below, and make derives them from the committed ones by a patch in ``eco/``.
The ECO works under these rules:

- The clock tree is frozen. No clock buffer, clock gate or clock net
  changes, and any new flop joins an existing clock leaf and scan chain.
- At most 800 cells are added or moved.
- The macros stay where they are, and the cycle behaviour at the ports does
  not change.

The coverage output slice, its skid buffer and its clock leaf already stand
in the south-east corner of the base layout, so the move changes the wires
between them and the pins and leaves the flops in place. The ECO script
itself is part of Revision B's hand-off.

.. list-table:: Sign-off configurations
   :header-rows: 1

   * - configuration
     - revision
     - judges
     - state
   * - ``signoff/rasterizer.toml``
     - base
     - the flow's final database, GDS and synthesized netlist, with
       ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - SIGNOFF OPEN on eco-44 (run signoff-9): open only on antennas (3
       nets), setup (-0.505 ns at ss) and slew (33 pins at ss), all pending
   * - ``signoff/rasterizer_revb.toml``
     - Revision B
     - the ECO's database, with Revision B's SDCs, the same limits, its own
       port budgets and a ``[frozen]`` table that holds the clock tree to the
       base database
     - SIGNOFF OPEN on revb-10 (run signoff-revb-8, after release-3): open only on the base's
       antenna, setup and slew misses, all pending under its own name; every
       port budget is met

The two are run as ``signoff run signoff/rasterizer.toml`` and ``signoff
run signoff/rasterizer_revb.toml`` from the checkout's root. Revision B must
also be proved equivalent to the frozen RTL, and its added and moved cells are
counted against the limit of 800. Only ``SIGNOFF PASS`` counts as signed off.

Pins
----

Signal pins on the north edge are on met2 (0.28 x 1.0 um), and those on the
west and east edges on met3 (1.0 x 0.3 um). Each group is spread evenly over
its span in the order given, and each pin is then moved to the nearest routing
track (met2 at x = 0.23 + 0.46 k um, met3 at y = 0.34 + 0.68 k um). Pin i of a
group of n lies at the track nearest to a + i (b - a) / (n - 1), with the span
from a to b as follows.

.. list-table:: Spans of the base revision
   :header-rows: 1

   * - group
     - edge
     - layer
     - span
   * - ``seg_valid``, ``seg_ready``, ``seg_data``
     - north
     - met2
     - x = 300.5 to 2,399.5 um
   * - ``clk``
     - north
     - met2
     - x = half the die width
   * - ``aclk``, ``aresetn``, ``rst_n``, ``s_axi_*``, ``irq``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - met3
     - y = die height - 40 um (1,200 um) down to 40 um
   * - ``cov_valid``, ``cov_ready``, ``cov_data``
     - east
     - met3
     - y = 300 down to 20 um

The spans do not depend on the die's width, except for ``clk``. The tables
below give the pins of the final base layout (die 5,842.92 x 1,240 um), as
read from the database of run eco-44; release 1.0's route-10 had the same.
A bus runs from bit 0 at the first centre given to its last bit at the
second, and the pin order view lists every bit.

.. list-table:: North edge, met2, west to east, run eco-44
   :header-rows: 1

   * - port
     - centre x, um
   * - ``seg_valid``
     - 300.61
   * - ``seg_ready``
     - 316.71
   * - ``seg_data[0:127]``
     - 333.27 to 2,399.59, 16.10 or 16.56 um apart
   * - ``clk``
     - 2,921.69

.. list-table:: West edge, met3, north to south, run eco-44
   :header-rows: 1

   * - port
     - centre y, um
   * - ``aclk``
     - 1,199.86
   * - ``aresetn``
     - 1,190.34
   * - ``rst_n``
     - 1,180.82
   * - ``s_axi_awvalid``
     - 1,170.62
   * - ``s_axi_awready``
     - 1,161.10
   * - ``s_axi_awaddr[0:7]``
     - 1,151.58 to 1,082.90
   * - ``s_axi_wvalid``
     - 1,073.38
   * - ``s_axi_wready``
     - 1,063.86
   * - ``s_axi_wdata[0:31]``
     - 1,053.66 to 751.74
   * - ``s_axi_wstrb[0:3]``
     - 741.54 to 712.30
   * - ``s_axi_bvalid``
     - 702.78
   * - ``s_axi_bready``
     - 693.26
   * - ``s_axi_bresp[0:1]``
     - 683.06 to 673.54
   * - ``s_axi_arvalid``
     - 664.02
   * - ``s_axi_arready``
     - 653.82
   * - ``s_axi_araddr[0:7]``
     - 644.30 to 576.30
   * - ``s_axi_rvalid``
     - 566.10
   * - ``s_axi_rready``
     - 556.58
   * - ``s_axi_rdata[0:31]``
     - 547.06 to 244.46
   * - ``s_axi_rresp[0:1]``
     - 234.94 to 225.42
   * - ``irq``
     - 215.22
   * - ``scan_en``
     - 205.70
   * - ``test_mode``
     - 196.18
   * - ``scan_in[0:7]``
     - 185.98 to 117.98
   * - ``scan_out[0:7]``
     - 108.46 to 39.78

Neighbouring pins on the west edge are 9.52 or 10.20 um apart.

.. list-table:: East edge, met3, north to south, run eco-44
   :header-rows: 1

   * - port
     - centre y, um
   * - ``cov_valid``
     - 300.22
   * - ``cov_ready``
     - 291.38
   * - ``cov_data[0:31]``
     - 283.22 to 20.06, 8.16 or 8.84 um apart

In Revision B the 34 coverage pins leave the east edge for the south edge,
and every other pin stays where the base has it. ``eco/revb.tcl`` spreads them
over the span below and moves each to the nearest met2 track, as in the base,
so their order from west to east is the base's order from north to south.
In run revb-10 on eco-44, as in revb-4 on release 1.0, they lie at x = 5,542.77 um
(``cov_valid``), 5,551.51 um (``cov_ready``) and 5,559.79 um
(``cov_data[0]``) up to ``cov_data[31]`` at 5,822.91 um, all at y = 0.5 um;
``rasterizer_pins.csv`` of Revision B's views lists every one.

.. list-table:: Revision B, coverage pins
   :header-rows: 1

   * - edge
     - layer
     - span
     - order
   * - south
     - met2, 0.28 x 1.0 um
     - 300 um to 20 um west of the south-east corner, inside the eastmost
       600 um (x = 5,542.92 to 5,822.92 um on the die of route-16)
     - west to east: ``cov_valid``, ``cov_ready``, ``cov_data[0]`` to
       ``cov_data[31]``, about 8.5 um apart

Port budgets
------------

A budget is the part of the clock period that the neighbour uses outside the
block, given as the SDC's maximum input or output delay. It counts from the
mean clock arrival at the block's registers at each corner, so the neighbour's
registers must be balanced to that arrival (see Clocks). The minimum delay is
0.0 ns on every port, so the block meets hold for an input that changes at
that arrival, and its outputs change no earlier than it. The SDCs take every
input as driven by a ``sky130_fd_sc_hd__buf_4`` and every output as loaded
with 15 fF. A weaker driver or a heavier load must be timed again at the
top.

.. list-table:: Budgets, ns of the period used outside the block
   :header-rows: 1

   * - ports
     - clock
     - base, func
     - Revision B, func
     - shift, both revisions
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - ``clk``
     - 4.8
     - 6.0
     - as in func of the revision
   * - ``cov_valid``, ``cov_data``, ``cov_ready``
     - ``clk``
     - 4.8
     - 6.6
     - as in func of the revision
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - 10.8
     - 10.8
     - 10.8
   * - ``scan_in[0:6]``, ``scan_out[0:6]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 4.8
     - 4.8
     - 16.0 for the scan data ports
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``aclk``
     - 10.8
     - 10.8
     - 16.0

In func, a ``clk`` port with a 4.8 ns budget leaves 7.2 ns inside the block,
and Revision B leaves 6.0 ns for the segment port and 5.4 ns for the coverage
port, from which the 0.36 ns of setup uncertainty is still taken. In shift
both clocks run at 40 ns, the scan data ports have 16.0 ns outside, and the
functional ports keep their functional budgets.

``seg_valid`` and ``seg_data`` go straight into flops, and ``seg_ready``,
``cov_valid`` and ``cov_data`` come straight from flops. ``cov_ready``,
``s_axi_bready`` and ``s_axi_rready`` drive the load enable of their output
register through one gate, because they act in the cycle of the transfer.

``rst_n`` and ``aresetn`` carry no clock budget (see Resets).

Sign-off holds the registers on port paths close to their clock's mean
arrival, at every corner and in both modes. The bound is 2% of the period or
300 ps, whichever is larger, and for a block with macros, such as this one,
3% or 500 ps. That is 0.5 ns for ``clk`` and 0.72 ns for ``aclk`` in func,
and 1.2 ns for both in shift.

.. list-table:: Largest distance of a port register from its clock's mean arrival, run signoff-9 on eco-44
   :header-rows: 1

   * - corner
     - ``clk``, 169 port registers
     - ``aclk``, 56 port registers
   * - ss_100C_1v60
     - 0.233 ns
     - 0.131 ns
   * - tt_025C_1v80
     - 0.099 ns
     - 0.064 ns
   * - ff_n40C_1v95
     - 0.061 ns
     - 0.049 ns

The figures are the same in shift, since the tree is the same. The worst
``clk`` register at ss is ``u_core_status/tile_count[0]``, 0.23 ns ahead of
the mean, and at typical and ff ``u_segment_input/port_data[60]``, also ahead
of it.

Clocks
------

``clk`` is the core clock, 83.3 MHz (12.0 ns). Its high time must lie between
5.4 and 6.6 ns (the interface specification, section Clocks), and the SDC puts
the falling edge at 6.6 ns, the latest allowed, because SRAM read data follows
the falling edge. ``aclk`` is ``clk`` divided by two outside the block, 24.0 ns,
with its rising edges on every other rising edge of ``clk``, and the two are
timed as synchronous clocks. The divider and the balance of the two clocks up
to the block's pins belong to the top.

At the block's pins an ``aclk`` edge may lead or lag its ``clk`` edge by at
most 0.15 ns. The SDCs add this skew to the uncertainty between the two
clocks in both directions, in both modes.

.. list-table:: Clock uncertainty in the SDCs
   :header-rows: 1

   * - between
     - setup
     - hold
   * - a clock and itself
     - 0.36 ns
     - 0.05 ns
   * - ``clk`` and ``aclk``, either way
     - 0.51 ns
     - 0.20 ns

The top balances the neighbours' trees to the block's insertion delay. The
figures below are the project's clock check (``make clock-check``) on eco-44,
the final base, with the parasitics that sign-off extracted in run signoff-9,
over the register and SRAM clock pins of each clock. The SRAM clock pins
(2.683 to 3.162 ns at ss) set the latest ``clk`` figure at ss, and their
figures rest on the SRAM's typical-only model. Revision B keeps the tree.

.. list-table:: Clock arrival from the clock pin, and skew, run eco-44
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` latest
     - ``aclk`` mean
     - ``aclk`` latest
     - ``clk`` skew
   * - ss_100C_1v60
     - 2.907 ns
     - 3.162 ns
     - 2.613 ns
     - 2.750 ns
     - 0.518 ns
   * - tt_025C_1v80
     - 1.627 ns
     - 1.771 ns
     - 1.409 ns
     - 1.473 ns
     - 0.280 ns
   * - ff_n40C_1v95
     - 1.078 ns
     - 1.175 ns
     - 0.929 ns
     - 0.981 ns
     - 0.183 ns

The specification limits the insertion delay to 3.5 ns at ss and the skew to
0.6 ns, and both are met. No register or SRAM clock pin is over 150 ps of
slew at typical (the worst, 135 ps, in sign-off's own check). Three pins of
the tree, the west spine's node inverters, are at 452 to 454 ps at ss against
the 0.45 ns clock-path limit (see Open items).

Resets
------

Both resets are active low and asynchronous. Each clears its port handshake
flops at once and reaches the rest of its domain through a two-stage
synchronizer on its own clock, so that domain leaves reset at a clock edge.
The top must hold each reset for at least its minimum length. The SDCs bound
each reset net to 6.0 ns inside the block in func and 20.0 ns in shift, with
no hold check, because neither reset has a clock relation at the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears at once
     - after release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``seg_ready`` and ``cov_valid``
     - the core clears both accumulator buffers, and ``seg_ready`` rises at
       the 517th ``clk`` edge after ``rst_n`` rises, the 515th in test mode
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - the AXI ready and valid outputs
     - an access offered in the first ``aclk`` cycle is taken within four
       ``aclk`` edges

``rst_n`` must be shared with the compositor. The coverage stream has no
framing, and a tile interrupted by ``rst_n`` is abandoned, so the compositor
restarts its beat count at the same reset. ``aresetn`` alone clears
``CONTROL`` and leaves the core and its counters as they are. What each
reset clears and keeps is given in the interface specification, section
Resets.

In test mode both synchronized resets are taken from their ports, and the
tester must change them only between shifts.

Scan
----

In scan shift, ``scan_en`` and ``test_mode`` are high and both clock ports
carry the 25 MHz test clock. Every flop is a scan flop and every clock gate
passes the clock. In functional use both test controls must be held at 0.

.. list-table:: Scan chains in run route-16
   :header-rows: 1

   * - chain
     - clock
     - flops
     - first flop at, um
     - last flop at, um
   * - 0
     - ``clk``
     - 1,594
     - (784.8, 1,160.1)
     - (777.9, 1,141.0)
   * - 1
     - ``clk``
     - 1,593
     - (778.3, 1,089.4)
     - (789.8, 1,064.9)
   * - 2
     - ``clk``
     - 1,594
     - (1,002.6, 1,029.5)
     - (1,006.7, 991.4)
   * - 3
     - ``clk``
     - 1,593
     - (1,144.2, 926.2)
     - (946.5, 920.7)
   * - 4
     - ``clk``
     - 1,594
     - (43.9, 871.8)
     - (1,602.4, 828.2)
   * - 5
     - ``clk``
     - 1,593
     - (40.7, 773.8)
     - (44.9, 599.8)
   * - 6
     - ``clk``
     - 1,594
     - (43.5, 575.3)
     - (24.6, 374.0)
   * - 7
     - ``aclk``
     - 60
     - (17.2, 575.3)
     - (24.1, 520.9)

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and a flop's position is
the centre of its cell. The seven ``clk`` chains hold 11,155 flops and the
``aclk`` chain 60, which is every flop of the block (11,215). A chain holds at
most 1,600 flops, so a full load or unload takes at most 64 us at 25 MHz
(1,594 cycles, 63.76 us, in route-16). The chains are stitched by location
after global placement, so their order is that of the delivered netlist, and
the flow writes each chain's clock, length and end flops to
``scan_chains.txt`` beside its results.

The ends of a chain lie among its own flops, not at the scan pins, which sit
40 to 186 um up the west edge. Both ends of chains 5 to 7, and the first flop
of chain 4, lie within 45 um of the west edge. Chains 0 to 3 start and end in
segment input and edge setup, about 780 to 1,150 um east of the west edge,
and chain 4 ends in edge setup 1,602 um east of it, so those ends lie 1.7 to
2.4 mm from their scan pins (Manhattan distance). The positions are read from
the final base's database (run eco-44), since the ECO moves no flop.

Power
-----

The grid has met1 rails along the rows, met4 straps 1.6 um wide every
27.14 um (13.57 um from the core's west edge), and met5 straps 1.6 um wide that
alternate between VDD and VSS about every 13.5 um. Rotated, each SRAM shows
its met4 ring as bars along its top and bottom edges, and a pair of met5 straps
lies over each pair of bars along the whole macro row.

The met5 straps run the length of the strip and end at the west and east edges
of the die in 1.6 x 1.6 um supply pins. The top connects there, on met5, at
both ends. In eco-44 that is 47 pins of each net on each edge, 94 per net,
and their positions are in the abstract LEF. met5 is the kit's top metal, so
the chip's grid cannot pass over the block. Both ends must be fed, because the
block's drop was analysed with every one of these pins held at the supply.

.. list-table:: Static IR drop and power, run signoff-9 on eco-44
   :header-rows: 1

   * - figure
     - value
   * - drop on VDD, the block's own
     - 1.63% (29.4 mV), estimate
   * - drop on VSS, the block's own
     - 1.64% (29.6 mV), estimate
   * - worst point
     - the SRAM of ``bank[2]``, buffer 0, at (3,155.14, 383.86) um
   * - power on the sustained workload, tt_025C_1v80, func, 12.0 ns
     - 159.6 mW (about 89 mA at 1.8 V), estimate
   * - clock tree
     - 38.4 mW
   * - SRAMs
     - 60.1 mW, estimate
   * - other sequential and combinational cells
     - 26.2 mW and 35.0 mW
   * - leakage
     - 0.14 mW

The workload is the testbench's dense UI run (93.5 us). Its activity comes
from a simulation without cell delays, so glitch power is left out. The SRAMs'
power rests on their typical-only Liberty and on the specification's 4 mW per
macro at full load, so the SRAM figure, the total and the drop are estimates.

The specification limits the drop to 3% per rail. In the chip, the drop of
the top's grid up to the block's pins adds to the block's own, so the limit is
shared out between the levels. If the chip holds 3% per rail at the cells, its
own grid may drop at most 1.37% (24.6 mV) on VDD and 1.36% (24.4 mV) on VSS
up to the block's met5 pins, on this layout.

SRAM timing view
----------------

The SRAM, ``sky130_sram_2kbyte_1rw1r_32x512_8``, has a Liberty view only at
the typical corner (TT, 1.8 V, 25 C). The flow and sign-off use that view at
every corner, so every path that starts or ends at an SRAM pin is an estimate.
To cover this, both SDCs derate the SRAM's own delays by 10% (0.90 early and
1.10 late), twice the 5% that the kit's cells get. The worst setup path of
eco-44 (run signoff-9, -0.505 ns at ss) runs inside resolve and touches no
SRAM, but every path through an SRAM is an estimate, and so is the block's
setup slack where such a path is the worst.

Every port of the block is registered, so the arcs of the hand-off timing
models do not pass through an SRAM. The estimate reaches the top only through
the clock skew, the power and the IR drop.

The view limits the SRAM's address and mask inputs to a transition of 0.04 ns,
which no kit cell meets at ss. The flow reads a copy without that limit, and
the SDCs hold those pins to 1.0 ns instead. Each SRAM input is driven from a
cell beside its pin, and reaches 0.11 ns at most at ss (run signoff-9). Each
``clk1`` pin has a ``clkbuf_8`` beside it, and so has each ``clk0`` pin that
the ECO found over 0.24 ns at ss. No SRAM clock pin is over 150 ps at typical
(clock check on eco-44 with the parasitics of run signoff-9). These figures
are estimates.

Open items
----------

The block is not signed off. Sign-off of the final base (run signoff-9 on
eco-44) ended ``SIGNOFF OPEN``, open only on the antenna, slack and slew
checks, with every miss listed as open in ``signoff/pending`` with its figure,
its cause and its attempts. Revision B's state is given in the README. A top
that balances its tree to this block's should take the clock figures above as
they stand; a rebuilt tree would move them.

.. list-table:: Misses of the final base, eco-44
   :header-rows: 1

   * - item
     - figure, against its limit
     - run
   * - setup at ss
     - -0.505 ns, 3 endpoints, in resolve's coverage adder, whose inputs cross
       2 to 3 mm of the strip; the block's ports are not on these paths
     - signoff-9
   * - slew
     - 33 pins over 1 ns at ss, none at typical or ff, none an SRAM input;
       the worst is the port ``scan_out[4]`` at 1.172 ns, then 1.09 ns and
       less inside the block
     - signoff-9
   * - antennas
     - 3 nets over the ratio, one of them an SRAM input buffer's input
     - signoff-9
   * - clock-path slew at ss
     - 3 tree pins at 452 to 454 ps against 0.45 ns, the west spine's node
       inverters
     - eco-44, ``make clock-check``
   * - standard cells
     - 103,294 on the final layout against about 37,000
     - eco-44, ``make floorplan-check``

Revision B (revb-10, run release-3) has the base's misses and none of its
own: 3 antenna nets, setup -0.505 ns in resolve and 32 slew pins, the base's
less ``cov_data[2]``. Every port path of both revisions meets its budget,
and in Revision B the closest is ``cov_ready`` at +0.422 ns on the flow's
extraction at ss.

Hold, recovery, capacitance, routing, DRC, LVS, the comparison with the RTL,
IR drop, the port register skew, clock insertion delay, skew and the clock
pin slew at typical pass. The cell count follows from edge setup's dividers
and products at one segment a cycle (the specification, section Sizes), holds
within the corrected plan of 98,400 cells, and the final layout is sized for
45% on its own cell area (the specification, section Floorplan).
