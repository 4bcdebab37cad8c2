Revision B on the final base after the second ECO round (runs revb-4 and signoff-revb-3)
=======================================================================================

``make eco-revb`` ran ``eco/revb.tcl`` on eco-27, the final base, with the
parasitics that sign-off extracted from it in run signoff-7, and ``signoff run
signoff/rasterizer_revb.toml --record`` judged the result (run
signoff-revb-3). The coverage bus (``cov_valid``, ``cov_ready``,
``cov_data[31:0]``) moved to the eastmost 600 um of the south edge, and the
cells on its port paths followed. Runs revb-2 and revb-3 were made on eco-25
and eco-26 and stopped when those bases were superseded.

The ECO took five attempts, the most that ``make eco-revb`` allows. Each of
the first four routed the moved nets and found one or more of them over the
antenna ratio (the coverage outputs' port buffers ``output1999`` to
``output2007`` and ``net2022``, the net of ``cov_data[26]``'s flop), wrote a
diode for each gate of such a net to ``revb_reroute.txt``, and stopped; the
next attempt started again from the base with those diodes. The fifth found
no rerouted net over the ratio. On eco-19 (run revb-1) one attempt sufficed.

.. list-table:: What the ECO changed
   :header-rows: 1

   * - figure
     - value
   * - pins moved
     - 34, east edge to south edge
   * - cells added, removed, resized
     - 9 (antenna diodes), 0, 0
   * - cells moved
     - 34, at most 4.8 um
   * - cells added plus moved
     - 43, against the limit of 800
   * - nets routed again
     - 68

.. list-table:: Port slacks at ss with Revision B's budgets (the ECO's own
   timing: before on sign-off's parasitics of the base, after the move on
   global routing, and after routing on the flow's extraction)
   :header-rows: 1

   * - ports
     - setup before
     - setup after the move
     - setup after routing
     - hold before
     - hold after routing
   * - segment input
     - 2.499 ns
     - 3.015 ns
     - 2.477 ns
     - 0.141 ns
     - 0.169 ns
   * - ``seg_ready``
     - 3.406 ns
     - 4.335 ns
     - 3.423 ns
     - 0.566 ns
     - 0.584 ns
   * - coverage output
     - 2.219 ns
     - 3.276 ns
     - 2.339 ns
     - 0.266 ns
     - 0.393 ns
   * - ``cov_ready``
     - -0.56 ns
     - 1.762 ns
     - 0.008 ns
     - 0.872 ns
     - 0.813 ns

Sign-off's ``frozen`` check compares Revision B with the base's final
database (eco-27) and passes on all four items, with these lines::

    ports | pass | 0 changes
    logic | pass | 0 changes
    clock_tree | pass | 0 changes
    outline | pass | 0 changes

The goals check passes, its ``eco_cells`` figure at 34 against 800 (the
ECO's own count is 43, with the 9 diodes). The equiv and rtl checks prove
Revision B equal to the frozen RTL, every port path meets Revision B's
budgets at every corner (the slack check passes; the worst coverage output,
``cov_data[19]``, has 1.949 ns at ss), and hold, capacitance, routing, DRC,
LVS, the clocks, IR drop and power pass.

signoff-revb-3 (37 minutes on 8 jobs, with ``--record``) ended ``SIGNOFF OPEN
rasterizer-revb: 28 passed; open: antenna, electrical``: the base's own
misses, pending under ``rasterizer-revb``. Slew: 43 pins over 1 ns at ss (the
base's 44 less ``cov_data[0]``, whose pin moved) and 1 at typical. Antennas:
the base's 68 nets; the nets that the ECO routed again add none.

The own checks on Revision B (``make revb-checks``: four-state simulation,
scan shift through all eight chains, the clock check with Revision B's SDCs
and the floorplan check with the coverage pins on the south edge) pass, with
the cell count (111,919 standard cells), insertion delay, skew and the
clock-path slew at ss open as on the base.

The views of both revisions (``make views``) were written from eco-27 and
revb-4 with the parasitics of signoff-7 and signoff-revb-3 and tried in the
wrapper (``make views-trial``): the path from ``cov_valid`` into a wrapper
flop has 10.298 ns of slack at ss on Revision B against 10.413 ns on the base.
