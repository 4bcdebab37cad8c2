Revision B's ECO tried on route-4b (run revb-try)
=================================================

``eco/revb.tcl`` ran on route-4b's routed database (the trial netlist, before
the 45% outline) in a work area of its own, 4 threads, detailed routing
bounded at 8 iterations, with route-4b's sign-off parasitics. It is a trial
of the script, not Revision B's delivery, since the base is not signed off.

The ECO moved the 34 coverage pins to met2 tracks on the south edge, 300 um
to 20 um west of the south-east corner, in the order ``cov_valid``,
``cov_ready``, ``cov_data[0]`` to ``cov_data[31]`` from west to east, and
moved each port buffer beside its pin. It added 4 diodes, moved 34 cells,
resized none and routed 69 nets again. No port needed repair:

.. list-table::
   :header-rows: 1

   * - port group
     - base, setup / hold, ns
     - after the ECO, setup / hold, ns
   * - segment input
     - 2.512 / 0.083
     - 2.524 / 0.097
   * - ``seg_ready``
     - 2.589 / 0.879
     - 2.647 / 0.924
   * - coverage output
     - 3.277 / 0.220
     - 3.351 / 0.236
   * - ``cov_ready``
     - 1.976 / 0.209
     - 1.745 / 0.246

The base column uses the sign-off parasitics and the other the flow's own
extraction. A second ``detailed_route`` in one session added about 2,000
violations (2,521 to 4,399), so each attempt starts again from the base and
passes what it found (a pin without access, a gate that needs a diode) to
the next one through ``revb_reroute.txt``. Five attempts were run: the first
stopped on DRT-1231 at an SRAM pin, the second and third found gates that
needed diodes, the fourth stopped with STA-0341 because the script was edited
while OpenROAD was reading it, and the fifth was clean. The fourth attempt's
cause is not a fault of the script, although the commit that brought the
script in (55a1377) names STA-0341 as where the trial stopped.

Sign-off of the trial (``signoff/rasterizer_revb.toml`` with its files
pointed at the trial): lock, equiv (6 of 6), placement, parasitics, corners,
constrained, exceptions and sdc pass, and the frozen comparison reports no
change to ports, logic, clock tree or outline, with 34 cells moved, none
added by its count (the diodes are not counted) and 663 nets rerouted, since
the router also reworked route-4b's own violations. Slack (-1.038 ns setup,
-0.025 ns hold), antenna (292 nets), electrical and clock slew (158.7 ps at
typical) fail with route-4b's own figures, and goals failed because the bench
figure was not run in that trial. Revision B has no pending rows of its own
yet, so those items came out as failures rather than open. The own checks:
xcheck and scan-sim pass, clock-check fails on route-4b's tree against the
0.45 ns clock-path limit, and floorplan-check fails on route-4b's old
floorplan and on the south-edge coverage pins, which the check does not yet
accept for Revision B.
