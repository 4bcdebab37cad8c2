Clock tree on the 45% outline (runs cts-7 to cts-10)
=====================================================

The 45% outline makes the strip 864 um longer than route-4b's, and that
run's tree already had 4.49 ns of insertion at ss (cts-4) against 3.5 ns. Its
far feeds drove 478 fF with 0.72 ns of slew, and the SRAM clock pins reached
763 ps at typical behind one leaf between them. Trials cts-7 to cts-9 ran on
place-12's placement in their own work areas (4 to 6 threads), and cts-10 is
the flow's own run on place-13. All figures are at ss with placement
parasitics, from the post-tree hook's balance lines and from OpenSTA on the
tree's result.

cts-7: repeated trunk, three taps a half
----------------------------------------

Each feed got two repeaters, so that no trunk wire was longer than a third
of the way to its tap. The balance then started from a 5.58 ns target::

    Balance pass 0: 1161 units, means from 1.259 to 5.578 ns, target 5.578
    Clock padding buffers: 7989

The latest units were the SRAM clock pins. With a leaf at each pin, the RTL
gate stood at the centre of the two pins, inside the macro, and legalization
put it far from both. It drove 240 fF with 0.52 ns of slew (0.72 ns of
delay), and each leaf took another 0.5 ns::

     2    0.24    0.52    0.72   10.94 v bank[3]...u_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The two pins lie at opposite corners of the macro, clk0 on the top edge at
the gap side and clk1 on the channel side 29 um above the bottom, about
1,000 um apart around it. cts-8 (four taps a half) gave the same picture,
5.63 ns and 8,641 padding buffers.

cts-9: twelve taps, SRAM gate at the corner
-------------------------------------------

The gate now stands above the macro's top corner on the channel side and
drives one ``clkbuf_16`` for each pin beside it, each driving its own wire to
its pin. The trunk has six taps a half, each fed through repeaters every
750 um at most, and the tree builder takes clusters of 16 gates within
150 um. The target fell to 4.45 ns and the padding to 4,347 buffers. The
``clk`` port, driven by the SDC's ``buf_4`` straight into the 475 um wire to
the root, gave 0.48 ns of slew at the root.

cts-10: the flow's tree
-----------------------

cts-9's settings with a ``clkbuf_16`` beside the ``clk`` pin. On place-13::

    Clock gates: 121, copies added: 856
    Balance pass 0: 1091 units, means from 1.261 to 4.347 ns, target 4.347
    Balance pass 3: 1091 units, means from 4.186 to 4.432 ns, target 4.347
    Clock padding buffers: 4319

The taps switch at 1.50 to 1.88 ns near the middle, 2.23 to 2.70 ns in the
middle quarters and 3.29 and 3.42 ns at the two ends. The register clock pins
span 4.17 to 4.60 ns. Setup at ss after the hook's repair is -0.13 ns and hold
at ff +0.02 ns.

.. list-table::
   :header-rows: 1

   * - run
     - latest unit before padding, ns
     - padding buffers
     - note
   * - cts-4 (route-4b)
     - 4.49 (insertion)
     - 4,203
     - shorter strip, six taps, single feed wires
   * - cts-7
     - 5.58
     - 7,989
     - SRAM gate between its leaves
   * - cts-8
     - 5.63
     - 8,641
     - as cts-7, four taps a half
   * - cts-9
     - 4.45
     - 4,347
     - twelve taps, SRAM gate at the corner
   * - cts-10
     - 4.35
     - 4,319
     - cts-9 with the port buffer

The specification's Clocking section gives the stage budget. The far quarter
of the strip takes 2.6 ns from the root to its tap, and the stages below a
tap another 1.3 ns, so insertion stays about 1 ns over 3.5 ns. Skew and the
clock-pin slews are judged on the routed design with extracted parasitics.
