First placement of the full design
==================================

The first ``make place`` on the whole RTL (commit 857c4d1, with the bank,
buffer control and resolve edits of that hour) ran synthesis, the derived
floorplan, scan replacement and timing-driven placement at the slow and fast
corners. It stopped once in global placement and then reached detailed
placement. Timing below is the functional SDC at placement, with ideal clocks
and the placement parasitics estimate.

Synthesis and size
------------------

Synthesis gave 118,221 cells and 0.761 mm2 before scan, against 37,000 cells
and 0.53 mm2 of cells and taps in the plan. Scan replacement turned 13,789
flops into scan flops.

.. list-table:: Cells at first synthesis, by unit
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_edge_setup``
     - 54,169
     - 280,573
   * - ``walker[*]`` (4)
     - 17,285
     - 124,433
   * - ``u_backdrop_table``
     - 12,565
     - 73,287
   * - ``u_lane_crossbar``
     - 11,463
     - 99,185
   * - ``bank[*]`` (4, both buffers)
     - 8,036
     - 55,019
   * - ``u_walker_dispatch``
     - 5,909
     - 55,326
   * - ``u_resolve``
     - 5,904
     - 45,678
   * - ``u_segment_input``
     - 1,295
     - 15,226
   * - others
     - 1,595
     - 12,021
   * - total
     - 118,221
     - 760,748

A walker costs about 4,300 cells, so three walkers instead of four would save
4,300 of the 81,000 cells above the plan. ``u_edge_setup`` alone is 7.7 times
its planned 7,000 cells. An hour earlier, with the two intersection
multipliers still in it, it was 86,000 cells of 151,000.

Stall in global placement
-------------------------

The timing-driven pass stopped making progress in its ``repair_design``::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    155144

It had not moved after 20 minutes. The net was ``scan_en``, which scan
replacement had joined to the scan enable of all 13,850 flops. The scan enables
are now left open by scan replacement and joined after global placement by
``flow/scan_enable_tree.tcl``, which gives each group of at most 64 neighbouring
flops its own buffer (256 buffers here). Global placement then took 10
minutes.

Results and causes
------------------

.. list-table:: At detailed placement
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, ss, functional SDC
     - -1.99 ns / -219.0 ns
   * - hold WNS, ff
     - +0.057 ns
   * - setup WNS, ss, flow SDC
     - -4.63 ns
   * - utilization (cells, taps and macros over the core)
     - 52.8% (target 45%)
   * - routing congestion estimate of the placer
     - 1.21, weighted

The flow SDC leaves ``scan_en`` free, and its root net became a chain of 25
``buf_16`` along the strip (``scan_en`` to ``scan_enable_buffer_202``, 10.5 ns).
The test controls change only at the 40 ns test clock, so the flow SDC now
gives their paths three core cycles.

The worst functional paths are in the RTL. Each has about 30 levels of logic
in one stage, and placement buffers add 9 or 10 more:

.. list-table:: Worst paths at ss
   :header-rows: 1

   * - from
     - to
     - logic levels
     - slack (ns)
   * - ``u_edge_setup/u_x_crossings/sum_q[2]``
     - ``u_edge_setup/u_x_crossings/near[6]``
     - 31
     - -1.89
   * - ``walker[0].u_edge_walker/cell_entry_x[1]``
     - ``walker[0].u_edge_walker/out_contribution[27]``
     - 32
     - -1.54
   * - ``u_lane_crossbar/g_lane[0].slot_valid[0]``
     - ``u_lane_crossbar/g_lane[0].slot_valid[5]``
     - 25
     - -1.46

In ``crossing_product`` the stage after ``sum_q`` adds three 44-bit operands
(``sum_q + carry_q - step_q``), inverts, shifts right by a variable amount and
saturates before ``near``. Registering the sum before the shift would split it.
The walker path ends in an enable flop, which scan turned into ``sedfxtp``
with a setup of 1.23 ns. Enable flops are now kept out of synthesis
(``DONT_USE_CELLS``), so enables become a mux in front of a plain flop.

Two settings added delay for nothing. ``buffer_ports`` chose the kit's delay
buffer ``clkdlybuf4s15_1`` for all 212 port buffers, now ``buf_2``. The first
timing-driven pass of the placer kept buffers for nets that later shrank (8.5%
of the cell area), so only the late pass keeps its own now
(``GPL_KEEP_OVERFLOW = 0.3``). Setup repair now runs once at placement, ahead
of legalization.

The core stays at the plan's size. Holding 1.02 mm2 of placed cells and taps,
10% growth from the tree and repair, and the SRAMs at 45% would take a die of
about 6,230 um by 1,240 um, just past the 5:1 aspect ratio, so the cell count
has to come down in the RTL.

Not checked here: routing, the clock tree and hold after the tree.
