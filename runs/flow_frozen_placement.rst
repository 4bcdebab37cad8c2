Placement of the frozen RTL (runs place-9 to place-11)
======================================================

The frozen RTL (commit f87c85e) differs from the trial netlist only in two
arrays, and synthesis gives 109,600 cells against 108,963. With the flow's
settings unchanged, its global placement (run place-9) went wrong in the
routability-driven phase::

    [INFO GPL-1012] Total routability artificial inflation: 1827838.06 (+221.33%)
      1438 |   0.0991 |  8.737194e+06 |          |  8.87e-07 |

The trial netlist had inflated by 19.7% to 3.87 m of wire (run place-8). The
inflated cells filled the core, the wire length more than doubled, and global
routing overflowed on every layer (44,026 in total, met1 at 74% use). Run
place-6 had shown the same jump on a larger core, so the placer's inflation is
unstable at this size rather than caused by the two arrays.

Two runs on the frozen netlist then went to the end of global placement,
4 threads each:

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - inflation
     - wire length
   * - place-8 (trial netlist)
     - routability-driven, as planned
     - +19.7%
     - 3.87 m
   * - place-9
     - routability-driven, as planned
     - +221%
     - 8.74 m
   * - place-10
     - ``GPL_ROUTABILITY_DRIVEN = 0``
     - none
     - 3.35 m
   * - place-11
     - ``-routability_max_inflation_ratio 1.5``
     - +24.8%
     - 3.89 m

The flow now bounds the inflation (place-11), which stays closest to the
placement that routed in run route-4. Neither run has been taken through
the clock tree or routing yet, so the choice between them is still to be
judged at global routing, where bank 0's channel is the place to watch.
