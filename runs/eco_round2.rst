Second ECO round on the final base (runs eco-20 to eco-27)
===========================================================

``make eco-base`` now repairs the routed base in two rounds (``flow/eco.tcl``,
``ECO_ROUND``). The first round is run eco-19 unchanged: the base, route-10,
repaired against the parasitics that sign-off extracts from it, into variant
``eco1``. The second repairs ``eco1`` against the parasitics that sign-off
extracts from it (``signoff run --only parasitics -D variant=eco1``), into
variant ``eco``, which sign-off, the own checks, the views and Revision B
read. The second round first deals with what the first left over the slew
limit and over the antenna ratio (``flow/eco_far_loads.tcl``), then runs the
same two passes of repair and legalization and the same incremental routing.

Run eco-19 was made by ``flow/eco.tcl`` before the round was added; the
additions only act when ``ECO_ROUND`` is 2, so the first round of a fresh
build should repeat eco-19 at the same thread count (not checked by a
rebuild). The first round's results were kept as ``eco1``, extracted by
``signoff run --only parasitics -D variant=eco1`` once, and each attempt of
the second round was run on them with the command that ``mk/flow.mk`` gives
it, outside make, so as not to repeat that extraction.

What the first round left (sign-off of eco-19, run signoff-4)
--------------------------------------------------------------

Setup at ss was -0.094 ns on 3 crossbar endpoints, 277 pins were over the
1 ns slew limit at ss, and 92 nets broke the antenna rule. The max_slew report
and the database gave these causes:

- Tie cells far from their load. The conb_1 cells that hold SRAM write masks
  and enables reached the macro pin over 400 to 600 um of wire (``net1840``:
  440 um; ``net32``, ``web0`` of bank 2's first buffer: 390 um across and
  220 um up, 2.02 ns). The flow's antenna rounds had put 442 diodes on these
  nets.
- Nets held constant by a tie cell through logic. A ``clkinv_1`` behind a
  conb_1 drives 26 xor inputs in edge setup's y crossing tree
  (``u_edge_setup/u_y_crossings/_0439_``, 4.55 ns). The timer gives such pins
  a slew, and sign-off counts them; repair_design did not change them (in
  eco-19's log it found 35 slew violations in its second pass and resized one
  cell). 58 of the 277 pins lie on nets that a tie cell holds constant.
- Long nets, most of them driven by a buf_8 to buf_16 that repair had already
  put there (191 pins, 97 of them behind a buf_12 or buf_16): the routed wire
  is slower than the Steiner estimate that repair judges by.
  ``net33062`` is a buf_16 driving a crossbar request flop 1,020 um away,
  through 35 antenna diodes, at 1.49 ns; the flop is one of the 3 setup
  endpoints.
- SRAM inputs (27 pins): address and write-mask pins up to 1.95 ns.

Antennas: 62 of the 92 nets end on SRAM inputs (56 on met4), 30 on standard
cell inputs. Most standard-cell findings are met2 or met3 pieces that join the
driver only through a higher layer, so the rule allows them a side-area ratio
of 400; one diode raises that to 2,774.

Steps of the round
------------------

1. Tie cells beside their far loads: a conb_1 whose only load lies more than
   20 um away moves onto the load (41), and a far load of a tie cell with
   other loads gets a new conb_1 (25). Legalization puts them on the nearest
   free site. The net's antenna diodes stay on it, and a diode nearer to a
   new tie cell's load than to the old tie cell goes with that load (none did
   in eco-27).
2. Antenna diodes beside the standard-cell gates of the first round's antenna
   report: the count that the reported ratio needs with 15% margin, at most 12
   a gate (57 diodes at 29 gates; 5 crossbar request flops would need 14 to 37
   and are left).
3. For every net over the slew limit at the timer's reading with sign-off's
   parasitics (clock nets and tie nets left out), a buffer (buf_8, buf_16
   above 16 loads) halfway between the driver and the loads over the limit,
   driving the loads nearer to it than to the driver; where the driver itself
   is over the limit at its output, the buffer stands beside the driver and
   takes all its loads. SRAM inputs and the diodes on their nets stay with the
   driver.
4. Setup, hold, slew and capacitance repair and legalization, twice, as in the
   first round; then the incremental global and detailed routing.

Attempts
--------

eco-20
  Legalization left the 41 moved tie cells off the site grid (DPL-0006): the
  script locks every cell whose master did not change, and a moved cell keeps
  its master. Cells that the round moves by hand now stay free.

eco-21
  A buffer beside each SRAM input over the antenna ratio (49), so that the
  wire on the macro's met4 pin would be short. Legalization put 31 of them 90
  to 430 um from their pin: the pins face the 80 um gaps between banks, which
  hold no rows, rails or taps (only routing), so the nearest free site lies
  above the macro row. The step was dropped. Antenna nets 84, router at zero
  violations.

eco-22
  Without the SRAM buffers; stopped during routing, since eco-23 added the
  diodes.

eco-23
  With the standard-cell diodes: standard-cell antenna nets fell from 30 to
  10, but SRAM ones rose to 76. The buffers of step 3 put SRAM inputs on new
  nets, none of which carried diodes, and the router laid their run down the
  gaps on met4 (ratios up to 14,000 against 400); the tie nets, whose diodes
  the step then removed, lost their credit. 86 antenna nets.

eco-24
  Diodes kept on the tie nets and moved with the SRAM inputs onto the buffers'
  nets. The SRAM nets that step 3 buffered carried no diodes in the first
  place: they had met the rule on eco-19 without any, so their met4 pieces
  there were short, while the new nets' met4 pieces reach ratios of 5,000 to
  16,000. Why the ECO's router chose met4 for those runs was not traced (the
  kept wires in the gaps are the likely cause). 87 antenna nets (69 on SRAM
  met4).

eco-25
  SRAM inputs, and the diodes beside them, stay on their nets in step 3 (46
  buffers). 68 antenna nets at the ECO's own check. Its sign-off (signoff-5,
  stopped in drc for eco-26) passed setup at ss, so the pending setup row
  failed as stale; 60 pins stayed over the slew limit at ss and one at
  typical, among them 14 xor inputs of the y crossing tree at 1.68 ns: their
  ``clkinv_1`` kept the loads nearer to it than to the buffer.

eco-26
  A driver over the limit at its own output hands every load to the buffer,
  placed at the loads' centroid. The ``clkinv_1``'s net was mended, but the
  crossing tree's other constant nets, driven by ``a21oi_1``, ``o21ai_0`` and
  ``xor2_1`` cells, then drove a long wire to the buffer: sign-off (signoff-6,
  stopped in drc) found 72 slew pins at ss, up to 1.66 ns at such a buffer's
  input, and 71 antenna nets.

eco-27
  The buffer for a driver that is over the limit at its own output stands
  beside the driver. At the ECO's own estimate: setup -0.094 to +0.033 ns,
  hold +0.031 ns, slew pins 277 to 42, no capacitance pin over; 195 nets
  routed again to zero violations; 68 antenna nets. This is the final base.

Results
-------

The ECO's own lines in eco-27 (``6_0_eco.log``; the net lists cut short)::

    ECO before: setup -0.094 ns, hold 0.031 ns, 277 slew and 0 capacitance pins over
    ECO: tie cells beside their far loads, 41 moved and 25 added; 0 antenna diodes follow a new tie's load
    ECO: 34 standard-cell gates over the antenna ratio, 57 diodes beside 29 of them; left: ...
    ECO: 77 nets over the slew limit, 46 far-load buffers, 31 left to repair: ...
    ECO round 2 after tie cells and far-load buffers: setup -0.055 ns, hold 0.031 ns, 43 slew and 0 capacitance pins over
    ECO pass 1 after setup repair: setup 0.033 ns, hold 0.031 ns, 43 slew and 0 capacitance pins over
    ECO pass 1 after slew and capacitance repair: setup 0.033 ns, hold 0.031 ns, 42 slew and 0 capacitance pins over
    ECO pass 2 after legalization: setup 0.033 ns, hold 0.031 ns, 42 slew and 0 capacitance pins over
    ECO: 195 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 68 net violations.

Sign-off's verdict on it (signoff-7, 34 minutes on 7 jobs)::

    SIGNOFF OPEN rasterizer (not signed off): 27 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record


.. list-table:: Before and after the second round (sign-off figures)
   :header-rows: 1

   * - class
     - eco-19 (signoff-4)
     - eco-27 (signoff-7)
   * - setup at ss, func
     - -0.094 ns, 3 endpoints
     - +0.047 ns (walker 1's ``next_valid`` to ``current_ax[16]``)
   * - hold at ff
     - +0.031 ns
     - +0.033 ns
   * - slew pins over 1 ns at ss
     - 277
     - 44
   * - slew pins over at typical
     - 68
     - 1
   * - slew pins over at ff
     - 27
     - 0
   * - capacitance pins over
     - 0
     - 0
   * - antenna nets
     - 92 (62 on SRAM inputs)
     - 68 (57 on SRAM inputs)

The round added 46 far-load buffers, 25 tie cells and 57 diodes and moved 41
tie cells; legalization left every cell on the site grid, and 195 nets were
routed again to zero violations. The final layout has 111,910 standard cells
and stays at 45.8% utilization (``make floorplan-check``).

What stays over the slew limit at ss: 27 SRAM inputs (write data, address and
select) of the macros whose pins face the 80 um gaps between banks, up to
1.95 ns (``addr0[8]`` of bank 2's second SRAM, also the one pin over at
typical, 1.32 ns), the 11 antenna diodes on that address net at 1.46 ns, and
6 pins at 1.00 to 1.02 ns that the ECO's estimate put under the limit. The
SRAM nets run about 500 um down a gap, and most of their capacitance is
coupling (``din0[9]`` of bank 1's second SRAM: 0.276 pF, 0.222 pF of it
coupling, 2.26 kOhm, behind a buf_8), which repair's estimate leaves out.

What stays over the antenna ratio: 57 SRAM inputs, 54 of them on met4, where
check_antennas credits the net no diffusion (required ratio 400), and 11
standard-cell inputs, 5 of them crossbar request flops that would need 14 to
37 diodes. ``make sram-antennas`` lists each SRAM finding with the ratio that
the net's own diffusion would allow; on eco-27, 26 of its 58 SRAM findings
would meet it and 32 would not (on eco-19: 25 of 62). Whether the layout joins those met4 pieces to that
diffusion below met4 has not been established, so the row is not a tool
fault.

Next: route the SRAM input nets in the gaps with met4 kept to the last few
microns before each pin (met2 for the run down the gap), for the antenna
rule; its effect on their slew is not known. That needs the gaps' met4
closed to those nets in global routing, which the ECO does not do yet.
