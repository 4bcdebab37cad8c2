ECO stage of release 1.2
========================

The ECO repairs the routed base in two rounds against the parasitics that
sign-off extracts (``make eco-base``, ``flow/eco.tcl``). Release 1.1's last
base, eco-44, kept 3 antenna nets and 33 slew pins at sign-off: the router's
antenna repair skips a net that already carries diodes (GRT-0243), and the
estimate that sizes and places the far-load buffers does not see the routed
detours (eco-42 routed a 425 um span over 2,200 um of wire).

Round 2 judges its own routing
------------------------------

After its routing and the router's antenna repair, round 2 now runs up to
three passes on its own result. Each pass checks the antennas and extracts
the layout in a session of its own (in the ECO's session the extraction
reordered the wires, and detailed routing then refused 104 nets with
DRT-1010). A gate over the ratio gets ``diode_2`` cells by the ratio, up to
eight (or a ``buf_8`` beside it where eight are not enough or no site is
near). A pin over 0.98 ns of slew gets a ``buf_8`` beside its register
driver, or its driver at the strongest size, and a net routed at more than
twice its pins' span is routed again. The diode count and the slew choices
are one copy shared with Revision B's script (``flow/eco_routed_repair.tcl``).

Trial r2d ran round 2 on release 1.1's eco1 with the platform's extraction
rules. Up to the new passes it repeated eco-44 line for line, then::

    ECO routed check 1: 3 nets over the antenna ratio, 69 pins over 0.98 ns, 38 over 1 ns
    ECO routed repair 1: 4 diodes, 1 gate buffers, 11 buffers beside drivers, 8 drivers sized up
    ECO routed check 2: 5 nets over the antenna ratio, 5 pins over 0.98 ns, 5 over 1 ns
    ECO routed repair 2: 12 diodes, 0 gate buffers, 0 buffers beside drivers, 1 drivers sized up
    ECO routed check 3: 0 nets over the antenna ratio, 0 pins over 0.98 ns, 0 over 1 ns

Sign-off's parasitics, timing and antenna groups on that result (not a full
sign-off):

.. list-table:: Round 2 on release 1.1's eco1
   :header-rows: 1

   * - figure
     - eco-44 (signoff-9)
     - trial r2d
   * - antenna nets
     - 3
     - 0
   * - slew pins over 1 ns at ss
     - 33, worst ``scan_out[4]`` 1.172 ns
     - 10, worst ``scan_out[4]`` 1.172 ns, the others 1.006 to 1.021 ns
   * - setup at ss
     - -0.505 ns, 3 endpoints
     - -0.507 ns, 4 endpoints
   * - hold at ff
     - +0.054 ns
     - +0.054 ns

``scan_out[4]`` is fixed in the placement stage of release 1.2. The other
nine pins were under 0.98 ns on the ECO's extraction, which used the
platform's rules, while sign-off extracts with the kit's maximum rules at
ss. The ECO's extraction now uses the kit's maximum rules too. Revision B's
script, run once with release-3's findings in place, gave release-3's fourth
attempt again (22 cells added, 33 moved, 1 resized, ``cov_ready`` +0.422 ns).

Eco-45, the ECO on place-s12c
-----------------------------

Before the ECO, with the parasitics that sign-off extracted from the routed
base, the ``clk`` tree had no pin over 0.45 ns of slew at ss (worst 439 ps)
and its flops arrived at 2.560 to 3.258 ns, the SRAM clock pins at 2.557 to
3.367 ns, with eight ``clk0`` pins over 150 ps at typical (``make
clock-check`` on ``base/6_final.odb``). Setup at ss stood at -0.10 ns on a
walker path and the enables of dispatch's ``slot[5]`` gate copies (the
design review's H2), hold at +0.043 ns.

Round 1 put a ``clkbuf_8`` beside the eight slow ``clk0`` pins and padded
the early units toward the late SRAM pin (840 pads, register clock pins
2.847 to 3.367 ns at ss), and then stopped in detailed routing::

    [ERROR DRT-1231] Pin u_walker_dispatch/slot\[6\].u_clock_gate/u_cell_clone46/CLK does not have access point
    ECO: no access point at {u_walker_dispatch/slot\[6\].u_clock_gate/u_cell_clone46/CLK}, 2 nets routed again

four times. Legalization had abutted that gate copy to another copy, and the
ECO routed only the instance's signal nets again. It now also takes the
wires of the instance's clock net off and mirrors the instance in its row,
which keeps its place legal (``check_placement`` on the placed database), and
round 1 was started again.

With the instance mirrored the router found the pin on its second attempt,
but round 1's detailed routing then ended with 4,772 violations (4,267
shorts and 501 spacing violations, most of them between rerouted clock nets
and signal wires, spread over the whole strip) and 67 antenna nets. Its 840
pads had put far more clock nets into the ECO's routing than release 1.1's
17 (eco-38), each on the met3 and met4 guides that the ECO gives clock nets.
Round 2 was stopped while it extracted round 1's result, since it routes only
the nets that it changes and cannot clear that round's shorts. No sign-off
of eco-45 was run.

The balance padded so much because the window runs from the latest register
or SRAM clock pin, and on the routed base that was bank 2's ``clk1`` pair at
3.367 and 3.353 ns, with the latest flops at 3.258 ns in ``walker[2]``
(x = 2,954 to 2,996 um, the middle region of the tree), against 2.560 ns for
the earliest. The flops spread over 0.698 ns against 0.572 ns on route-16,
and the late units lie in the middle of the strip, not in resolve's region.
Before the ECO is run again, the tree step's balance of the middle region and
of the SRAM ``clk1`` branches has to be read against the extracted tree, and
the ECO's balance has to stop where it would pad hundreds of units.

Counted on the routed base with sign-off's extraction at ss, the 2,920
units that drive flop clock pins have their earliest flop at 2.539 to
3.256 ns (median 2.905 ns). Against the latest flop alone (3.258 ns), 475
units lie more than 0.45 ns early, 134 more than 0.56 ns and 60 more than
0.61 ns, so a window taken from the flops instead of the SRAM pins still pads
hundreds of units at the ECO's 0.45 ns. The spread comes from the tree step,
whose balance at placement parasitics does not hold once the tree is
extracted.

On the same extraction the tree's branch drivers put out their edge at 1.77
to 2.36 ns, where the tree step had padded them to within 0.05 ns of each
other at placement parasitics. The middle region's east node is driven by a
``clkinv_4`` head 360 um away (0.439 ns of slew at its output, against 0.32 to
0.37 ns for the spine heads), and its branches at x = 2,999 to 3,269 um put
out their edge at 2.20 to 2.25 ns, while the east end's branches over resolve's
region do so at 1.84 to 2.05 ns. The latest flops (``walker[2]``) hang on that
middle node.


The tree against its extraction (route-s12c)
--------------------------------------------

Every clock pin of the tree step's database (``4_cts.odb``, placement
parasitics, the ss Liberty alone) was compared with the same pin on the
routed base with sign-off's extraction at ss (``signoff-eco-input``). The
placement estimate is close on average, -0.010 ns over all register and SRAM
clock pins with a standard deviation of 0.081 ns, but it errs by region.
Averaged over each node's branches, extraction minus estimate was:

.. list-table:: Extracted against estimated arrivals, by tree node
   :header-rows: 1

   * - node
     - branches
     - mean, ns
     - range, ns
   * - west end (``clock_spine_west_node_3``)
     - 9
     - -0.144
     - -0.171 to -0.090
   * - west inner (``node_2``)
     - 12
     - -0.027
     - -0.052 to +0.020
   * - middle west (``clock_middle_node_0``)
     - 10
     - +0.027
     - -0.009 to +0.046
   * - middle east (``clock_middle_node_1``)
     - 10
     - +0.076
     - +0.056 to +0.105
   * - east inner (``node_4``)
     - 11
     - -0.011
     - -0.043 to +0.014
   * - east end (``node_5``)
     - 8
     - -0.183
     - -0.217 to -0.118

The end nodes' nets are where the estimate is furthest off: 0.356 and
0.324 pF of wire estimated against 0.269 and 0.192 pF extracted, while the
west inner node's net came out at 0.229 against 0.232 pF. Estimating the
clock nets on met4's or met5's figures instead of met3's narrowed the nodes'
spread only to 0.15 ns, so no single wire figure makes the tree step's
balance hold after routing. The region-wide part of the error is therefore
left to the ECO, which now pads whole branches on the extraction before it
pads units.

Three faults of the tree step itself showed in the same comparison:

- Bank 2's ``clk1`` pins were the latest of all, at 3.270 and 3.282 ns
  estimated and 3.367 and 3.353 ns extracted. Each SRAM's ``clk1`` is reached
  through one buffer more than its ``clk0``, and the branch of a bank's two
  SRAM gates was padded by the mean of its four pins. Such a branch now counts
  its latest pin.
- The leaves' pass added no pad at all (``Balance pass 0: 2936 units, means
  from 2.630 to 3.263 ns``, then nothing), since its first pass rounded four
  fifths of each gap down. With a window of a pad or more, the first pass now
  rounds to the nearest pad.
- The middle east node hung on a ``clkinv_4`` head 360 um away, at 0.439 ns of
  slew extracted, and its branches were the latest of the tree. The middle
  heads are now ``clkinv_8`` cells.

The first rerun of the tree step with these changes showed a fourth fault:
its leaves' pass, now adding pads, put an SRAM ``clk0`` pin's pad at the
macro's origin, and that pin came at 3.758 ns
(``Balance pass 1: 2936 units, means from 2.868 to 3.758 ns``). It was
stopped during timing repair. An SRAM pin's pad now goes in front of the
buffer that drives the pin's wire, beside that buffer.

Run cts-s13a (commit afdc56e) then gave::

    Balance pass 3: 60 units, means from 2.914 to 3.131 ns, target 3.092
    Balance pass 3: 2928 units, means from 2.868 to 3.215 ns, target 3.129
    Balance pass 1: 2936 units, means from 2.832 to 3.215 ns, target 3.129
    Clock padding buffers: 450

With placement parasitics at ss its flops' clock pins arrive at 2.872 to
3.229 ns and its SRAM clock pins at 2.835 to 3.035 ns, against 2.760 to
3.157 ns and up to 3.282 ns for place-s12c's tree. The middle heads' output
slew is 0.175 and 0.224 ns (0.296 and 0.391 ns with the ``clkinv_4``). Its
global routing (run route-s13a) had no overflow and stood at -0.058 ns after
antenna repair (place-s12c: -0.025 ns).

Route-s13a and eco-46
---------------------

Route-s13a is cts-s13a's global routing detailed-routed: zero violations,
then the router's antenna repair in two rounds (99 nets, then 10), each
routed again to zero violations, and 3 antenna nets left in the final
check (ANT-0002). With sign-off's extraction
(``signoff-eco-input``) its flops' clock pins arrive at 2.690 to 3.254 ns at
ss and its SRAM clock pins at 2.780 to 3.113 ns, 0.564 ns in all, against
2.557 to 3.367 ns (0.809 ns) on route-s12c. The region-wide error stays:
extraction minus estimate is -0.163 ns on the east end's branches and
-0.097 ns on the west end's, +0.055 ns on the middle east's. Two pins of
``clock_branch_28``, which drops from the spine to six clusters 340 to
650 um below it in the gap between banks 1 and 2, stand at 0.453 ns of slew.

Eco-46's first attempt ran round 1 with commit afdc56e's balance::

    ECO branch balance pass 0: 60 branches from 2.764 to 3.165 ns at ss, latest pin 3.254
    ECO branch balance pass 1: 60 branches from 2.907 to 3.323 ns at ss, latest pin 3.323
    ECO branch balance: 36 pads
    ECO clock balance pass 0: 2921 units, register clock pins 2.852 to 3.323 ns at ss, target 2.873
    ECO clock balance: 0 pads, register clock pins 2.852 to 3.323 ns at ss

The latest pin rose by 0.07 ns in the first pass because each branch's latest
pin was read after the pads before it had gone in. Round 1 routed 774 nets
again to zero violations, but it had also routed ``clock_branch_28`` again on
the trunk's guides, since its guides were longer than 1.5 times its pins'
half perimeter, which any net to six clusters is by shape. Its new guides
drop on met4 to each pin, and on eco1's extraction the net had 0.776 ns of
slew and its pins came 0.4 ns later (``stage_cover`` of bank 2's second
buffer at 3.654 ns, against 3.254 ns before). Round 2 then read branches from
2.983 to 3.550 ns and padded them toward that pin, which would have broken
the 3.5 ns insertion delay, so it was stopped. Now every branch is timed before
the first pad, and only a detoured net with one load is routed again; the
attempt was then started again from the routed base.

Round 1's setup repair also went from -0.196 to -0.806 ns in its own estimate
in its first ten moves, on the enables of the crossbar's stage gate copies
(the design review's H2), and stayed there; the routed result is judged by
round 2's extraction and by sign-off.

The second attempt of eco-46 (commits bc941f4 and 317ed0e) padded 36
branches and no unit in round 1 and routed to zero violations. On eco1's
extraction the flops' clock pins came at 2.846 to 3.291 ns and the SRAM
clock pins at 2.983 to 3.351 ns, and two pins of ``clock_branch_28`` stayed
at 0.4545 ns. Round 2 began at -0.176 ns and its detailed routing reached
zero violations, but the session ended before its report and GDS, and the
machine and its build folder were then replaced. Nothing of eco-46 was
signed off.

Place-s14a, cts-s14a and route-s14a
-----------------------------------

The flow was built again from an empty build folder at commit 145a181,
which adds two changes to the tree step:

- A gate with more than one instance gets a ``buf_4`` for each group of up
  to twelve instances within 250 um, which drives their enables (the design
  review's H2). The step reports
  ``Clock gates: 121, copies added: 2685, enable buffers: 617``.
- A branch group whose half perimeter with its driver on the spine is over
  750 um is cut in two (H4). Two groups were cut (``clk tree: 120 leaves,
  253 clusters, 62 branches``). The tree step run alone on place-s14a's
  placement gave the latest branch pin 0.345 ns of slew at ss with
  placement parasitics, against 0.421 ns without the cut (``clock_branch_28``
  0.401 ns, now 0.301 ns on its larger half).

The first build named each enable buffer like the net it drives, and
sign-off's extraction of that base for the ECO (``signoff run ... --only
parasitics``) failed::

    fail ss_100C_1v60: 559 of 101529 loaded nets have no or partial parasitics (unrouted or open?):
    bank\[0\].u_accumulator_bank/u_buffer0/u_clock_gate/u_cell_enable0, ...

This is the fault that route-13 met on the tree's own cells. The buffers are
now named ``*_enableN_buffer`` and the stages from the tree onwards were run
again. The first build's routed base, read with its own sign-off parasitics
by ``make clock-check`` (the unread nets are enables, none on the tree),
gave 3.272 ns of insertion delay and 0.601 ns of skew at ss before the ECO,
no tree pin over the 0.45 ns clock-path limit (worst 396 ps, where
route-s13a had two at 0.453 ns), and eight SRAM ``clk0`` pins at 152 to
189 ps at typical, which the ECO's ``clkbuf_8`` beside each slow SRAM clock
pin is there to take.

The placement inputs are those of place-s12c. The tree step then gave::

    Balance pass 3: 62 units, means from 2.920 to 3.142 ns, target 3.092
    Balance pass 3: 2928 units, means from 2.869 to 3.216 ns, target 3.134
    Balance pass 1: 2936 units, means from 2.841 to 3.216 ns, target 3.134
    Clock padding buffers: 481

and the stage ended at -0.02 ns of setup and +0.05 ns of hold at ss and ff
on placement parasitics. The second build, with the buffers named apart,
printed the same lines and figures through global routing and the same
antenna counts after detailed routing. Global routing needed ten extra iterations to
remove its overflow and ended with none (6.853 m of wire), then stood at
-0.021 ns after antenna repair (-0.080 ns before it, route-s13a -0.058 ns).
Detailed routing reached zero violations, then the router's antenna repair
ran two rounds (107 nets, then 6), each routed again to zero violations,
and left 1 antenna net. The stage took 58 min on eight threads. The flow's
own final report gives +0.04 ns of setup at ss.

.. list-table:: The routed base before the ECO
   :header-rows: 1

   * - figure
     - route-s13a
     - route-s14a
   * - setup at ss after global routing's antenna repair
     - -0.058 ns
     - -0.021 ns
   * - antenna nets after detailed routing
     - 3
     - 1
   * - detailed routing, to the last antenna round
     - 46 min
     - 58 min (eight threads)

Eco-47
------

``make eco-base`` on route-s14a (the flow of commit 829041d; the ECO scripts are
those of eco-46's second attempt). Round 1::

    ECO before: setup -0.303 ns, hold 0.036 ns, 1119 slew and 6 capacitance pins over
    ECO branch balance pass 0: 62 branches from 2.741 to 3.173 ns at ss, latest pin 3.272
    ECO branch balance pass 1: 62 branches from 2.945 to 3.431 ns at ss, latest pin 3.431
    ECO branch balance: 65 pads
    ECO clock balance: 1 pads, register clock pins 2.930 to 3.431 ns at ss
    ECO pass 1 after setup repair: setup -0.907 ns, hold 0.002 ns, 1124 slew and 6 capacitance pins over
    ECO pass 2 after legalization: setup -0.901 ns, hold 0.032 ns, 151 slew and 0 capacitance pins over
    ECO: 972 nets to route again

Seven SRAM ``clk0`` pins got a ``clkbuf_8`` beside them (242 to 296 ps at
ss), and that stage moved the latest pin from 3.272 to 3.431 ns before the
branch pass, so the pass padded toward it. Its routing reached zero
violations with 74 antenna nets for round 2. The setup repair again made
the ECO's own estimate worse in its first ten moves, on the crossbar's stage
gate copies (-0.303 to -0.845 ns), though their enables now come through
their own buffers. Those nets were estimated at placement once changed, and
sign-off's extraction of eco1 (``signoff-eco2-input``) puts the worst setup
path at -0.221 ns instead, from ``walker[1]``'s ``current_cx[1]`` through
dispatch's assignment back to ``walker[1]``'s ``current_row[5]``. That path
is launched by a gate copy under ``clock_branch_39`` at 3.309 ns and
captured by one under ``clock_branch_38`` (the middle node) at 2.816 ns, so
0.49 ns of its miss is skew inside the window that the balance allows.

``make clock-check`` on eco1 with the same parasitics: insertion delay
3.455 ns and skew 0.533 ns at ss (flops 2.923 to 3.397 ns, SRAM pins 3.114
to 3.455 ns), no tree pin over the 0.45 ns clock-path limit at any corner
(worst 399 ps), and one register or SRAM clock pin over 150 ps at typical,
bank 0's first SRAM's ``clk0`` at 152 ps, which had 229 ps at ss and so
stayed under the ECO's 0.24 ns threshold for a ``clkbuf_8``. The threshold is
now 0.22 ns.

Round 2 began at -0.494 ns in its own estimate, added 161 diodes at 77
gates (two gates left over the ratio), 14 branch pads, 87 far-load buffers
and 179 useful-skew pads (-0.535 ns after them), and its setup repair went
to -0.761 ns in its own estimate, then -0.554 ns after its second pass.
It routed 682 nets again, and its own checks on its routing gave::

    ECO routed check 1: 2 nets over the antenna ratio, 319 pins over 0.98 ns, 27 over 1 ns
    ECO routed repair 1: 4 diodes, 0 gate buffers, 19 buffers beside drivers, 27 drivers sized up
    ECO routed check 2: 8 nets over the antenna ratio, 5 pins over 0.98 ns, 4 over 1 ns
    ECO routed repair 2: 20 diodes, 0 gate buffers, 0 buffers beside drivers, 2 drivers sized up
    ECO routed check 3: 1 nets over the antenna ratio, 1 pins over 0.98 ns, 1 over 1 ns
    ECO routed repair 3: 2 diodes, 0 gate buffers, 0 buffers beside drivers, 0 drivers sized up

The session ended after the third repair, before round 2's last routing,
report and GDS, so eco-47 has no final database from this session and no
sign-off.
