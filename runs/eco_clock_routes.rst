Clock skew and clock-path slew on the final base (runs eco-28 to eco-33)
=======================================================================

The clock check on eco-27 with sign-off's parasitics (run signoff-7) gives
0.749 ns of skew over the register clock pins of ``clk`` at ss against
0.6 ns, and 63 clock-tree pins over the SDC's 0.45 ns clock-path slew limit
at ss. The pending row for skew said that the spread of the extracted
arrivals had not been analysed. This record analyses it, names the cause, and
gives three ECO trials on eco-27. None of them is part of ``make eco-base``:
each ran ``flow/eco_clock_routes.tcl`` through the flow's ``run`` target on
eco-27 into a variant of its own, at six threads (``make eco-clock-trial``),
and eco-27 stays the final base. eco-28 ran an earlier text of the script,
whose session range was ``-signal met1-met4 -clock met3-met4``; the
committed script sets both from ``ECO_CLOCK_MIN_LAYER``. eco-31 stopped the
router after three iterations by an edit of its command that is not
committed.

Where the spread comes from
---------------------------

``make clock-taps`` (``scripts/clock_taps.tcl``, a diagnostic that the clock
check sources) groups the register clock pins by the tap above them and
walks the trunk from the ``clk`` port. On eco-27 at ss, func mode, with the
parasitics of signoff-7:

.. list-table:: Register clock arrival by tap, eco-27, ss (ns)
   :header-rows: 1

   * - tap
     - registers
     - earliest
     - mean
     - latest
   * - ``clock_tap_west_4``
     - 123
     - 3.911
     - 4.017
     - 4.111
   * - ``clock_tap_west_5``
     - 106
     - 3.857
     - 4.035
     - 4.069
   * - ``clock_tap_east_0``
     - 1,909
     - 3.908
     - 4.037
     - 4.212
   * - ``clock_tap_west_0``
     - 1,803
     - 3.976
     - 4.115
     - 4.313
   * - ``clock_tap_west_3``
     - 858
     - 3.997
     - 4.127
     - 4.248
   * - ``clock_tap_west_1``
     - 1,014
     - 4.007
     - 4.132
     - 4.372
   * - ``clock_tap_west_2``
     - 778
     - 4.031
     - 4.149
     - 4.283
   * - ``clock_tap_east_2``
     - 1,504
     - 4.167
     - 4.275
     - 4.430
   * - ``clock_tap_east_1``
     - 1,952
     - 4.238
     - 4.350
     - 4.535
   * - ``clock_tap_east_3``
     - 1,048
     - 4.345
     - 4.428
     - 4.606
   * - ``clock_tap_east_5``
     - 76
     - 4.281
     - 4.445
     - 4.478

The spread has two parts. Between taps, the eastern taps east_1 to east_5
are 0.15 to 0.45 ns later than the western ones and east_0. Within a tap,
registers spread by 0.2 to 0.37 ns (east_3 4.345 to 4.606 ns, west_1 4.007
to 4.372 ns), although the padding after the tree (``flow/post_cts.tcl``)
left every leaf within 0.15 ns of its target with placement parasitics.

The trunk shows where the eastern lateness comes from. The eleven feeds
leave the root side by side in the band above the macros, each on a
``clkbuf_16``, and their routed wires differ by layer:

.. list-table:: Trunk feeds on eco-27: routed length by layer (um), resistance at ss from signoff-7's SPEF
   :header-rows: 1

   * - net
     - met1
     - met2
     - met3
     - met4
     - ohm
     - slew at the next buffer, ns
   * - ``clock_trunk_east_5_2``
     - 540
     - 27
     - 117
     - 21
     - 1,061
     - 0.226
   * - ``clock_trunk_west_5_2``
     - 0
     - 1
     - 668
     - 3
     - 221
     - 0.230
   * - ``clock_trunk_east_5``
     - 0
     - 270
     - 654
     - 630
     - 829
     - 0.597
   * - ``clock_trunk_west_5``
     - 7
     - 7
     - 654
     - 301
     - 340
     - 0.359
   * - ``clock_trunk_east_1``
     - 118
     - 74
     - 579
     - 540
     - 731
     - 0.503
   * - ``clock_trunk_west_1``
     - 14
     - 1
     - 690
     - 420
     - 344
     - 0.377

At ss the east_5 chain reaches its tap at 3.287 ns, its western twin at
2.840 ns; the first repeater on the east side sees 0.597 ns of slew. met1 and
met2 have 0.89 ohm/um in the platform's RC, met3 and met4 0.16. The flow's
global routing was asked to keep clock nets on met3 and met4
(``set_routing_layers -clock met3-met4`` in ``flow/global_route_setup.tcl``),
but route-10's guides already gave ``clock_trunk_east_5_2`` 600 um of met1:
the range did not hold. The base's ECO rounds did not touch these nets
(their resistance is the same in the SPEFs of route-10, eco-19 and eco-27).

The slew misses are of the same kind: ``clock_tap_west_0`` and
``clock_tap_west_2`` each drive 16 builder buffers over 630 to 650 um of
bounding box (0.268 and 0.236 pF, 985 and 743 ohm, 179 and 29 um of met2),
at 0.60 and 0.55 ns; ``clock_tap_east_1`` has 300 um of met2 (958 ohm); the
builder buffer ``clkbuf_1_0__f_clock_tap_east_0`` drives its leaves at
0.52 ns.

Trials
------

eco-28 (guides only). The ECO session routed the 111 upper clock nets whose
pins span 150 um or more (nets driven by a tree buffer whose loads are all
tree buffers) again with ``set_routing_layers -signal met1-met4 -clock
met3-met4``. Counting only guide runs longer than two global-routing cells
(6.9 um each), the nets got 1,776 um on met1 and 3,707 um on met2, against
1,373 and 2,712 um on the 117 nets of the same kind in route-10's guides; ``clock_trunk_east_0`` got its whole
run on met1 and met2. The ``-clock`` range does not hold in this build of
global routing either.

eco-29 (guides only). The same nets with the whole session's range at met3 to
met4: 27,347 um on met3 and 25,485 um on met4, none lower.

eco-30 (detailed routing of eco-29). The router went from 4,170 to 3,034 to
2,805 violations in three iterations, 1,431 of them met3 shorts and 1,073
met3 spacing, and then stayed over 30 minutes at 10% of its fourth iteration.
It was stopped. The eleven feeds run side by side in one band above the
macros, and with met1 and met2 closed to them they crowd met3 there.

eco-31 (diagnostic, three router iterations). Only the 30 trunk and tap nets
(``clock_t*``), with met2 to met4 open: 702, 140 and 92 violations. With
sign-off's extraction of that database (92 violations left, so an estimate),
the clock check at ss gives skew 0.710 ns (from 0.749), insertion delay
4.547 ns (from 4.606) and 59 clock-path slew pins (from 63); at ff skew
0.257 ns. The east_5 tap's registers came 0.29 ns earlier, east_1 and east_3
0.06 to 0.08 ns earlier, and west_1 0.04 ns later. The taps' own spread stays.

eco-32 (eco-31 routed to the end). 702, 140, 92, 47, 41 and 41 violations,
then over 30 minutes at 10% of the first stubborn-tiles iteration; stopped.

eco-33 (tap split). ``clock_tap_west_0`` and ``clock_tap_west_2`` (16 loads
each) each got a copy of the tap buffer on the same feed, at the centre of
the eight loads farther from the tap; the tap, its copy and the feed were
routed again with met2 to met4, to zero router violations (68 antenna nets, as
on eco-27). With sign-off's extraction (``signoff run --only
parasitics,slack,clocks,electrical,antenna``): clock-path slew pins at ss 63
to 29, the two taps' loads no longer among them. But the registers below
both halves of each tap came 0.28 to 0.36 ns earlier on average (those still
on west_0 from a mean of 4.115 to 3.755 ns and those on its copy to
3.776 ns, those on west_2 from 4.149 to 3.870 ns and on its copy to
3.845 ns; earliest 3.622 ns, ``make clock-taps``), and skew at
ss went from 0.749 to 0.984 ns (0.576 ns at typical, 0.372 ns at ff). Setup at ss fell to -0.226 ns (3 crossbar
endpoints) and hold at ff to -0.062 ns (11 endpoints in edge setup's scan
path), so the split would need the balance and the timing repair done again.
Not adopted.

The trials as make commands (each on the eco variant, eco-27):

- eco-29 and eco-30: ``make eco-clock-trial`` (with ``ECO_GUIDES_ONLY=1``
  for eco-29);
- eco-32: ``make eco-clock-trial ECO_CLOCK_NETS='clock_t*'
  ECO_CLOCK_MIN_LAYER=met2``;
- eco-33: ``make eco-clock-trial ECO_CLOCK_NETS=none ECO_CLOCK_SPLIT=12
  ECO_CLOCK_MIN_LAYER=met2``, then ``signoff run signoff/rasterizer.toml -D
  variant=eco3 --only parasitics,slack,clocks,electrical,antenna`` (with a
  link from ``6_final.odb`` to ``6_1_fill.odb`` in the variant's results) and
  ``make clock-check`` on it.

Conclusion
----------

Routing the trunk on met3 and met4 is worth about 0.04 ns of skew and a few
slew pins on this database, and the router does not finish it here; the
spread within the taps is as large as the spread between them. Splitting the
16-load taps halves the slew misses but moves their registers about 0.3 ns
earlier, which breaks the balance and setup and hold. Skew to
0.6 ns needs the balance done against extracted arrivals, and the trunk
built so that its feeds do not share one band: one feed per side with the
taps along it, or the feeds spread over the band's height, which the flow's
global routing must then keep on met3 and met4. That is a rebuild from the
tree, and it is the next step for both pending rows.
