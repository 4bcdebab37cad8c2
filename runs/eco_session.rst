ECO scripts on one session file
===============================

The three ECO scripts (``flow/eco.tcl``, ``eco/revb.tcl`` and
``flow/eco_clock_routes.tcl``) had the same session set-up and the same
locked legalization written out in each. Both now live in
``flow/eco_session.tcl``: the set-up runs when the file is sourced (read the
database named by ``ECO_INPUT_ODB``, the platform's RC, the flow SDC with
propagated clocks), and ``plain_names``, ``restore_names``,
``read_signoff_parasitics`` and ``legalize_around`` are procs. Revision B's
script now takes its database as ``ECO_INPUT_ODB`` too.

The scripts were run again on release 1.0's databases with the shared file,
at the thread counts that make uses, into scratch variants, and compared with
the variants that the old scripts made:

.. list-table::
   :header-rows: 1

   * - run
     - against
     - result
   * - round 1 on route-10, 8 threads (21 min)
     - eco1 (eco-19)
     - ``6_final.v``, ``6_final.def``, ``6_final.odb`` and the SDCs equal;
       every ECO figure line equal (ending setup -0.582 ns, hold 0.032 ns,
       165 slew pins, 837 nets routed again); the SPEF differs only in its
       date line
   * - Revision B on eco-27, 8 threads, five attempts (49 min)
     - revb (revb-4)
     - ``6_final.v``, ``6_final.def``, both databases, the SDCs and
       ``revb_reroute.txt`` equal; the GDS differs only in its date records
   * - clock trial, guides only, 4 threads
     - eco3d, eco3g, eco3t
     - log equal up to the guide line (111 nets, met4 25485 and met3 27347 um)
   * - clock trial with tap splitting, guides only
     - eco3s (eco-33)
     - log equal up to the guide line (the same two splits, 10.7 um largest
       shift)

Not run: the second ECO round (its own code is unchanged), the GDS of the
round-1 rerun, and the clock trial's detailed routing. ``duplicates`` on
``flow/`` and ``eco/`` found two pairs before (one in ``post_cts.tcl``, and the
set-up between ``eco/revb.tcl`` and ``flow/eco_clock_routes.tcl``) and only the
``post_cts.tcl`` pair after.
