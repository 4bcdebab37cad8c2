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

Global routing of place-s12b ended with no overflow (23.5% of the resources
used, 6.79 m of wire against 6.56 m for release 1.1's base), but after the
router's antenna repair the crossbar's grant-to-merge paths missed setup::

    Post-antenna repair, after: WNS -0.343 ns, TNS -0.51 ns at ss
       -0.343   164  u_lane_crossbar  g_lane.granted_slot  3688.7  u_lane_crossbar  near_request  2412.0

The merge's adders stood beside the grant registers at about x = 3,400 um,
but the placer had pulled each first transport register toward its bank,
so the merge's last wire to ``near_request[0][29]`` (x = 2,407 um) took 1 mm
and 2.7 ns. A review of the region at this point (the design review, H1 to
H14) also found the coverage port buffers left 1.1 to 1.3 mm from their pins
in bank 3's channel, and the region starting right at the east macro's write
pins.

Run place-s12c
--------------

Place-s12c (commit 6a448f0) moves each ``near_request`` register beside the
cell that drives it and the coverage port buffers beside their pins after
global placement, and starts the region 40 um past the east macro's halo::

    Coverage ports: 10 port buffers moved beside their pins
    Crossbar transport: 164 first-stage registers moved beside their merge
    Resolve: 3910 cells placed in its region

It ran as a variant beside place-s12b's detailed routing, which was stopped
once its global routing was in, and its databases became the base's. At
placement resolve's worst path has 1.73 ns (column 2's coverage compare) and
the floorplan check passes, with every resolve cell in the region and the
coverage port buffers within 20 um of their pins. Global routing used 23.6%
of the resources with no overflow (6.80 m of wire), and after the router's
antenna repair::

    Post-antenna repair, after: WNS -0.025 ns, TNS -0.04 ns at ss

The ten worst setup path groups at global routing (``make path-groups``, ss,
global-routing parasitics, propagated clocks, the flow's SDC)::

    slack  ends  start unit                  start register                     x um  end unit                    end register                        x um
   -0.025     5  walker[0].u_edge_walker     out_valid                        3451.6  walker[0].u_edge_walker     current_column                    3575.8
   -0.012     6  walker[2].u_edge_walker     cell_exit_x                      3442.4  walker[2].u_edge_walker     out_contribution                  3301.7
    0.000    32  bank[0].u_accumulator_bank  u_buffer1/u_sram/u_macro/dout1   1485.3  bank[0].u_accumulator_bank  u_buffer1/sum                     1260.9
    0.003     4  walker[0].u_edge_walker     out_valid                        3451.6  walker[1].u_edge_walker     current_row                       3321.0
    0.004    14  walker[0].u_edge_walker     out_valid                        3451.6  walker[1].u_edge_walker     current_px                        3765.3
    0.004    32  bank[2].u_accumulator_bank  u_buffer0/u_sram/u_macro/dout1   3155.1  bank[2].u_accumulator_bank  u_buffer0/sum                     3407.2
    0.006    29  walker[0].u_edge_walker     out_valid                        3451.6  walker[1].u_edge_walker     current_ax                        3838.5
    0.007    14  u_edge_setup                u_y_crossings/carry_q            1921.9  u_edge_setup                u_y_crossings/near                2550.2
    0.009    13  u_edge_setup                u_x_crossings/sum_q              2333.8  u_edge_setup                u_x_crossings/far                 2659.0
    0.014    32  bank[3].u_accumulator_bank  u_buffer1/u_sram/u_macro/dout1   4944.5  bank[3].u_accumulator_bank  u_buffer1/sum                     4722.4

Resolve and the crossbar's transport no longer appear. The walker groups are
between walkers in the walker band (x = 3,300 to 3,840 um), the bank groups
are the accumulator buffers' read-add loops from the SRAM's ``dout1`` in
their channels, and the edge setup groups lie inside edge setup. The worst
hold group at ff has 0.051 ns.

The placement picture coloured by unit (``runs/placement_units.png``,
``make placement-picture``) shows each bank's buffers in its channel,
resolve in its region and the coverage output slice in the corner. Edge
setup, the largest unit (42,323 cells), fills x = 1,100 to 3,100 um of the
north band between segment input at its west end, which feeds it, and
dispatch at its east end, which it feeds, and spills a few hundred cells into
the top of bank 1's channel. The walkers and dispatch lie between edge setup
and the crossbar, and the crossbar's first transport registers stand beside
its merge (the median of each bank's 41 at x = 3,399 to 3,515 um). No other unit is spread along the strip without a data-flow
reason, so none gets a region of its own.
