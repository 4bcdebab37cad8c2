First clock tree
================

The clock tree stage ran on the placement with the plan's core (run place-7,
which repeats place-5), in a copy of the flow's work area, with
``make cts`` and the hooks ``flow/clock_tree.tcl`` and ``flow/post_cts.tcl``.
Figures are from ``scripts/check_clocks.tcl`` (``make clock-check``) on
``4_cts.odb``, with placement parasitics. They rest on the SRAM's typical-only
Liberty at every corner, so the SRAM pins' figures are estimates.

The tree has one root on each clock port. Below ``clk`` there are 120 clock
gates and about 450 ungated flops, and below the gates about 10,700 flops and
the 16 SRAM clock pins. ``aclk`` has one gate and 60 flops.

The stock tree
--------------

With the builder's defaults the insertion delay came out at 8.6 ns at the slow
corner, against 3.5 ns in the specification and the 3.0 to 3.9 ns that the
design review (R14) expected::

    [INFO CTS-0011]  Clock net "clk" for macros has 120 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 445 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1366.2 um.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 93 delay buffers

The builder treats the clock gates as macro sinks and builds their branches
first. It then gives the top tree a separate register tree for the ungated
flops, and balances the two with chains of ``clkbuf_16`` (11 in front of the
register tree alone, 0.23 ns each). Every ``clkbuf_16`` stage costs 0.35 to
0.45 ns at the slow corner, the top tree has six or seven of them between the
port and a gate, and a large gated branch three to five more. Gate clusters
4 wide and 1.4 mm across also left single stages driving 0.7 pF with 1.1 ns of
slew. The gated branches themselves were tight (under 0.1 ns inside most of
them), but with the builder's balancing their means still spread from 5.1 to
7.8 ns in one trial, so the skew was set by the top tree.

What was changed
----------------

- The builder's delay buffers are turned off (``-no_insertion_delay``), and
  gates are clustered eight at most within 300 um.
- After the tree, every clock gate, and the ungated flops of every leaf, form
  a unit whose mean arrival is brought up to the latest unit's by a chain of
  ``clkbuf_4`` in front of it (ending in a ``clkbuf_16`` where the chain
  drives a leaf's flops), and the early leaves inside the branches follow. ``aclk`` gets the same target, which matches it to ``clk``.
- The SRAM clock pins are taken off before the tree and each gets its own
  leaf buffer beside the macro, fed from the net that feeds the nearest leaf of
  its gated branch. Left on their nets, they would get a macro tree of their
  own, as the clock gates do above.
- The flow SDC is read again after ``set ::clock_tree_built 1``, then setup
  and hold are repaired at both corners and the new cells are legalized.

Trials
------

All trials ran on the placement of run place-5, slow corner, functional mode,
with the tree and the hook run by hand in one session. Skew is
over every sink, clock gate clock pins included, and the flops' own spread is
given beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - stock
     - no delay buffers, clusters of 40
     - the same, padded
     - no delay buffers, padded
   * - flop arrival, min to max
     - 5.52 to 8.59 ns
     - 2.75 to 7.07 ns
     - 5.65 to 7.23 ns
     - 6.54 to 8.23 ns
   * - mean, ``clk``
     - 6.96 ns
     - 5.24 ns
     - 6.02 ns
     - 6.87 ns
   * - skew, all sinks (flops only)
     - 5.50 (3.07) ns
     - 4.47 (4.33) ns
     - 3.69 (1.58) ns
     - 4.40 (1.69) ns
   * - ``clk`` and ``aclk`` means apart
     - 4.80 ns
     - 3.27 ns
     - 0.04 ns
     - 0.03 ns
   * - clock pins over 150 ps, typical
     - 328
     - 2,973
     - 3,038
     - 424
   * - delay or padding buffers
     - 95
     - 0
     - 1,205
     - 2,770

Clusters of 40 flops cut the mean latency by 0.9 ns, but their leaves drive
too much for the 150 ps clock-pin slew at typical, so the flow keeps the
builder's own clusters. In the third column the padding chains still ended in
a ``clkbuf_4``, which added to the slow clock pins there.

Result
------

The flow run (``make cts`` in the copy) took 6 min 44 s, of which the tree
took 17 s and the post-tree hook 195 s. It added 2,770 padding buffers, 16
SRAM leaf buffers and 610 hold buffers to the builder's tree, and the cell
area grew from 878,225 to 955,414 um2 (51.8% of the core with the SRAMs).
Repair closed all but a few setup endpoints::

    [INFO RSZ-0094] Found 45 endpoints with setup violations.
    [INFO RSZ-0046] Found 654 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 610 hold buffers.

.. list-table:: ``4_cts.odb``, functional mode (shift gives the same tree figures)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay (latest sink)
     - 8.26 ns
     - 4.85 ns
     - 3.39 ns
   * - ``clk`` flops, min to max
     - 6.54 to 8.26 ns
     - 3.75 to 4.85 ns
     - 2.56 to 3.39 ns
   * - ``clk`` clock gates, min to max
     - 3.83 to 6.48 ns
     - 2.22 to 3.63 ns
     - 1.52 to 2.45 ns
   * - ``clk`` SRAM pins, min to max
     - 6.92 to 7.06 ns
     - 3.88 to 3.99 ns
     - 2.60 to 2.71 ns
   * - ``clk`` skew, all sinks (flops only)
     - 4.43 (1.72) ns
     - 2.63 (1.10) ns
     - 1.87 (0.83) ns
   * - ``aclk`` skew, all sinks (flops only)
     - 1.08 (0.05) ns
     - 0.59 (0.02) ns
     - 0.40 (0.02) ns
   * - ``clk`` and ``aclk`` means
     - 7.00 and 7.38 ns
     - 3.96 and 4.02 ns
     - 2.69 and 2.68 ns
   * - clock pins over 150 ps, worst pin
     - 2,376, 1,134 ps
     - 424, 985 ps
     - 135, 930 ps
   * - setup WNS, TNS
     - -0.23 ns, -2.80 ns
     -
     - +3.25 ns, 0
   * - hold WNS, TNS
     - +0.11 ns, 0
     -
     - -0.02 ns, -0.05 ns

The setup misses at the slow corner are three ``edge_setup`` flops and a clock
gate's enable (``gates[2]``, -0.22 ns), whose clock pin arrives a branch ahead
of the flops that launch the enable. The hold misses at the fast corner are
three AXI read data flops. The tree step's own report shows the slack from
before the hook, as expected with ``SKIP_CTS_REPAIR_TIMING``.

``make clock-check`` fails at every corner on the ``clk`` skew and at the slow
corner on the insertion delay of both clocks. The ``clk`` to ``aclk`` match
passes at every corner. With the limits loosened to 6 ns of skew and 9 ns of
insertion (``CLOCK_SKEW_LIMIT``, ``CLOCK_INSERTION_LIMIT``) it passes at the
slow corner, and on a copy of the database with one flop's clock pin
detached it then fails::

    MISS  1 register clock pins off every clock tree, first bank[0].u_accumulator_bank/capture_pending$_SDFF_PN0_/CLK
    CLOCKS FAIL: 1 misses at the slow corner in the func mode

Still open
----------

The insertion delay misses the specification's 3.5 ns by 4.8 ns at the slow
corner, far outside the review's estimate. The balance by padding only adds delay, so it
cannot help here. Two changes are needed, and neither was tried:

- A trunk of our own, root buffer at the pin, four to eight taps along the
  strip with few stages, and the builder run below the taps only
  (``clock_tree_synthesis -clk_nets``). A ``clkbuf_16`` stage can drive about
  700 um of wire at the slow corner, so the far end of the strip needs four
  stages, about 2 ns, where the builder's top tree takes 2.6 to 4 ns to the
  gates.
- Gates at the leaves. A gate's clock pin arrives a whole branch (1 to 2.5 ns)
  before its flops, so with the gate pins counted as sinks the skew cannot
  meet 0.6 ns while a gate drives a multi-level branch. Cloning each large
  gate per leaf cluster puts the gate pins within a stage of the flops.

A few flops of ``u_resolve`` lie far from the rest of their gated branch, and
the builder reaches them through a long wire that it buffers after the tree.
They are the latest sinks (8.3 ns at the slow corner) and have the worst
clock-pin slew (about 1 ns at typical).

The figures use placement parasitics, and the fast and typical corners use
the SRAM's typical Liberty. No global route was run on this tree.
