Design review
=============

The plan was reviewed before design work by reviews that had no part in it and
worked concrete cases through it. A second set of cases (S1 to S4) came from a
later reading of the plan, and a third (F1 to F9) from a review of the
floorplan derived for 45% utilization. Each finding below held for the plan, and the plan
and the specification were fixed as shown. The last column names the test or
run that covers it. A fourth set (G1 to G9), in the section after the table,
came from a review of the 100 um gaps with rows, the cells beside the SRAM
inputs and the rebuilt ``clk`` tree. Its fix column gives the fix taken, and
its last column the run that covers it, where one has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With every port only registered, the output flops cannot know at the
       next edge whether a beat was taken, so a beat is sent twice or lost when
       ``cov_ready`` drops; AXI responses fail the same way.
     - serious
     - An incoming ready drives the load enable of its output register through
       one gate; data, valid and outgoing ready come from flops, with a skid
       buffer behind.
     - bench ``+test=ready`` (random, alternating and held ``cov_ready``) and
       ``+test=axi`` (pulsed and held ``bready``/``rready``, protocol checker)
   * - R2
     - Asynchronous reset of every flop lets ``aresetn`` clear ``ENABLE`` inside
       the setup window of core flops, and ``rst_n`` tear a counter read.
     - serious
     - Asynchronous assertion only on the port handshake flops; every other
       flop is reset at a clock edge through its domain's synchronizer.
     - bench ``+test=reset`` and ``+test=reset_min``; ``make reset-domains``,
       which fails where a flop cleared by one reset reaches a flop of the
       other clock
   * - R3
     - The post-reset clear ran with ``seg_ready`` high, so a segment taken in
       the first cycle after reset waited about 515 cycles for its first write.
     - serious
     - ``seg_ready`` stays low until the last clearing write is sampled; the
       24-cycle limit counts from acceptance.
     - bench ``+test=reset`` (segment offered in the first cycle after
       ``rst_n``, first write within 24 cycles)
   * - R4
     - With no framing on the coverage stream, ``rst_n`` alone after beat 200
       shifts every later tile by 200 beats.
     - serious
     - ``rst_n`` resets the whole core domain with both stream neighbours; the
       interrupted tile is abandoned and output restarts at beat 0.
     - bench ``+test=reset`` (``rst_n`` at beat 200 and just after a ``last``)
   * - R5
     - A walker idle for a cycle per segment and two more to its first cell
       gave 0.44 to 0.55 contributions per walker per cycle.
     - serious
     - A next-segment register in each walker; setup drops segments that add
       nothing.
     - bench ``+test=directed`` (back-to-back short segments, one cell a
       cycle); ``FIGURE walker_rate``
   * - R6
     - A glyph stem cut into four segments puts all walkers on one bank, and
       head-of-line queues cap the rate near 0.5.
     - serious
     - An 8-entry dispatch window preferring a free bank, and lanes that offer
       their oldest entry whose bank is free.
     - the cycle estimate run; bench ``+test=stem``
   * - R7
     - Cover left of the tile sent through the walkers piles into bank 0.
     - serious
     - The part left of the tile goes into a 32-row backdrop table per buffer.
     - workload with paths over two and three tiles; directed steep segment at
       x = -3 over rows 0 to 5
   * - R8
     - Five walkers cannot reach one contribution per walker per cycle into
       four banks.
     - serious
     - ``WALKERS`` is sized within 3 to 4.
     - bench ``+test=rate``: peak case, one contribution per walker per
       cycle, and three full-height verticals in three banks written within
       34 cycles
   * - R9
     - Moving the coverage pins to the south edge in Revision B would move the
       output flops far from their clock leaf and break the clock slew limit.
     - serious
     - The output slice and its clock leaf stand in the south-east corner from
       the base layout.
     - trial of the Revision B ECO on the base routed database
   * - R10
     - Three rising edges at fx = 230 through one pixel wrapped the uncentred
       area.
     - minor
     - Area is stored centred on the cell.
     - model tests and bench ``+test=directed`` with three and four contours
       through one pixel
   * - R11
     - A crossing rounded to x = 64.0 wrapped into column 0.
     - minor
     - Rounded crossings stay in the current cell; pieces in column 64 or row
       32 are dropped.
     - model tests and bench ``+test=directed`` with ends on x = 64 and y = 32
   * - R12
     - A one-cycle event is missed between ``aclk`` edges, and a one-``aclk``
       strobe is seen twice by the core.
     - minor
     - Cross-clock events are levels held until acknowledged.
     - bench ``+test=axi`` (tag change on odd and even cycles, a command acting
       once)
   * - R13
     - Sizing the core at 45% at first placement ends near 46 to 47% after
       taps, repair and the tree.
     - minor
     - The core is sized from the placed cell area plus the expected growth.
     - the floorplan check on the placed and final layouts
   * - R14
     - Insertion delay over a 5 mm strip was estimated at 3.0 to 3.9 ns against
       the 3.5 ns limit.
     - risk
     - A planned trunk rooted at the strip's middle. The first tree, built
       by the tree builder with trunk buffers every 800 um but no trunk of our
       own, gave 8.26 ns at ss, so the risk stands until the trunk is built.
     - the clock script after the first tree (``make clock-check``, run
       cts-1)
   * - S1
     - Four coincident same-direction edges on a column line, as stacked
       pixel-aligned boxes give, sum to an area of +131072, which wraps to
       -131072 and leaves the pixel at 0 instead of 255. A model that wraps the
       same way agrees with the RTL.
     - serious
     - Resolve reads the area code -131072 as +131072 where the pixel's cover is
       negative, which is exact for same-direction edges (see the
       specification, "Resolve").
     - model test of stacked boxes; bench ``+test=directed`` with four
       coincident aligned edges in both directions
   * - S2
     - If every connected run left of a tile is sent as its own segments, a
       path over three tiles needs up to 1,200 segments for one tile, and the
       one-segment-per-cycle port caps the rate near 0.48.
     - serious
     - The flattener sends each connected run left of the tile as one segment
       between its end points, which gives the same row covers; the workload
       brings at least 2.4 crossings per accepted segment.
     - the workload generator and ``FIGURE walker_rate``
   * - S3
     - With no skew allowed between ``clk`` and ``aclk`` at the pins, 0.3 ns of
       chip-level skew breaks hold between the domains although block sign-off
       passes.
     - serious
     - The interface allows at most 0.15 ns between the two at the pins, and
       the SDC adds it to the setup and hold uncertainty between them.
     - sign-off timing in ``func``
   * - S4
     - The SRAM read path uses the second half of the cycle, but no duty cycle
       was specified, so a 55% clock would take 0.6 ns from the tightest loop.
     - serious
     - The interface allows a high time of 5.4 to 6.6 ns, and the SDC puts the
       falling edge of ``clk`` at 6.6 ns.
     - sign-off timing in ``func``
   * - F1
     - The channel count took the met4 straps every 27.14 um, but the grid
       alternates supplies every 13.57 um and leaves met2 pads under every
       strap, so 2.76 vertical tracks per um remain, not 3.2. The stated 270
       wires would then need 245 um against a 220 um channel. The count also
       took the shared crossbar request and read address twice and left out
       16 read-control wires.
     - moderate
     - Recounted to 230 wires at 2.76 tracks per um, 167 um, or 209 um with the
       quarter added, so 220 um stands with 11 um to spare.
     - global and detailed routing of the 45% floorplan (runs route-5 and later)
   * - F2
     - Nothing stopped a die over the 7,500,000 um2 goal. At the 5:1 bound the
       die would be 7,688,000 um2, and the margin at 4.85 is 2% of synthesized
       area.
     - moderate
     - ``flow/floorplan.tcl`` stops on a die over 7,500,000 um2, and the
       floorplan check holds the goal.
     - ``make floorplan-check``, seen failing on a die widened to 6,100 um
   * - F3
     - Taps were held at the first layout's 61,673 um2, but taps grow with the
       core, to about 78,000 um2, so the layout lands near 45.2%.
     - minor
     - None. The floorplan check holds the final layout to 44% to 46%, which
       covers it (78,448 um2 of taps on run place-13).
     - ``make floorplan-check`` on the final layout
   * - F4
     - The pin table left out ``addr1[8:7]`` on the gap side, 67 um above the
       macro's bottom, and counted ten top-edge pins into the gap.
     - minor
     - The table and the gap count are corrected to 80 wires, 58 um.
     - global and detailed routing of the 45% floorplan
   * - F5
     - The top edge at 0.8 um above a multiple of 6.9 um puts the pin centres
       0.11 um off the met3 tracks.
     - serious
     - The rule was kept at first, and detailed routing of the 45% floorplan
       then stalled at 743 violations at the macros' side pins (run route-6).
       The row's height now puts the side pins' centres on met3 tracks and
       keeps the top edge 0.6 to 1.2 um above a global-routing cell boundary
       (row at 42.31 um, top edge at 725.41 um), and the floorplan script
       stops if a pin is off the tracks. The same pins are met4 shapes inside a
       0.62 um strip that the LEF leaves free, and routing stopped there
       three more times (runs route-7, route-8c, route-8d). Keep-outs close
       the strip between the pins during detailed routing, and the met4
       tracks lie 0.12 um inside every macro edge; routing then reached zero
       violations (run route-8e).
     - detailed routing and the routing check of sign-off (runs route-7 to
       route-8e, signoff-3)
   * - F6
     - "A tap at the middle of each sixth", taken at mid-height, would fall on
       a macro.
     - minor
     - The specification places the taps in the band above the macros, 40 um
       over their top edges.
     - the clock trunk script, which places them there
   * - F7
     - The specification and ``flow/channels.tcl`` described different boxes
       for a buffer's cells, and a box centred on the placer's median can leave
       part of the read pins beside no cell.
     - minor
     - The text now follows the script. The box stays centred where the placer
       left the cells, which follows the read loop's own pull.
     - placed density of the channels (run place-13)
   * - F8
     - The 640 um west space was not derived.
     - minor
     - It is now given from the units that sit under the segment pins.
     - none beyond the placement runs
   * - F9
     - The track count subtracted the SRAMs' met4 pins, which lie inside the
       macro outline.
     - minor
     - Dropped from the count.
     - none

Gaps with rows and the rebuilt clock tree
-----------------------------------------

These cases were worked on the trial placement of the floorplan with 100 um
gaps. The clock figures come from the clock scripts applied to that placement,
with placement parasitics and before timing repair, and the stage delays from
the sky130hd Liberty data at ss, tt and ff. Polarity, skew and hold held up.
Every register and SRAM clock pin sees the rising edge of ``clk`` at the three
corners, and the skew after padding is 0.29 ns at ss, 0.22 ns at tt and 0.21 ns
at ff. The cells beside the SRAM inputs legalize within 5.7 um of the script's
positions, the two ``addr1[8:7]`` buffers 0.68 um apart included.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The budget has no stage for the SRAM clock. An SRAM gate hangs on a
       cluster like a gate copy and then drives a ``clkbuf_16`` leaf with up
       to 670 um of wire, so before padding the latest pin is ``clk1`` of
       bank 3's first SRAM at 3.497 ns at ss (cluster 2.644 ns, gate
       3.085 ns, leaf 3.456 ns), and the latest register is at 3.205 ns. The
       branch pass raises the latest unit from 3.462 to 3.536 ns, the unit
       pass pads every unit up to it, and a ``clkbuf_4`` step of 0.26 to
       0.34 ns overshoots by up to 0.12 ns. The tree ends at 3.654 ns at the
       latest pin and 3.509 ns on average, against 3.3 ns at placement
       parasitics and the specification's 3.5 ns.
     - serious
     - Taken: the SRAM gates of each channel hang on a branch of their own,
       which drives only their wires down to the macros' corners, and the
       gates' padding target is the arrival that 95% of the units reach,
       with units within 0.2 ns of it left alone, so the latest units set the
       insertion delay and the padding adds none. Not taken: a smaller last
       step.
     - run cts-18 (register and SRAM clock pins 2.62 to 3.14 ns at ss,
       placement parasitics); route-11 and its sign-off for the extracted
       figures
   * - G2
     - ``clk1`` lies 29 um above the macro's bottom on its channel side, and
       its leaf stands beside the SRAM gate at the top corner, so the leaf
       drives about 660 um down to the pin. With clock nets held to met3 and
       met4 that vertical run is met4, where the checker credits an SRAM
       input no diffusion (required ratio 400 on release 1.0). 660 um of met4
       on 0.06 um2 of gate is a side-area ratio of about 17,600, and release
       1.0 showed 17,183 to 17,461 on three macros. ``flow/sram_input_buffers.tcl``
       leaves the clock pins out.
     - serious
     - Taken: a ``clkbuf_8`` beside every SRAM clock pin on a side edge
       (``clk1``), fed from the leaf beside the gate. ``clk0``, on the top
       edge, is reached along the top.
     - the antenna check of sign-off on route-11
   * - G3
     - The same leaf drives 0.122 pF over 672 um, which gives all eight
       ``clk1`` pins 0.198 to 0.202 ns of slew at tt, against the 150 ps that
       the leaves must keep at the SRAM clock pins at typical. The ``clk0``
       pins, about 375 um from their leaf, get 0.125 to 0.128 ns.
     - moderate
     - Taken with G2.
     - ``make clock-check`` at typical on route-11
   * - G4
     - The budget's loads for the root and the end nodes are below the
       trial's. The root drives two spine heads and two middle heads over
       803 um, 0.285 pF against the budget's 0.19 pF, at 0.440 ns of slew at
       ss. The end regions reach 1,700 to 2,911 um from the middle, so the
       west end node, 1,266 um out, drives 1,615 um and seven branches,
       0.375 pF against 0.31 pF, and its far loads see 0.437 ns before padding
       and 0.421 ns after. That leaves 10 to 30 ps to the 0.45 ns limit. On
       release 1.0, extraction put two ``clkbuf_16`` taps of 0.24 and 0.27 pF
       at 0.55 and 0.60 ns, where Liberty gives about 0.38 and 0.42 ns.
     - moderate
     - Taken in part: the middle region's first inverters, small ones, stand
       at the middle of the strip beside the spine heads, which takes the
       root's wire from 803 um to about 300 um. The end nodes stay, since a
       repeater pair on the run adds about 0.45 ns to the latest path; their
       slew is left to the extracted check. The budget table uses the new
       loads.
     - ``make clock-check`` with extracted parasitics on eco-38 (run
       signoff-8's extraction): the case held at the west end, whose three
       nodes see 452 to 453 ps at ss, the only tree pins over the limit; the
       root's output is within it. On eco-44 (signoff-9's extraction) the
       same nodes see 452 to 454 ps; routing the two spine runs again at twice
       the spacing (eco-42) put the east run on met1 and met2 and its nodes
       at 950 ps, so the ECO leaves the spine as the tree step built it
   * - G5
     - The wire row of the budget takes every spine run as met3, about
       190 ohm. Only ``set_routing_layers -clock met3-met4`` holds the tree
       there in the base flow, and on release 1.0 it still left 500 to 600 um
       of the eastern feeds on met1. 500 um of met1 in place of met3 adds
       about 370 ohm at the platform's figures, or 0.07 to 0.13 ns on a
       0.35 pF run, with more slew than G4 leaves room for.
     - moderate
     - Not taken at first, since global routing of the tree of run cts-16
       kept every trunk, branch and cluster net on met3 and met4. The case
       then held on route-13 and route-15: the east spine run took about
       1,040 um of met1 in the stage's first global routing, and its nodes
       saw 819 ps of slew once extracted. Taken: before detailed routing, a
       trunk net with more than 100 um of met1 and met2 in its guides gets
       guides on met3 and met4 (``flow/trunk_guides.tcl``).
     - ``make clock-taps`` on route-13 and route-16
       (``runs/flow_release11.rst``): the east run on met3, its nodes at
       441 ps
   * - G6
     - The long write runs now end on a ``buf_4`` input with 0.2475 um2 of
       gate. On release 1.0 the longest runs down a gap carried about 590 um
       of met4 (a ratio of 15,681 at a 0.06 um2 SRAM pin), which is about
       3,800 at a ``buf_4`` input. With a ``buf_4`` driver's 0.891 um2 of
       diffusion the rule allows about 2,956, and each ``diode_2`` adds about
       174, so such a net needs five diodes where the column has room for
       one. Up to about 450 um of met4 passes with none.
     - risk
     - Not taken: the flow's antenna repair puts diodes on those nets, and
       with rows in the gaps it can place them.
     - the antenna check of sign-off on eco-38 (run signoff-8): 4 of the
       21 nets over the ratio end on SRAM input buffers (``din0`` of bank 2's
       first SRAM and bank 3's second), so the case held for a few runs; on
       eco-44 (signoff-9), after the second ECO round's own antenna repair,
       one of 3 does (``addr1[5]`` of bank 3's second SRAM, on met2)
   * - G7
     - The padding adds 6,884 ``clkbuf_4``, so the tree adds about 10,070
       cells with its 3,180 copies, leaves, clusters, branches and trunk
       cells, against 5,524 on release 1.0. With release 1.0's later repair
       (1,231) and diodes (6,901) the routed layout would have about 113,400
       cells, about 2,700 under the floorplan check's bound of 116,112.
     - risk
     - Taken with G1: 493 padding buffers in run cts-18.
     - ``make floorplan-check`` on route-11
   * - G8
     - The trial's detailed placement stopped at DPL-0033 after the placement
       improver moved 5,260 cells into the row at y = 459.68 um. On the
       trial's resized placement its segment assignment moves cells by 443
       to 445 million DBU in y with the soft keep-outs removed, with
       dont-touch cleared and with the gap rows removed, and by none once the
       row pieces under the macros below y = 35 um are removed. Release 1.0's
       placement gives no movement with the same tool. ``flow/place.mk`` now
       turns the improver off and names the gap rows as the cause.
     - minor
     - Taken: ``flow/place.mk`` names the rows under the macros and keeps
       the improver off, since those rows hold the bottom pins' buffers.
     - run place-18
   * - G9
     - The Clocking section describes runs of 1,150 um, clusters within
       150 um, branches of up to five clusters, one middle pair and up to
       three branches on an end node. ``flow/clock_trunk.tcl`` builds runs of
       1,250 um, clusters within 250 um, branches of up to six, middle pairs
       behind ``clkinv_4`` heads and nodes of up to twelve branches, so the
       budget cannot be checked against the tree.
     - minor
     - Taken: the Clocking section and its budget follow the script.
     - the Clocking section read against ``flow/clock_trunk.tcl``

Resolve's region at the east end
--------------------------------

A fifth set (H1 to H14) came from a review of resolve's region, the word
transport budget and the text of the Floorplan, Pipeline and Resolve sections,
worked on run place-s12b's placement, clock tree and global routing at ss and
ff. Nothing that the region itself causes failed. The rows marked held are
cases that were worked and passed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The coverage port buffers stayed where global placement left them, in
       bank 3's channel: ``cov_ready``'s input buffer 1,129 um from its pin
       and ten ``cov_data`` output buffers 1,141 to 1,265 um from theirs,
       since only cells named ``u_coverage_output/*`` move with the slice. A
       repair buffer then put ``cov_ready`` on 2.2 mm of wire for loads 30 um
       from its pin. On global routing ``cov_ready`` had 1.21 ns in the base
       and -0.59 ns against Revision B's 6.6 ns budget before the pins move.
     - moderate
     - Taken: ``flow/channels.tcl`` moves every port buffer of a ``cov_*``
       pin beside the pin and drops the placer's buffers on its nets.
     - run place-s12c (global routing)
   * - H2
     - The backdrop table's ``busy`` reaches the enables of the copies of
       dispatch's ``slot[3]`` clock gate through ``update_ready`` and one
       enable net with eleven repair buffers in series (4.85 ns): 5.88 ns of
       slack at placement, 0.29 ns after the tree and 0.06 ns on global
       routing. The table and dispatch stand where they stood on eco-44.
     - moderate
     - Taken: ``flow/clock_gate_clones.tcl`` gives a gate with more than
       one instance a ``buf_4`` for each group of at most twelve instances
       within 250 um, which drives their enables (617 buffers on
       place-s14a). On eco-46, before this, round 1's setup repair took the
       crossbar's stage gate copies from -0.196 to -0.806 ns in its own
       estimate.
     - sign-off timing of the routed layout of place-s14a
   * - H3
     - The region began at the east macro's halo, beside its write pins
       (``din0`` at y = 429 to 610 um, ``wmask0``, ``addr0``), with
       resolve's pair adders and read issue 47 to 100 um from them and no
       column kept for the pins' buffers and wires as the gaps keep.
     - minor
     - Taken: the region starts 40 um past the halo.
     - run place-s12c; detailed routing with no violation at those pins
   * - H4
     - The east end's branches reach down into the region: branch 59 drives
       five clusters up to 814 um away with 0.270 pF and gave 0.418 ns of
       slew after the tree (0.355 ns on global routing), against 0.45 ns.
     - minor
     - Taken: a branch group whose half perimeter with its driver on the
       spine is over 750 um is cut in two (``flow/clock_trunk.tcl``). On
       route-s13a, before this, ``clock_branch_28`` (six clusters, 781 um)
       had two pins at 0.453 ns at ss, extracted. On place-s14a two groups
       are cut and the latest branch pin's estimated slew after the tree
       step falls from 0.421 to 0.345 ns.
     - the clock check's slew at ss on the routed layout of place-s14a
   * - H5
     - The Floorplan section said that ``cov_ready`` reaches resolve's read
       issue. It ends in the slice, and the slice's ready to resolve starts
       at its ``skid_valid`` flop, with a whole cycle.
     - minor
     - Taken: the sentence is rewritten.
     - reading of ``rtl/coverage_output.sv``
   * - H6
     - The transport table named the word register ``sdfxtp_2`` (it is
       ``sdfxtp_4``), gave ``prefix_low[8]`` where ``prefix_low[9]`` is the
       worst endpoint, and had no clock skew or global-routing figures. On
       global routing bank 0's word into ``prefix_low[9]`` has 2.56 ns, with
       1.34 ns from clock to output (0.180 pF before the first buffer) and
       0.25 ns of skew against it.
     - minor
     - Taken: the table gives the placed and global-routed figures of the
       worst endpoint and a skew row.
     - run place-s12c
   * - H7
     - The 2.92 ns given for the backdrop row select was the table's own
       update path. The crossing from ``backdrop_row`` has 4.11 ns at
       placement and 3.18 ns on global routing, and the value back into
       resolve 4.84 and 4.26 ns.
     - minor
     - Taken: the crossing's figures are quoted.
     - run place-s12b
   * - H8
     - Runs place-s12a and place-s12b and trials rw300 and rd95 were cited
       with no row or record.
     - minor
     - Taken: rows in the run table and a record of the region's runs.
     - the run table
   * - H9
     - The Pipeline table's rows add up to 22 cycles, its total says at most
       23, and the bench measures 23.
     - minor
     - Taken: edge setup has eleven stages, the last of them ``out_setup``,
       where the table gave ten. The walker takes three cycles to its first
       contribution, through ``current_valid``, ``cell_valid`` and
       ``out_valid``, where the table gave two. The accumulator row counted
       the edge at which the SRAM samples the write as a cycle of its own.
       That edge ends the total, so the row has two cycles. Each row now
       counts from the edge at which a segment enters its unit, and the rows
       add up to 23.
     - bench ``+test=rate`` (23 cycles from acceptance to the first write)
       and the trace of the path's registers, from ``port_data`` through
       ``out_setup``, the walker's ``out_contribution`` and the crossbar's
       ``request`` to the buffer's ``sum``
   * - H10
     - Bank 0's word into resolve: 3.76, 3.53 and 2.56 ns at placement,
       after the tree and on global routing. Banks 1 to 3 have 3.14, 3.97 and
       5.24 ns on global routing.
     - held
     - none
     - run place-s12b
   * - H11
     - Resolve's read issue back to bank 0 over 4 mm: 3.92 ns into the SRAM
       clock gate of buffer 0, 4.10 ns into buffer 1's, 4.89 ns into the zero
       write's registers and 5.40 ns into the bank's resolve gate on global
       routing.
     - held
     - none
     - run place-s12b
   * - H12
     - Hold at ff on global routing: 0.27 ns on the words into resolve,
       0.42 ns on the read issue into the banks, 0.51 and 0.61 ns on the
       backdrop crossings.
     - held
     - none
     - run place-s12b
   * - H13
     - The region after the tree holds resolve's 41,301 um2, 158 clock gates
       and copies, 36 tree cells and its taps, 17.3% of its area, with 41% in
       the densest 50 um bin. Global routing used at most 62% of met1, 54% of
       met2, 22% of met3 and 46% of met4 in any 50 um bin of it.
     - held
     - none
     - run place-s12b
   * - H14
     - Revision B's pins (x = 5,543 to 5,823 um on the south edge) overlap
       neither the region nor the FIFO. With the pins moved, the coverage
       outputs have 2.89 ns against 6.6 ns after the tree, and the start
       handshake from resolve to buffer control 3.37 ns on global routing.
     - held
     - none
     - run place-s12b, with Revision B's pin move made on a copy
   * - H15
     - Tracing H9 showed that the Pipeline table and the Segment input
       section named a skid buffer behind the port register, which
       ``segment_input`` does not have. Its ready flop is raised only while
       the FIFO keeps room for the segment in the port register and one more.
     - minor
     - Taken: the text and the Sizes table are corrected.
     - reading of ``rtl/segment_input.sv``
