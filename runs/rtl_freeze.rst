RTL freeze
==========

The RTL is frozen at commit f87c85e. From that commit on, a change to ``rtl/``
needs a reason from a report, a review row or a failing test, and the record
of the run that shows it.

Changes called for by the first full pass
-----------------------------------------

The sign-off logic checks on the cts-4 database (run logic-1) called for one
RTL change. The sign-off comparison of the netlist with the RTL pairs registers by name, and
synthesis had merged the words of two unpacked arrays, so that the netlist's
``slot_entry[1]`` held entries 4 to 7 of the RTL's. Both arrays are now packed:

.. list-table::
   :header-rows: 1

   * - unit
     - register
     - effect on the comparison (synthesized netlist)
   * - ``lane_crossbar``
     - ``slot_entry``, 8 entries of 43 bits in each lane
     - 129 registers read as different before, none after
   * - ``resolve``
     - ``column_cover``, 4 columns of 20 bits
     - 80 registers without a partner before, none after

In all, the registers that the comparison cannot prove fell from 706 to 413.
The remaining ones are the carry-save pairs ``sum_q`` and ``carry_q`` of the
two crossing products, the remainders and partial quotients of the divider
stages, and the crossbar's bank requests. They stand in the pending list
under ``rtl``. The equivalence of the final netlist with the synthesized one
(``equiv``) and the bench on both netlists (``gatesim``, 16 of 16 runs on
the placed netlist of run place-8) pass, so these are pairs that the
comparison cannot match rather than known differences.

State at the freeze
-------------------

``signoff run --only lock,design,bench,coverage,mutants`` on f87c85e:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, walker rate 0.884
   * - coverage
     - lines 99.8% (1,081 of 1,083), branches 99.6% (522 of 524)
   * - mutants
     - 30 of 30 and 20 of 20 caught, after survivor 27 (x bit 5 of the
       second pixel in crossbar lane 1 stuck at 0) got a directed case at
       commit 11bdfdf
   * - size
     - 109,600 cells after synthesis, within 1.5 times the locked 74,000

Coverage runs in CI as part of ``make test``. The two lines and two branches
not reached are the ``piece_cleared`` branch of ``backdrop_table`` (lines 75
and 76) and one arm of the exit column select in ``edge_walker`` (line 254).
No exclusion is used.
