Revision B on the final base (runs revb-1 and signoff-revb-1)
============================================================

``make eco-revb`` ran ``eco/revb.tcl`` on eco-19, the final base, with the
parasitics that ``signoff run --only parasitics`` extracted from it, and
``make signoff-revb`` judged the result with ``signoff/rasterizer_revb.toml``.
The coverage bus (``cov_valid``, ``cov_ready``, ``cov_data[31:0]``) moved to
the eastmost 600 um of the south edge, and the cells on its port paths
followed. The ECO ran in one attempt.

.. list-table:: What the ECO changed
   :header-rows: 1

   * - figure
     - value
   * - pins moved
     - 34, east edge to south edge
   * - cells added, removed, resized
     - 0, 0, 0
   * - cells moved
     - 34, at most 4.8 um
   * - nets routed again
     - 68

.. list-table:: Port slacks at ss with Revision B's budgets (the ECO's own
   timing: before on sign-off's parasitics of the base, after on global
   routing)
   :header-rows: 1

   * - ports
     - setup before
     - setup after
     - hold before
     - hold after
   * - segment input
     - 2.506 ns
     - 3.015 ns
     - 0.140 ns
     - 0.008 ns
   * - ``seg_ready``
     - 3.397 ns
     - 4.335 ns
     - 0.569 ns
     - 0.295 ns
   * - coverage output
     - 2.222 ns
     - 3.276 ns
     - 0.264 ns
     - 0.214 ns
   * - ``cov_ready``
     - -0.564 ns
     - 1.762 ns
     - 0.875 ns
     - 0.508 ns

Sign-off's ``frozen`` check compares Revision B with the base's final
database and passes on all four items (port list, logic, clock tree and
outline), with these lines::

    ports | pass | 0 changes
    logic | pass | 0 changes
    clock_tree | pass | 0 changes
    outline | pass | 0 changes

The goals check passes too, with the cells added plus moved within 800. The equiv and rtl
checks prove Revision B equal to the frozen RTL. The only failures are the
base's own: setup -0.094 ns on the same three crossbar paths, 276 slew pins at
ss and 92 antenna nets, each now pending under ``rasterizer-revb``.

signoff-revb-1 (36 minutes, 5 jobs) ended ``SIGNOFF FAIL rasterizer-revb: 27
passed; failed: antenna, slack, electrical, record``. Hold, DRC, LVS, routing,
the clocks and IR drop pass. The record check stopped because
``runs/signoff.csv`` had no row for Revision B. The second run, with
``--record`` and the three misses pending under ``rasterizer-revb``
(signoff-revb-2, 35 minutes on 12 jobs), wrote them and ended ``SIGNOFF OPEN
rasterizer-revb: 27 passed; open: antenna, slack, electrical``. The own checks on Revision B
(``make revb-checks``: four-state simulation, scan shift through all eight
chains, the clock check with Revision B's SDCs and the floorplan check with
the coverage pins on the south edge) pass, with insertion delay, skew and the
clock-path slew at ss open as on the base.

The views of Revision B (``make views-revb``) were tried in the same wrapper
as the base's: the path from ``cov_valid`` into a wrapper flop has 10.309 ns
of slack at ss against 10.424 ns for the base, 0.115 ns less on the path to
the moved pin.
