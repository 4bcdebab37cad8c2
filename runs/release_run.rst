Clean-checkout sign-off of both revisions (run release-1)
========================================================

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
------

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
     - 44 min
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
-------------------------------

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
---------------

``make signoff`` rebuilds both revisions from committed files alone, with no
step run by hand, and the figures in the README, the integration notes and
``runs/signoff.csv`` are the ones it gives. Neither revision is signed off:
the opens are the pending rows'.
