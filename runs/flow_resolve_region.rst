Resolve in a region of its own
==============================

Release 1.1 missed setup by 0.505 ns at ss on resolve's coverage compare
(signoff-9). The global placer had spread resolve with its four banks along
the strip: the cover stage's ``column_offset`` register of column 0 lay over
2.6 mm and the coverage adder at x = 3,420 to 4,050 um, so one add and a
compare crossed the strip twice. The ECO could not move that. For release
1.2 resolve gets a region at the east end, between the banks' word registers
and the coverage output slice (the specification, section Floorplan), and
every run below starts again from global placement. They read the floorplan
and RTL of release 1.1 and the flow of commit 8786508 unless a line says
otherwise.

Runs place-s12a and place-s12b, trials rgn to rd95
--------------------------------------------------

Place-s12a moved resolve's cells into the region after global placement as
``flow/channels.tcl`` moves the accumulator buffers: in the placer's order,
by rank, at a local density of 30%. Every cell landed in the region, but a
stage kept the spread that it had along the strip, scaled to the region's
width, and the path of column 3's compare still wandered 600 um::

    u_resolve/coverage_large[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.15   11.11    0.05 (MET)

Trial rgn made the region a fence for the main global placement (a region
and a group made before it). The placer took it, but the two regions pulled
against each other: at the timing-driven point its wire length was
6.08e9 against 3.62e9 dbu, after 2,134 iterations against 862, and it was
stopped. The trials rgp to rd95 ran the global placer a second time on
resolve alone, inside the region, with every other cell held (``FIRM``),
and then the flow's repair and legalization:

.. list-table:: Resolve at placement, ss, placement parasitics, the flow's SDC
   :header-rows: 1

   * - run
     - how resolve was placed
     - worst coverage compare, ns
   * - place-s12a
     - moved by rank into the region, 30% local density
     - +0.05 (column 3)
   * - rgp
     - second global placement, target density 0.55
     - +0.41 (column 3)
   * - rw300
     - the same in a region 300 um wide
     - failed, GPL-0302 then GPL-0305
   * - rd85
     - second global placement, target density 0.85
     - +1.34 (column 3)
   * - rd95
     - second global placement, target density 0.95
     - +1.45 (column 3)
   * - place-s12b
     - as rd95, inside the flow (``flow/channels.tcl``)
     - +2.11 (column 1)

The placer's region accounting set aside the same 239,462 um2 of "fixed
instances area" whatever the region's size, so the 300 um region had less
free area than cells::

    [INFO GPL-0015] Region area:                136359.000 um^2
    [INFO GPL-0017] Fixed instances area:       239462.163 um^2
    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    Automatically adjusting to uniform density -0.4100.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

So the region keeps the whole band of the east end beside the macro row,
306,800 um2, and the second placement's target density, 0.95, decides how
tightly resolve packs. In place-s12b nine tenths of resolve's 3,910 cells
lie within 548 by 364 um, with the prefix stage and pair adders on the west
side (x = 5,172 to 5,330 um), facing the banks, and the FIFO in the
south-east (x = 5,484 to 5,746 um, y = 291 to 451 um), above the coverage
output slice. After legalization one register lay 1 um above the region's
top edge, in the row that the edge cuts, so the floorplan check now takes
the region to the edges of the rows that it cuts. On eco-44 the check fails
as it should (``MISS 4126 of 4126 resolve cells outside its region``).

At placement in the functional mode (``constraints/func.sdc``) resolve's
worst path has 2.11 ns of slack, and the longest word transport, bank 0's
``resolve_data[0]`` into ``prefix_low[8]``, 3.87 ns. The specification's
transport budget leaves 2.63 ns on the same path, so the transport keeps one
register stage. The backdrop table's two crossings to and from resolve have
2.92 and 4.84 ns. The whole design's worst slack at placement is -0.03 ns.

In the flow's own SDC, where ``test_mode`` is left free, ``rst_n`` reaches
resolve's synchronous resets through the reset synchronizer's test bypass
under the 6.0 ns bound of ``constraints/func.sdc``, with 0.05 ns of slack at
placement over 5.7 mm. The functional mode ties ``test_mode`` low and has no
such path.

Clock tree (place-s12b)
-----------------------

The tree step now builds a spine head for each second inverter and a root
for each half. With placement parasitics the heads' outputs came to 0.33 ns
of slew, against 0.41 ns for the single west head before::

    clk trunk clock_spine_west_head_driver output arrival 7.432/0.977 ns, slew 0.333 ns, 1 loads
    clk trunk clock_root_west_driver       output arrival 0.567/7.091 ns, slew 0.308 ns, 4 loads

Global routing
--------------

Global routing ended with no overflow (23.5% of the resources used, 6.79 m
of wire against 6.56 m for release 1.1's base), and setup repair left
-0.017 ns on one endpoint of the walkers in the flow's SDC.
