Clock trunk and gate copies (runs cts-2 to cts-5)
=================================================

The first tree (run cts-1) missed the insertion delay by 4.8 ns and the skew
by 3.8 ns, and its record named two causes: the tree builder's own top tree
of six or seven ``clkbuf_16`` stages, and RTL clock gates whose branches
spread over a millimetre or more. In the placement of run place-8 the worst
of them are ``u_resolve/u_prefix_gate`` (196 flops from x = 818 to 4,484 um),
``u_lane_crossbar/u_stage_gate`` (347 flops over 2.3 mm) and the twelve
``u_edge_setup`` gates (145 to 354 flops over 0.5 to 1.8 mm each).

What was built
--------------

- Before the tree, every clock gate is copied once for each group of at most
  24 sinks within 200 um (half perimeter), cut by medians along the longer
  side, and each copy stands at its group's centre with a ``clkbuf_16``
  behind it that drives the group. The 121 RTL gates become 1,230, upsized to
  ``sdlclkp_4``. The SRAM clock pins stay on their gates' nets and are
  grouped with the nearest flops.
- ``clk`` gets a trunk of its own: a root buffer at the middle of the strip,
  40 um above the SRAM row, six feed buffers beside it, and one wire from
  each feed to a tap buffer at the middle of each sixth of the core. The
  builder runs only below the six taps and on ``aclk``
  (``clock_tree_synthesis -clk_nets``), and after it each tap takes over the
  builder's first buffer beside it.
- The post-tree balance of cts-1 (chains of ``clkbuf_4`` in front of each
  gate and each ungated leaf, up to the latest mean) is kept, and the gate
  enables, which now reach up to 150 pins, get ``repair_design`` before
  setup and hold repair.

Trials
------

The trunk shapes were compared in a scratch session on place-8's placement,
with the builder run by hand and no balance, slow corner, placement
parasitics. The figures are the arrival at register clock pins.

.. list-table::
   :header-rows: 1

   * - trunk
     - gate copies
     - mean
     - latest
   * - builder alone
     - 24 sinks, 200 um
     - 4.68 ns
     - 5.16 ns
   * - binary, 8 taps
     - 16 sinks, 120 um
     - 5.00 ns
     - 5.37 ns
   * - binary, 8 taps
     - 24 sinks, 200 um
     - 5.03 ns
     - 5.52 ns
   * - binary, 4 taps
     - 24 sinks, 200 um
     - 4.89 ns
     - 5.27 ns
   * - one comb wire a half, 2 taps each
     - 24 sinks, 200 um
     - 4.42 ns
     - 4.79 ns
   * - one comb wire a half, 3 taps each
     - 24 sinks, 200 um
     - 4.25 ns
     - 4.71 ns
   * - one comb wire a half, 4 taps each
     - 24 sinks, 200 um
     - 4.27 ns
     - 4.70 ns

A binary trunk puts a stage at each split, and each stage costs 0.35 to
0.65 ns at ss, so it reached the taps at 3.0 to 3.25 ns. The builder's
clusters of 30 sinks within 250 um in place of its defaults were 0.1 to
0.25 ns slower. The first trial copied the RTL's ``sdlclkp_1`` without a
distance limit, and one copy drove 0.40 pF with 3.5 ns of slew.

Flow runs
---------

Each run is the flow's clock tree stage (``make cts`` in a copy of the work
area, 4 threads) on place-8's placement. Figures are from
``scripts/check_clocks.tcl`` in the functional mode with placement
parasitics, over register and SRAM clock pins, and slack from the stage's
own report after repair.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
     - cts-3
     - cts-4
   * - trunk
     - builder
     - comb
     - comb
     - six feeds
   * - gate copy drives
     - (no copies)
     - flops
     - a ``clkbuf_16``
     - a ``clkbuf_16``
   * - insertion at ss, ``clk``
     - 8.26 ns
     - 4.66 ns
     - 4.63 ns
     - 4.49 ns
   * - skew at ss, typical, ff
     - 4.43, 2.63, 1.87 ns
     - 0.32, 0.20, 0.17 ns
     - 0.30, 0.21, 0.17 ns
     - 0.30, 0.21, 0.18 ns
   * - ``aclk`` mean minus ``clk`` mean at ss
     - 0.38 ns
     - 0.16 ns
     - 0.20 ns
     - 0.13 ns
   * - clock pins over 150 ps at typical
     - 424
     - 7,343
     - 6
     - 6
   * - padding buffers
     - 2,770
     - 3,634
     - 2,614
     - 4,203
   * - setup WNS at ss, hold WNS at ff
     - -0.23, -0.02 ns
     - -3.41, (not read) ns
     - -0.05, +0.02 ns
     - -0.13, +0.04 ns

In cts-2 the copies drove their flops directly, and the ``sdlclkp_4`` left
7,343 clock pins over the 150 ps limit at typical (worst 338 ps). Its gate
enables were not buffered, so setup stood at -29 ns before repair and
``repair_timing`` stopped at -3.41 ns with 761 endpoints on the copies'
``GATE`` pins::

    final |  1 |  141 |  66 |  11 |  20 | +0.0% | -3.405 | -740.4 | -665.6 | 761 | u_walker_dispatch/slot\[6\].u_clock_gate/u_cell_clone28/GATE

With a ``clkbuf_16`` behind each copy (cts-3) only six pins stay over the
limit, all on one ungated leaf of the builder (worst 194 ps,
``u_edge_setup/tag_error``). The comb wires of cts-3 gave the far taps
0.74 to 0.79 ns of input slew, and six feeds (cts-4) cut the insertion by
0.14 ns. The near taps then reach their flops earlier, so the balance adds
1,600 more padding buffers. Padding each tap as a whole ahead of the gates
(cts-5) made it worse: the target rose from 4.35 to 4.60 ns, because the
spread inside each tap (2.9 to 4.6 ns between units) is larger than the
spread between taps. That change was dropped, and the flow runs cts-4.

Sign-off's netlist read then stopped on the written netlist of cts-4's
settings, because the trunk and padding buffers had the same names as their
output nets::

    ERROR: Cannot add cell `\clock_pad_0' because a signal with the same name was already created

The buffers now carry a ``_buffer`` suffix.

Still open
----------

Insertion at ss is 4.49 ns against 3.5 ns, inside cts-1's 8.26 ns but above
the design review's estimate of 3.0 to 3.9 ns (R14). In cts-4 the far tap
outputs switch at 2.38 to 2.39 ns: the pin and root take 0.84 ns, a far feed
with about 2.1 mm of wire 0.72 to 0.75 ns (0.71 to 0.76 ns of slew), and the
far tap 0.69 to 0.72 ns. A repeater half way along each far feed, and one
stage fewer below the taps, are the next things to try. The figures use
placement parasitics and the SRAM's typical-only Liberty at every corner, so
the SRAM pins' arrivals are estimates.

Padding with delay cells (run cts-6)
------------------------------------

The padding cells crowd the densest parts of the logic band, where a 50 um
bin can hold 600 to 880 um2 of clock cells (run route-4). In cts-6 each chain
first took ``clkdlybuf4s50_1`` delay cells (0.75 ns at ss for 10 um2) for
nine tenths of its gap and then ``clkbuf_4`` for the rest. That left 3,684
padding cells against 4,203, because most gaps are under 1 ns, where the delay
cell is too coarse, and setup at placement moved from -0.13 to -0.09 ns. The
change was not kept.
