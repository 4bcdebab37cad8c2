ECO stage on route-16
=====================

The ECO stage repairs the routed base against the parasitics that sign-off
extracts from it, in two rounds (``make eco-base``, ``flow/eco.tcl``). For
release 1.1 each round first balances the ``clk`` tree against those
parasitics (``flow/eco_clock_balance.tcl``), because the tree step pads the
tree with placement parasitics only. Route-16's extracted tree (sign-off's
extraction in the ECO's first step) had its flops within 0.572 ns at ss, and
the SRAM clock pins outside them::

    clk    flop   11155    2.570    2.902    3.142    0.572
    clk    sram      16    2.501    2.910    3.586    1.085
    earliest bank[3].u_accumulator_bank/u_buffer1/u_sram/u_macro/clk0, latest bank[2].u_accumulator_bank/u_buffer1/u_sram/u_macro/clk1

Runs eco-34 to eco-37
---------------------

Eco-34 padded every unit (a cell that drives register or SRAM clock pins)
whose earliest pin lay more than 0.45 ns before the latest pin of ``clk``.
With the late ``clk1`` pin at 3.586 ns that took in nearly every flop, and
the first round inserted 4,151 pads before it was stopped::

    ECO clock balance: 4151 pads, register clock pins 3.030 to 3.586 ns at ss

The late pin's leaf net was routed with 969 um of met3, 825 um of met4 and
200 um of met2 for a 664 um drop down the macro's side. Eco-35 put a
``clkbuf_16`` halfway along it, which the ECO's estimate (placement wires at
1.5 times met1) gave only 9 ps, since the estimate keeps the detour's
length. Eco-36 instead routes such a net again, with guides along its
driver's row on met3 and straight down on met4, and leaves the units behind
it out of that round's balance. With the late pin out, the pins spanned
2.501 to 3.161 ns, but no unit was padded: the first pass rounded every
count down, and no unit needed a whole pad by that rule. The count is now
the nearest whole number of pads, capped so that no unit's latest pin
passes the latest.

Eco-37 added a ``clkbuf_8`` beside each SRAM clock pin over 0.24 ns of slew
at ss: seven ``clk0`` pins, which route-16 had over the 150 ps target at
typical. Its first round padded 17 units and rerouted the detoured leaf, and
ended at -0.254 ns setup at ss against -0.472 ns before it, on one endpoint
of resolve's coverage adder. Its second round stopped in the balance on a
unit with no clock input to pad, and it showed two faults of the first
round: the ECO's global routing, which has no layer range of its own, had
routed the leaf of bank 2's first SRAM to its new pin buffer with 490 ps of
slew, and the pads and their nets shared their names, which breaks
sign-off's annotation as on route-13. Every clock net that the ECO routes
now gets guides on met3 and met4, only a detoured net (guides over 1.5 times
its pins' half perimeter) is routed again, and instances and nets are named
apart.

Eco-38
------

Eco-38 is the committed ECO stage (flow of commit 7b2a9db). Its first round
put the ``clkbuf_8`` beside the seven slow ``clk0`` pins, routed the
detoured leaf run again on met3 and met4 guides, padded 17 units, and gave
every clock net it routed guides of the same kind. Its second round found
the tree balanced and padded nothing, removed one tie cell that the
far-load moves had left without a load, and routed 320 nets to zero
violations. The clock check with sign-off's parasitics of eco-38 (``make
clock-check``, run signoff-8's extraction):

.. list-table:: The clk tree before and after the ECO stage
   :header-rows: 1

   * - figure
     - route-16 (extracted)
     - eco-38 (extracted)
     - target
   * - register and SRAM clock pins at ss
     - 2.501 to 3.586 ns
     - 2.646 to 3.159 ns
     -
   * - insertion delay at ss
     - 3.586 ns
     - 3.159 ns
     - 3.5 ns
   * - skew at ss, typical, ff
     - 1.085, 0.570, 0.345 ns
     - 0.513, 0.281, 0.183 ns
     - 0.6 ns
   * - register and SRAM clock pins over 150 ps at typical
     - 7
     - 0
     - 0
   * - tree pins over 0.45 ns at ss
     - 2 (629 and 555 ps, the detoured leaf)
     - 3 (452 to 453 ps, the west spine's nodes)
     - 0

The west spine's nodes were at 449 ps on route-16. The ECO changed nothing
on that net, so the 3 to 4 ps come from the neighbouring wires that the ECO
routed again. The setup repair of both rounds ended short of zero in the
ECO's own estimates (-0.254 and -0.372 ns), on resolve's coverage adder.

Sign-off of eco-38 (signoff-8)
------------------------------

``signoff run signoff/rasterizer.toml -j 7 --record`` on eco-38, with
release 1.0's pending rows (renewed after this run)::

    OPEN  antenna      0 of 1 items passed
            fail nets: 21 nets break an antenna rule: u_lane_crossbar/net22199 on met2 at u_lane_crossbar/_07837_/B (ratio 580.00, at most 400.00), ...
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 39 pins over; worst place24710/A 1.309 ns (at most 1), eco_diode_33/DIODE 1.309 ns (at most 1)
    FAIL  slack        40 of 42 items passed
            fail recovery/func/ss_100C_1v60: -0.033507 ns (at least 0), rst_n to u_coverage_output/cov_valid$_DFFE_PN0P_/RESET_B; 1 of 10 endpoints miss
            fail setup/func/ss_100C_1v60: -0.68565 ns (at least 0), u_resolve/column_offset[0][7]$_DFF_P_/Q to u_resolve/coverage_large[0]$_DFF_P_/D; 9 of 25691 endpoints miss

No antenna finding and no slew finding is on an SRAM input, against 57 and
27 on release 1.0's eco-27; the SRAM address inputs reach 0.11 ns at ss.
The antenna findings are standard-cell inputs, 4 of them the SRAM input
buffers and most of the rest far-load buffers of the second round. The
setup miss is resolve's coverage adder (two ``fa_4`` carry stages at 1.40
and 1.02 ns behind a ``buf_16`` driving 0.59 pF), -0.472 ns on route-16
before the ECO. The recovery miss is ``rst_n``'s repeater chain across the
strip to ``cov_valid``, which one of the second round's far-load buffers
(``buf_8`` into 0.24 pF, 1.22 ns) joined. The own checks on eco-38 passed:
``xcheck``, ``reset-domains``, ``scan-sim``, and ``floorplan-check``
(103,195 cells against the plan's 98,400, 45.5% utilization); the clock
check was open on clock-path slew only.

The run's last groups::

    FAIL  drc          3 of 4 items passed, 2226 s
            fail rule/nwell.2a: 1 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' at (2065.17, 828.80) in rasterizer
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rasterizer (not signed off): 25 passed; failed: drc, slack; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

The DRC marker lies at the origin of the tie cell that the second round
removed (2,064.48, 826.88 um), so the removal is the likely cause; it is not
yet shown which cell or gap makes it. Hold is +0.054 ns at ff, IR drop
1.64% and power 159.7 mW (estimates, SRAM power from Liberty). The pending
rows were renewed from this run after it, so it ran against release 1.0's
rows, and the next sign-off is the first against them.

Revision B on eco-38 (``make eco-revb``) stopped in its first attempt at the
placement check (DPL-0033 on three edge-setup cells beside tie cells, which
the base's ECO also meets and passes without padding); ``eco/revb.tcl`` now
does the same, and the second run of the target was in its third attempt at
the end of this record, with 3 cells added and 33 moved.

That second run of ``make eco-revb`` (revb-5) ended in its third attempt
with 14 cells added and 33 moved, 73 nets routed again, and no rerouted net
over the antenna ratio. Its sign-off, ``make signoff-revb`` without
``--record`` (run signoff-revb-4)::

    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.68565 ns (at least 0), u_resolve/column_offset[0][7]$_DFF_P_/Q to u_resolve/coverage_large[0]$_DFF_P_/D; 10 of 25691 endpoints miss
    FAIL  record       10 of 17 items passed
            fail setup_slack_ns: -0.68565, recorded as 0.047446 (within 0.24)
    SIGNOFF FAIL rasterizer-revb (not signed off): 27 passed; failed: slack, record; open: antenna, electrical; not applicable: rebuilt, levels, faults

The frozen comparison, the goals and DRC pass. The setup miss is the base's
(the recovery miss is not among Revision B's findings). Antennas are 22
nets, the base's 21 and one Revision B hold buffer's input, and slew is 49
pins at ss. The record fails because runs/signoff.csv still holds release
1.0's Revision B figures. Revision B's own checks were not run.

Second-round repairs on eco1 (eco-39 to eco-44)
-----------------------------------------------

Signoff-8 left five misses on eco-38 that the second ECO round can reach:
the nwell.2a marker, the recovery miss, 21 antenna nets, 39 slew pins and
the setup miss, and the west spine's three nodes at 452 to 453 ps. Each
trial below is the second round alone, run by the make recipe's commands on
eco1 and eco1's extraction (``build/signoff-eco2-input``), in a variant of
its own, and judged by ``signoff run signoff/rasterizer.toml -D variant=V
--only parasitics,timing`` (and ``--only antenna``, ``--only drc``) into a
folder of its own.

The DRC marker. Filler placement left the removed tie cell's site empty: in
eco-38's rows it is the only gap under 5 um without a cell (a scan of every
row by ``dbRow`` and instance boxes), at (2,064.48, 826.88) um, and the
marker lies in it. The removal now comes ahead of the estimate and of
legalization.

The recovery miss. The far-load buffer that joined ``rst_n``'s repeater
chain was a ``buf_8`` halfway along a ``buf_16``'s run. A far-load buffer
is now a ``buf_16`` where its driver is a ``buf_12`` or ``buf_16``.

The antennas. The second round now ends with the router's own repair, as
the flow's routing step does: ``repair_antennas`` on the detailed routes,
then detailed routing again.

The setup miss. Resolve's offset register ``column_offset[0]`` lies along
2.6 mm of the strip (bits 0 to 6 at x = 1,245 um beside the prefix
registers that feed them, bit 7 at 2,261 um beside its adder bit, bit 20 at
3,833 um), and the coverage adder that reads bits 4 to 7 through a
``nor4``/``and2`` at x = 1,257 um stands at 3,420 to 4,050 um. The path runs
east 1 mm, back west, then 2.2 mm east through three repeaters before the
two ``fa_4`` carries. Repair cannot shorten that. The ECO's placement
estimate is not the cause either: with every net estimated, eco-38's worst
path reads -0.788 ns, against -0.686 ns with sign-off's extraction. The
second round now gives useful skew: a unit whose registers capture a setup
miss gets ``clkbuf_2`` pads in front of its clock input, never past the
latest register clock pin of ``clk`` (so insertion delay and skew stay),
and only where the paths that its registers launch keep their setup slack
and the paths into them their hold slack at ff.

The spine nodes. The west head drives 0.281 pF of wire and 0.108 pF of
pins, and gives 422 ps at its own output.

.. list-table:: Second-round trials on eco1
   :header-rows: 1

   * - run
     - change
     - result
   * - eco-39
     - tie removal ahead of legalization, ``buf_16`` far-load buffers, useful
       skew with the extraction read again after each pass, antenna repair
       after routing
     - stopped in setup repair (EST-0104): the tie removal now came after
       the estimate; reading the extraction again gave the far-load nets
       their old wires back (2 to 76 slew pins over in the estimate)
   * - eco-40
     - as eco-39, and each spine head split: a copy beside it takes half
       its loads
     - stopped by hand in the balance (pins 2.169 to 3.203 ns, target
       2.753): the copy's new net had no wire in the estimate, its nodes
       came 0.25 ns early (120 ps of slew), and the balance would have
       padded the units under them
   * - trial
     - the split on eco1 with the old net's wire capacitance (0.281 pF) set
       as a load on the new net
     - west nodes 452 to 453 ps before, 367 and 382 ps after, in the
       estimate; the tree's pins spread to 2.588 to 3.203 ns (2.644 to
       3.160 before), which the balance pads against
   * - eco-41
     - the split with that load
     - stopped in the balance: its first pad took the name of one of round
       1's (``dbInst_create`` returned NULL); second-round clock cells now
       take the first free index
   * - eco-42
     - the two spine heads' nets routed again with a non-default rule of
       twice the spacing, in place of the split; pads by the resizer
       (``insert_buffer``), so that repair keeps its estimate
     - routed clean; the east run came out on met1 394 um, met2 301 um and
       met3 674 um, and the spine nodes at 836 to 950 ps; clk skew 0.894
       ns, insertion delay 3.627 ns, hold -0.100 ns at ff (37 endpoints),
       setup -0.669 ns (66 endpoints); recovery met, antennas 6 nets, slew
       20 pins (worst 1.747 ns at a far-load buffer whose input net was
       routed 2,200 um for a 425 um span), one SRAM output (``dout1[3]`` of
       bank 3) at 28.76 fF against 27.56
   * - eco-43
     - as eco-42, with the ECO's wire estimate at 2.0 times met1 (1.5 in
       the flow)
     - stopped by hand: setup repair's own estimate went from -0.377 to
       -1.364 ns in its first pass

Eco-44 and its sign-off (signoff-9)
-----------------------------------

Eco-44 is the committed ECO stage (flow of commit 456c001): eco-42 without
the spacing rule. Its second round was run by the make recipe's commands
(``ORFS ... FLOW_VARIANT=eco run RUN_SCRIPT=build/flow/src/flow/eco.tcl
ECO_ROUND=2 ...``, then the report and GDS targets) on eco1 and eco1's
extraction as they stood; eco-38's results were moved aside. The first round
was not run again: the commits since it change round 1 only in names made
from the first free index (the same names on a base without ECO cells), in
the place of the tie removal (round 1 removes none) and in a shared
procedure for the placement check. eco1's and eco's databases were then
marked newer than the flow's mirror (``touch``) so that ``make`` would take
them as built; the clean-checkout run rebuilds both. The round's own lines::

    ECO: tie cells beside their far loads, 8 moved and 29 added; 0 antenna diodes follow a new tie's load
    ECO: 1 tie cells without a load removed
    ECO before, with placement estimates for changed nets: setup -0.537 ns, hold 0.048 ns, 317 slew and 1 capacitance pins over
    ECO: 71 nets over the slew limit, 71 far-load buffers, 0 left to repair:
    ECO useful skew: 1 pads before u_resolve/u_coverage_gate/u_cell_clone10 (setup -0.537, launch 6.242, hold 0.199, latest pin 2.931 of 3.160 ns)
    ECO useful skew: 1 pads before walker\[1\].u_edge_walker/u_clock_gate/u_cell_clone43 (setup -0.089, launch 0.560, hold 0.176, latest pin 2.854 of 3.160 ns)
    ECO round 2 after useful skew: setup -0.377 ns, hold 0.048 ns, 2 slew and 0 capacitance pins over
    ECO pass 2 after legalization: setup -0.212 ns, hold 0.048 ns, 2 slew and 0 capacitance pins over
    ECO: 287 nets to route again
    [INFO GRT-0012] Found 23 antenna violations.
    [INFO GRT-0015] Inserted 98 diodes.

Both detailed routings ended with zero violations. ``make signoff JOBS=7``
with ``SIGNOFF_RUN`` set to ``signoff run signoff/rasterizer.toml -j 7
--record`` then judged it (run signoff-9), with the pending rows of the
recovery and DRC misses removed and the others as signoff-8 left them::

    OPEN  antenna      0 of 1 items passed, 458 s
            fail nets: 3 nets break an antenna rule: bank[3].u_accumulator_bank/u_buffer1/sram_read_address[5] on met2 at bank[3].u_accumulator_bank/u_buffer1/u_sram/u_macro_addr1_5_buffer/A (ratio 773.92, at most 400.00), net20112 on met3 at place20113/A (ratio 2945.52, at most 2773.88), ...
    OPEN  electrical   17 of 19 items passed, 679 s
            fail slew/func/ss_100C_1v60: 33 pins over; worst scan_out[4] 1.172 ns (at most 1), eco_far_4429275/A 1.093 ns (at most 1)
    OPEN  slack        41 of 42 items passed, 680 s
            fail setup/func/ss_100C_1v60: -0.5048 ns (at least 0), u_resolve/column_offset[0][7]$_DFF_P_/Q to u_resolve/coverage_large[0]$_DFF_P_/D; 3 of 25691 endpoints miss, by 0.7732 ns in all
    SIGNOFF OPEN rasterizer (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: The final base before and after the second-round repairs
   :header-rows: 1

   * - figure
     - eco-38 (signoff-8)
     - eco-44 (signoff-9)
   * - setup at ss
     - -0.686 ns, 9 endpoints, 1.656 ns in all
     - -0.505 ns, 3 endpoints, 0.773 ns in all
   * - recovery at ss
     - -0.034 ns
     - +0.257 ns
   * - hold at ff
     - +0.054 ns
     - +0.054 ns
   * - DRC
     - 1 nwell.2a marker
     - none
   * - antennas
     - 21 nets
     - 3 nets
   * - slew at ss
     - 39 pins, worst 1.309 ns
     - 33 pins, worst 1.172 ns
   * - IR drop, power (estimates)
     - 1.64%, 159.7 mW
     - 1.64%, 159.6 mW

The useful skew's pad before resolve's coverage gate moved the capture clock
of ``coverage_large[0]`` from 2.656 to 2.818 ns; the path itself is as on
eco-38. The own checks in the same ``make signoff`` run passed: ``XCHECK
PASS``, ``RESET DOMAINS PASS``, ``SCAN PASS`` (8 chains, 1,867 cycles),
``FLOORPLAN CHECK PASS`` (103,294 cells, 45.5%), and ``CLOCK CHECK OPEN:
clock_slew`` with insertion delay 3.162 ns on ``clk`` and 2.750 ns on
``aclk``, skew 0.518 / 0.280 / 0.183 ns at ss / typical / ff, no register
or SRAM clock pin over 150 ps at typical, and the west spine's nodes at 452
to 454 ps at ss.

Revision B on eco-44 (revb-6 and revb-7)
----------------------------------------

``make signoff`` went on from the base's own checks to Revision B. Its ECO
(revb-6, ``eco/revb.tcl`` of commit 456c001) took three attempts, as revb-5
did: the first stopped with 10 findings for the next, the second with 1, and
the third added 14 cells and moved 33, and routed 73 nets again. Its own
figure for ``cov_ready`` after routing, on the flow's extraction, was -0.156
ns::

    Port slacks after routing, on the flow's extraction
      segment input    setup 2.762  hold 0.044
      seg_ready        setup 3.669  hold 0.596
      coverage output  setup 2.855  hold 0.364
      cov_ready        setup -0.156  hold 0.933

Its sign-off (signoff-revb-5, with ``--record``) was stopped by hand in the
DRC deck, after every other group had run, since it had shown a miss of
Revision B's own budget::

    OPEN  antenna      0 of 1 items passed, 198 s
            fail nets: 4 nets break an antenna rule: net1981 on met3 at revb_hold_3/A (ratio 3659.30, at most 3125.96), bank[3].u_accumulator_bank/u_buffer1/sram_read_address[5] on met2 at ..., net20112 on me...
    OPEN  electrical   17 of 19 items passed, 624 s
            fail slew/func/ss_100C_1v60: 36 pins over; worst scan_out[4] 1.172 ns (at most 1), eco_far_4429275/A 1.093 ns (at most 1)
    OPEN  slack        41 of 42 items passed, 625 s
            fail setup/func/ss_100C_1v60: -0.5048 ns (at least 0), u_resolve/column_offset[0][7]$_DFF_P_/Q to u_resolve/coverage_large[0]$_DFF_P_/D; 4 of 25691 endpoints miss, by 0.9967 ns in all

The fourth endpoint is ``cov_ready`` to ``u_coverage_output/beat_count[8]``
at -0.223 ns against the 6.6 ns budget. The path runs from the port's
``buf_16`` through a second ``buf_16`` to ``input1853``, a ``buf_4`` that
drives 0.18 pF in 0.85 ns, then through a ``buf_16`` into the coverage
output slice. The script sized only the buffer on the port's own net, which
was already a ``buf_16``. It now sizes the slowest buffer on the failing path
(``input1853`` in a trial on revb-6's database), a step a round.

Revb-7 ran that script (commit a4dfc8a) by Revision B's steps of ``make
signoff`` (``make eco-revb``, ``make signoff-revb`` with ``--record``,
``make revb-checks``). It came out as revb-6 did: three attempts, 14 cells
added and 33 moved, 73 nets routed again, and ``cov_ready`` at -0.156 ns on
the flow's extraction. The new sizing was not called, because the script
judges the moved ports after the pin move by global-routing estimates of
every net, and those gave ``cov_ready`` +2.166 ns::

    Port slacks before, on the base with Revision B's budgets and sign-off parasitics
      cov_ready        setup -0.436  hold 0.902
    Port slacks after the pin move, on global routing
      cov_ready        setup 2.166  hold 0.492
    Timing repair round 1: 0 port buffers sized up, 3 delay cells

Its sign-off (signoff-revb-6, ``make signoff-revb`` with ``--record``)::

    PASS  frozen       4 of 4 items passed, 361 s
    OPEN  antenna      0 of 1 items passed, 384 s
            fail nets: 4 nets break an antenna rule: net1981 on met3 at revb_hold_3/A (ratio 3659.30, at most 3125.96), ...
    OPEN  electrical   17 of 19 items passed, 655 s
            fail slew/func/ss_100C_1v60: 36 pins over; worst scan_out[4] 1.172 ns (at most 1), eco_far_4429275/A 1.093 ns (at most 1)
    OPEN  slack        41 of 42 items passed, 658 s
            fail setup/func/ss_100C_1v60: -0.5048 ns (at least 0), u_resolve/column_offset[0][7]$_DFF_P_/Q to u_resolve/coverage_large[0]$_DFF_P_/D; 4 of 25691 endpoints miss, by 0.9967 ns in all
    PASS  drc          3 of 3 items passed, 2143 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN rasterizer-revb (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: rebuilt, levels, faults, record

The goal figure for cells added or moved is 36 against 800. The second
failing setup endpoint is ``cov_ready`` at -0.223 ns, as on revb-6; the
pending row for Revision B's setup carries it with its cause.

Revision B's own checks (``make revb-checks``) on revb-7 with signoff-revb-6's
parasitics: ``REVISION B CHECKS OPEN: clock_slew (xcheck PASS, scan-sim PASS,
clock-check OPEN, floorplan-check PASS)``. Its tree is the base's (3.162 ns,
skew 0.518 / 0.280 / 0.183 ns, the same three spine nodes at 452 to 454 ps).
The summary of the steps of this ``make signoff`` (``make
signoff-summary``, with Revision B's three steps run again by hand after
revb-6)::

    signoff          OPEN  SIGNOFF OPEN rasterizer (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    xcheck           pass  XCHECK PASS: control outputs known at clk edges 1 to 700 (irq from 2), 8394.0 ns
    reset-domains    pass  RESET DOMAINS PASS: /work/main/build/flow/results/sky130hd/rasterizer/eco/6_final.v
    scan-sim         pass  SCAN PASS: 8 chains shift every bit through exactly their length, 1867 cycles
    clock-check      open  pending clock_slew
    floorplan-check  pass  FLOORPLAN CHECK PASS: every target met
    eco-revb         pass  Revision B: cells added 14, cells moved 33, cells resized 0, cells removed 0, 14 + 33 against the limit of 800
    signoff-revb     OPEN  SIGNOFF OPEN rasterizer-revb (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: rebuilt, levels, faults, record
    revb-checks      open  pending clock_slew

The views of both revisions were written again (``make views``, eco-44 with
signoff-9's parasitics and revb-7 with signoff-revb-6's) and tried (``make
views-trial``); the slacks are in the integration notes.

Revb-8: sizing from the routed extraction
-----------------------------------------

``eco/revb.tcl`` (commit 26da766) now ends each attempt by timing the port
paths on its own extraction of the routed layout: a moved or missed port
whose path is under the 0.1 ns setup margin there gets its slowest buffer as
a ``buf_16``, as a finding for the next attempt, which applies it before
routing. ``make eco-revb`` allows six attempts. Run revb-8 was one attempt of
that script with revb-7's eleven findings and the one that revb-7's
extraction gives (``size input1853 sky130_fd_sc_hd__buf_16``) written into
the findings file beforehand, which are the findings that the fourth attempt
of ``make eco-revb`` reads (not shown by a run of the target)::

    Antennas: 11 diodes from earlier attempts
    Timing: 1 port path buffers sized up from earlier attempts
    Revision B: cells added 14, cells moved 33, cells resized 1, cells removed 0, 14 + 33 against the limit of 800
    Port slacks after routing, on the flow's extraction
      segment input    setup 2.762  hold 0.044
      seg_ready        setup 3.669  hold 0.596
      coverage output  setup 2.918  hold 0.364
      cov_ready        setup 0.429  hold 0.838

``signoff run signoff/rasterizer_revb.toml --only timing,antenna`` on revb-8
found the base's three setup endpoints and no other, with ``cov_ready`` to
``beat_count[8]`` at +0.317 ns at ss (-0.223 on revb-7); antennas and slew
as on revb-7 (4 nets, 36 pins). Revb-8's full sign-off (run signoff-revb-7,
``make signoff-revb`` with ``--record``) was killed by the machine's
out-of-memory killer (``Out of memory: Killed process ... (python3)``) while
the release run's own sign-off and another job ran beside it, after 22
groups: equiv, frozen, rtl, gatesim, crossings and power passed, and
antenna, electrical and slack were open as above; routing, LVS, DRC, IR,
clocks, sdc, goals and the record did not run, so ``runs/signoff.csv``
keeps signoff-revb-6's figures. Revision B's own checks ran on revb-8 with
signoff-revb-7's parasitics: ``REVISION B CHECKS
OPEN: clock_slew (xcheck PASS, scan-sim PASS, clock-check OPEN,
floorplan-check PASS)``. Its views were written again and tried (``make
views-revb``, ``make views-trial``); the slacks that the integration notes
list are those of revb-7, and the trial's path from the wrapper into
``cov_ready``, which the notes do not list, went from 7.468 to 7.983 ns at
ss.

Revb-9: more diodes, and buffers for slew (trial)
-------------------------------------------------

Revb-8's complete sign-off (release-2, ``runs/release_run.rst``) left two
misses of Revision B's own beside the base's. The input of the hold buffer
``revb_hold_3`` was over the antenna ratio with the one diode that the
script had put beside it::

    fail nets: 4 nets break an antenna rule: net1981 on met3 at revb_hold_3/A (ratio 3659.30, at most 3125.96), ...

The script asked for a diode only at a gate that had none, so it printed
``Antennas: no rerouted net breaks the rule`` on a net that its own
``check_antennas`` report marked ``VIOLATED``. Four slew pins at ss lay on
one net, ``cov_data[0]``'s register output (``sdfxtp_1``) to its pin buffer
420 um away at the south edge, at 1.014 ns against 1.0.

The fix (commit 1673a00):

- A net whose gates have their diodes and that still breaks the rule gets
  more at once, up to eight a gate. On metal the kit's required ratio grows
  by 400 per um2 of diffusion, 173.88 for each ``diode_2``, so the script
  asks for one diode for each 173.88 of excess and one more.
- After routing, each attempt reports slew on its own extraction with the
  limit lowered to 0.9 ns. A rerouted net with a pin over it gets a
  ``buf_8`` beside its driver where that is a register, and otherwise its
  driver at the strongest size of its kind, for the next attempt. A
  register is not resized, because the new size puts its clock pin, and so
  its clock net, in the edit set.
- ``make eco-revb`` allows eight attempts.

Trial revb-9 ran the script in a variant of its own at four threads, from
revb-8's findings, while the script was being written, so its attempts
show each step once. The lines of each attempt, shortened:

::

    attempt 1-3   Antennas: 11 to 13 diodes from earlier attempts    (one more at revb_hold_3 each time)
    attempt 4     net1981: Partial area ratio: 3647.62  Required ratio: 3647.60 (Side area) (VIOLATED)   four diodes
    attempt 5     Antennas: no rerouted net breaks the rule
                  Slew: 15 pins of rerouted nets over 0.9 ns on the flow's extraction
    attempt 6     Error: ... the edit set reaches the frozen clock tree: {clock net clock_leaf_116} ...   three registers resized
    attempt 7     the same 15 pins, three buffers asked for
    attempt 8     buffers in: three diodes asked for on the first buffer's output net
    attempt 9     [ERROR ODB-0440] Attempt to connect iterm revb_antenna_diode_17/DIODE to a null net
    attempt 10    Slew: 7 pins of rerouted nets over 0.9 ns   (on net1993, a fourth register's output: one more buffer)
    attempt 11    Antennas: no rerouted net breaks the rule
                  Revision B: cells added 26, cells moved 33, cells resized 1, cells removed 0, 26 + 33 against the limit of 800
                    cov_ready        setup 0.462  hold 0.824
                  Slew: 0 pins of rerouted nets over 0.9 ns on the flow's extraction

Attempt 6 showed that a register cannot be resized within the frozen tree,
so registers get a buffer. Attempt 9 showed that a diode asked for on a net
that a buffer creates must be placed after the buffers, and diodes found
on a net before its split now follow their gates to the buffer's output.
Revb-9 needed six diodes at ``revb_hold_3``.

.. list-table:: Revision B's own misses, revb-8 against revb-9
   :header-rows: 1

   * - figure
     - revb-8 (release-2's sign-off)
     - revb-9 (the flow's extraction and check)
   * - ``revb_hold_3/A`` antenna ratio on met3
     - 3,659 against 3,126 (one diode)
     - under the rule with six diodes
   * - rerouted nets' pins over 0.9 ns at ss
     - 4 over 1.0 ns at sign-off
     - none over 0.9 ns
   * - ``cov_ready`` setup on the flow's extraction
     - +0.429 ns
     - +0.462 ns
   * - cells added and moved (the script's count, diodes included)
     - 14 and 33
     - 26 and 33

Revb-9 had no sign-off of its own. The script, from an empty findings file,
is what the release run after it runs.

Release run
-----------

The clean-checkout ``make signoff`` runs of release 1.1 are recorded in
``runs/release_run.rst``. Release-2 rebuilt base, eco1 and eco byte for byte
as route-16, eco1 and eco-44, repeated signoff-9, and made revb-8 again and
gave it its first complete sign-off. Release-3 ran the same clone at commit
1673a00, whose script made revb-10 in four attempts with none of Revision B's
own misses left: its antenna and slew misses are the base's.
