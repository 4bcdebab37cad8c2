Clean-checkout sign-off of both revisions (runs release-1 and release-2)
========================================================================

Release 1.0: run release-1
--------------------------

Until this run the figures of the final base and of Revision B came from the
make targets and commands run stage by stage in one build folder, and round 2
of the ECO had been run outside make. Run release-1 is one ``make signoff``
from a fresh clone of main at commit a281790, into an empty build folder:

::

    git clone <main> main && cd main && ln -s <empty folder> build
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> \
        PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow PDK=sky130A \
        PYTHON_EXE=/opt/eda/bin/python3 make signoff JOBS=7

It started at 16:29 and ended at 21:06 (4 h 37 min). The flow ran at
its fixed eight threads, the sign-off runs with seven and eight jobs.

Stages
~~~~~~

.. list-table:: release-1, by stage (times from the flow's logs and the results' dates)
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1 min 22 s
     - ``1_2_yosys.v``
   * - floorplan, global placement, resizing, detailed placement
     - 12 min
     - ``3_place.odb``
   * - clock tree and its padding and repair
     - 14 min
     - ``4_cts.odb``
   * - global routing and its repair
     - 21 min
     - ``5_1_grt.odb``
   * - detailed routing with two antenna rounds
     - 54 min
     - ``5_route.odb``, zero violations
   * - final report and GDS
     - 4 min
     - base done at 18:16
   * - ECO round 1: extraction, repair, routing, report and GDS
     - 26 min
     - ``eco1``, done at 18:42
   * - ECO round 2: the same on ``eco1``
     - 20 min
     - ``eco``, done at 19:02
   * - ``signoff run signoff/rasterizer.toml``
     - 34 min
     - ``SIGNOFF OPEN rasterizer (not signed off): 27 passed; open: antenna,
       electrical; not applicable: lock, frozen, rebuilt, levels, faults``
   * - own checks: xcheck, reset-domains, scan-sim, clock-check,
       floorplan-check
     - 7 min
     - all pass, the clock and cell rows open
   * - Revision B's ECO
     - 38 min
     - five attempts, as in revb-4: the first four each found coverage
       output nets over the antenna ratio (6, then 1 a time) and stopped;
       the fifth added 9 diodes, moved 34 cells and 34 pins and routed 68
       nets again; no clock cell or clock net in the edit set
   * - ``signoff run signoff/rasterizer_revb.toml``
     - 34 min
     - ``SIGNOFF OPEN rasterizer-revb (not signed off): 28 passed; open:
       antenna, electrical; not applicable: lock, rebuilt, levels, faults``;
       frozen, goals, equiv, rtl and record pass
   * - Revision B's own checks: xcheck, scan-sim, clock-check,
       floorplan-check
     - 6 min
     - all pass, the clock and cell rows open

``lock`` is not applicable in a clone outside the project's workspace, where
the locked limits' source folder is absent; the project's copies of the
limits are the committed ones.

Against the stage-by-stage runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone's final netlists (``6_final.v``) of the base, ``eco1`` and ``eco``
are byte for byte those of route-10, eco-19 and eco-27, and so is the
final base's DEF. Its GDS differs from eco-27's only in the date fields of
the library and structure header records (2,112 bytes, all in BGNLIB and
BGNSTR records). The ECO rounds printed the same figure lines as eco-19 and
eco-27 (round 2: setup +0.033 ns, hold +0.031 ns, 42 slew pins at its own
estimate, 195 nets routed again). Of the 86 figures in the base's sign-off report, all but one equal
signoff-7's (the rtl check's simulation time, 10.74 s against 10.70 s). The
sign-off passed its ``record``
check (16 of 16: the main figures within 2% of ``runs/signoff.csv``, written
by signoff-7) and gave the same open lines: 68 antenna nets (first
``net1829`` on met4 at bank 1's second SRAM's ``wmask0[0]``, ratio 960.13
against 400) and 44 slew pins at ss (worst bank 2's second SRAM's
``addr0[8]``, 1.946 ns) and 1 at typical. The clock check gave skew 0.749 ns
and insertion delay 4.606 ns at ss and 63 clock-path slew pins, as on eco-27.
Revision B's DEF equals revb-4's, its ECO wrote the same 9 diodes for the
next attempts, and of the 92 figures in its sign-off report all but the rtl
check's simulation time equal signoff-revb-3's.

The target's own summary, as it printed it (verdict lines shortened at the
``not applicable`` lists, and one path):

::

    signoff          pass  SIGNOFF OPEN rasterizer (not signed off): 27 passed; open: antenna, electrical
    xcheck           pass  XCHECK PASS: control outputs known at clk edges 1 to 700 (irq from 2), 8394.0 ns
    reset-domains    pass  RESET DOMAINS PASS: .../results/sky130hd/rasterizer/eco/6_final.v
    scan-sim         pass  SCAN PASS: 8 chains shift every bit through exactly their length, 1867 cycles
    clock-check      pass  CLOCK CHECK PASS
    floorplan-check  pass  FLOORPLAN CHECK: all targets met, 1 open
    eco-revb         pass
    signoff-revb     pass  SIGNOFF OPEN rasterizer-revb (not signed off): 28 passed; open: antenna, electrical
    revb-checks      pass  FLOORPLAN CHECK: all targets met, 1 open

What it settles
~~~~~~~~~~~~~~~

``make signoff`` rebuilds both revisions from committed files alone, with no
step run by hand, and the figures in the README, the integration notes and
``runs/signoff.csv`` are the ones it gives. Neither revision is signed off:
the opens are the pending rows'.

Release 1.1: run release-2
--------------------------

Run release-2 was cloned from main at commit 1cfac01 into an empty build
folder and run with an empty HOME, by the same command as release-1. The
machine's session ended while it ran, during the base's clock check at about
20:40, and every process died with it. By then the flow had built the base to
GDS (detailed routing ended at 18:54), both ECO rounds (``eco1`` at 19:22,
``eco`` at 19:55) and the base's sign-off. The clone was then moved to
commit 476abbc by ``git pull`` and ``make signoff JOBS=7`` was run in it
again, from 20:52 to 22:50. Between the two commits only Revision B's
script, its make rules, documents and records changed, none of them an input
of the base's stages, so make found every stage of the base up to date. The
flow's ``finish`` target merged the base's GDS once more (15 s). Every step
of ``make signoff`` ran in the second call, so the verdicts below are all
from commit 476abbc.

.. list-table:: release-2, second call, by step (times from the step logs)
   :header-rows: 1

   * - step
     - time
     - result
   * - ``signoff run signoff/rasterizer.toml``
     - 32 min
     - ``SIGNOFF OPEN rasterizer (not signed off): 26 passed; open: antenna,
       slack, electrical``; DRC, LVS, IR, power and record (16 of 16) pass
   * - own checks on the base
     - 7 min
     - xcheck, reset-domains, scan-sim and floorplan-check pass, the clock
       check is open on clock-path slew
   * - Revision B's ECO
     - 38 min
     - four attempts: 10 diodes, then 1, then the size of ``input1853``,
       then 14 cells added, 33 moved and 1 resized
   * - ``signoff run signoff/rasterizer_revb.toml``
     - 35 min
     - ``SIGNOFF OPEN rasterizer-revb (not signed off): 27 passed; open:
       antenna, slack, electrical``; frozen, goals (36 cells against 800),
       DRC, LVS, IR and record (17 of 17) pass
   * - Revision B's own checks
     - 6 min
     - xcheck, scan-sim and floorplan-check pass, the clock check is open on
       clock-path slew

The target's summary, as printed (the ``not applicable`` lists and one path
shortened):

::

    signoff          OPEN  SIGNOFF OPEN rasterizer (not signed off): 26 passed; open: antenna, slack, electrical
    xcheck           pass  XCHECK PASS: control outputs known at clk edges 1 to 700 (irq from 2), 8394.0 ns
    reset-domains    pass  RESET DOMAINS PASS: .../results/sky130hd/rasterizer/eco/6_final.v
    scan-sim         pass  SCAN PASS: 8 chains shift every bit through exactly their length, 1867 cycles
    clock-check      open  pending clock_slew
    floorplan-check  pass  FLOORPLAN CHECK PASS: every target met
    eco-revb         pass  Revision B: cells added 14, cells moved 33, cells resized 1, cells removed 0, 14 + 33 against the limit of 800
    signoff-revb     OPEN  SIGNOFF OPEN rasterizer-revb (not signed off): 27 passed; open: antenna, slack, electrical
    revb-checks      open  pending clock_slew

Against the stage-by-stage runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final netlists of base, ``eco1`` and ``eco`` are byte for byte those of
route-16, eco1 and eco-44 (``cmp``), and Revision B's netlist and DEF are
those of revb-8. The base's sign-off gave signoff-9's figures: setup
-0.5048 ns at ss over 3 of 25,691 endpoints (``u_resolve/column_offset[0][7]``
to ``u_resolve/coverage_large[0]``), hold +0.053861 ns, 159.65 mW (estimate),
3 antenna nets and 33 slew pins at ss, worst ``scan_out[4]`` at 1.172 ns.
The clock check gave 3.162 ns of insertion delay on ``clk`` and 2.750 ns on
``aclk`` at ss, skew 0.518, 0.280 and 0.183 ns at ss, typical and ff, and 3
tree pins over the 0.45 ns clock-path limit at ss (the west spine's nodes):

::

    pass  clk insertion delay 3.162 ns (limit 3.50 at the slow corner)
    pass  clk skew 0.518 ns (limit 0.60)
    OPEN  clk clock-path slew limit 0.450 ns: 3 pins over, first clock_spine_west_node_4_driver/A (clock_slew is pending)

Revision B's sign-off is the first complete one of revb-8, whose run
signoff-revb-7 had been killed after 22 groups. Its own lines:

::

    OPEN  antenna      0 of 1 items passed, 194 s
            fail nets: 4 nets break an antenna rule: net1981 on met3 at revb_hold_3/A (ratio 3659.30, at most 3125.96), ...
    PASS  frozen       4 of 4 items passed, 305 s
    OPEN  electrical   17 of 19 items passed, 581 s
            fail slew/func/ss_100C_1v60: 36 pins over; worst scan_out[4] 1.172 ns (at most 1), eco_far_4429275/A 1.093 ns (at most 1)
    OPEN  slack        41 of 42 items passed, 582 s
            fail setup/func/ss_100C_1v60: -0.5048 ns (at least 0), u_resolve/column_offset[0][7]$_DFF_P_/Q to u_resolve/coverage_large[0]$_DFF_P_/D; 3 of 25691 endpoints miss
    PASS  drc          3 of 3 items passed, 2046 s
    PASS  goals        3 of 3 items passed, 0 s

Every port path of Revision B meets its budget; the setup miss is the
base's. Of the 36 slew pins, 32 are the base's, and the other 4 lie on one
net, ``cov_data[0]``'s register output to its pin buffer at the south edge
(1.014 ns at most), while the base's ``cov_data[2]`` pin is no longer over.
The fourth antenna net is the input of the hold buffer ``revb_hold_3``: its
one diode raises the allowed ratio to 3,126, and the net is at 3,659. The ECO
script of 476abbc printed ``Antennas: no rerouted net breaks the rule`` for
that attempt, because it asks for a diode only at a gate that has none. That
is a fault of the script at this commit and is listed with the release.

Release-3
~~~~~~~~~

The same clone was moved to commit 1673a00, whose Revision B script adds
diodes by the antenna ratio and buffers beside registers for slew (trial
revb-9, ``runs/eco_release11.rst``), and ``make signoff JOBS=7`` was run
once more, from 23:05 to 01:10. Make again found the base's stages up to
date, and every step ran. The target ended with exit status 2, since
Revision B's sign-off failed its record check (below):

::

    signoff          OPEN  SIGNOFF OPEN rasterizer (not signed off): 26 passed; open: antenna, slack, electrical
    xcheck           pass  XCHECK PASS: control outputs known at clk edges 1 to 700 (irq from 2), 8394.0 ns
    reset-domains    pass  RESET DOMAINS PASS: .../results/sky130hd/rasterizer/eco/6_final.v
    scan-sim         pass  SCAN PASS: 8 chains shift every bit through exactly their length, 1867 cycles
    clock-check      open  pending clock_slew
    floorplan-check  pass  FLOORPLAN CHECK PASS: every target met
    eco-revb         pass  Revision B: cells added 22, cells moved 33, cells resized 1, cells removed 0, 22 + 33 against the limit of 800
    signoff-revb     FAIL  SIGNOFF FAIL rasterizer-revb (not signed off): 26 passed; failed: record; open: antenna, slack, electrical
    revb-checks      open  pending clock_slew

.. list-table:: release-3, by step (times from the step logs)
   :header-rows: 1

   * - step
     - time
     - result
   * - ``signoff run signoff/rasterizer.toml``
     - 39 min
     - ``SIGNOFF OPEN rasterizer (not signed off): 26 passed; open: antenna,
       slack, electrical``, with signoff-9's figures
   * - own checks on the base
     - 7 min
     - as in release-2
   * - Revision B's ECO (revb-10)
     - 38 min
     - 44 minRESULT
   * - ``signoff run signoff/rasterizer_revb.toml``
     - 34 min
     - 34 minRESULT
   * - Revision B's own checks
     - 7 min
     - 7 minRESULT

Revision B's sign-off judged revb-10 with the base's misses alone. Its own
lines::

    OPEN  antenna      0 of 1 items passed, 171 s
            fail nets: 3 nets break an antenna rule: bank[3].u_accumulator_bank/u_buffer1/sram_read_address[5] on met2 ..., net20112 on met3 ..., net29037 on met3 ...
    OPEN  electrical   17 of 19 items passed, 581 s
            fail slew/func/ss_100C_1v60: 32 pins over; worst scan_out[4] 1.172 ns (at most 1), eco_far_4429275/A 1.093 ns (at most 1)
    OPEN  slack        41 of 42 items passed, 582 s
            fail setup/func/ss_100C_1v60: -0.5048 ns (at least 0), u_resolve/column_offset[0][7]$_DFF_P_/Q to u_resolve/coverage_large[0]$_DFF_P_/D; 3 of 25691 endpoints miss
    FAIL  record       16 of 17 items passed, 0 s
            fail eco_cells: 39, recorded as 36 (within 0.72)

The record check compares the run's main figures with ``runs/signoff.csv``,
which held revb-7's figures (signoff-revb-6). Revb-10 adds three buffers
that revb-7 did not have, so its goal figure is 39 where 36 was recorded. The
figures were then recorded from revb-10 by ``make signoff-revb`` with
``--record`` in the same clone (run signoff-revb-8, 01:05 to 01:42), which
gave the same open lines and counts, and the file was committed with this
record.

.. list-table:: Revision B, release-2 (revb-8) against release-3 (revb-10)
   :header-rows: 1

   * - figure
     - revb-8
     - revb-10
   * - antenna nets
     - 4 (``revb_hold_3/A`` and the base's 3)
     - 3 (the base's)
   * - slew pins over 1 ns at ss
     - 36 (4 on ``cov_data[0]``'s register output)
     - 32 (each also in the base)
   * - setup at ss
     - -0.5048 ns, the base's 3 endpoints
     - the same
   * - ``cov_ready`` setup, the flow's extraction
     - +0.429 ns
     - +0.422 ns
   * - cells added, moved and resized (the ECO's count)
     - 14, 33 and 1
     - 22, 33 and 1
   * - sign-off's goal figure (added and moved)
     - 36
     - 39

What it settles
~~~~~~~~~~~~~~~

Release 1.1 is main at the commit that records release-3 and
signoff-revb-8, with the flow of 456c001 and the scripts of 1673a00.
``make signoff`` rebuilds both revisions from committed files. Neither is
signed off. Both stand open on setup at ss (-0.505 ns in resolve), 3 antenna
nets, slew (33 pins in the base, 32 in Revision B) and clock-path slew (3
tree pins at 452 to 454 ps), each in ``signoff/pending`` with its figure, its
cause and its attempts. Revision B adds no miss of its own. Revision B's record check failed in
release-3 only because the recorded figures were revb-7's; signoff-revb-8
recorded revb-10's (``SIGNOFF OPEN rasterizer-revb (not signed off): 26
passed; open: antenna, slack, electrical``, the record check not applicable
under ``--record``). ``make signoff-revb`` in the clone at 72c0126, which
commits them, then gave ``SIGNOFF OPEN rasterizer-revb (not signed off): 27
passed; open: antenna, slack, electrical``, with ``PASS  record  17 of 17
items passed`` (run signoff-revb-9, 01:43 to 02:18).
