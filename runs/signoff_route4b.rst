First sign-off of the routed design (run signoff-1)
===================================================

``signoff run signoff/rasterizer.toml -j 8 --record`` judged run route-4b,
the first routed GDS of the full design, in both modes at every corner. It
took 35 minutes, of which the drc deck took the last 17, and its verdict was
SIGNOFF FAIL, because the pending rows were written from its results. Each
failing item now stands in ``signoff/pending`` with its figure and cause,
and the run was repeated with them (run signoff-2).

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed, with the figure
   * - function
     - design, bench (12 runs), gatesim (16 runs on the synthesized and final
       netlists), coverage, mutants
     -
   * - logic
     - size, equiv, structure, crossings
     - rtl: 412 of 11,371 registers not proved equal to the RTL
   * - layout
     - placement, macros, grid, power, ir (1.54% on VDD and 1.56% on VSS
       against 3%)
     - routing: 2,446 router violations and 490 shorts; antenna: 294 nets
   * - decks
     -
     - lvs: 67 shorts; drc: 997 markers in nine rules (m4.1 590, m1.2 211,
       m2.2 94, m4.2 71, m1.7 12, m3.2 10, m1.1 5, ct.2 2, via.1a_b 2)
   * - project
     - lock, goals; ``--record`` wrote 14 figures to ``runs/signoff.csv``
     -
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack: setup -1.03 ns at ss (87 endpoints), hold -0.025 ns at ff
       (3); electrical: 1,537 slew and 7 capacitance pins over at ss;
       clocks: 5 clock pins at 158.7 ps against 150 ps at typical

Nearly every layout and timing miss comes from one place: the channel of
bank 0, where detailed routing stopped at its cap of 8 iterations with shorts
and detours (record "Routing", run route-4b). The worst setup path at ss
starts at the SRAM's falling-edge read and ends in the area adder's sum, and
one ``a21oi_1`` in the adder drives 65 fF of detoured wire::

     2   25.0293    0.2034    0.2755   11.1822 ^ bank[0].u_accumulator_bank/wire30280/X (sky130_fd_sc_hd__buf_2)
     ...
     3   65.3374    2.1241    1.7606   14.2065 ^ bank[0].u_accumulator_bank/u_buffer0/u_area_adder/_206_/Y (sky130_fd_sc_hd__a21oi_1)
     ...
                                       -1.0325   slack (VIOLATED)

The same path shows the trunk: the west far feed drives 478 fF and gives the
far tap 0.72 ns of slew at ss, so that tap takes 0.81 ns::

     6   53.4720    0.0876    0.3770    7.1683 v clock_trunk_root_buffer/X (sky130_fd_sc_hd__clkbuf_16)
     1  477.7026    0.4766    0.5187    7.6871 v clock_trunk_west_2_buffer/X (sky130_fd_sc_hd__clkbuf_16)
     4  100.9451    0.1336    0.8124    8.4994 v clock_tap_west_2_buffer/X (sky130_fd_sc_hd__clkbuf_16)

The three hold misses at ff are scan paths between taps, for example
``u_resolve/backdrop_row[2]`` to the scan input of ``u_backdrop_table/step[1]``
(-0.025 ns), which arrive from the east far tap 0.26 ns ahead of the capture
clock from the next tap.

The project's own checks ran on the same design. The four-state simulation
of ``6_final.v``, the reset-domain script, the scan shift through all eight
chains and the floorplan check pass, with placed cells, utilization and chain
length open. The clock check with the sign-off run's parasitics fails at the
slow corner, where the register skew is 0.674 ns against 0.6 (0.30 ns with
placement parasitics in run cts-4), from ``u_edge_setup/ends[108]`` at
4.02 ns to ``u_buffer_control/init_address[1]`` at 4.70 ns; typical (0.21 ns)
and fast (0.28 ns) pass. It also shows the SRAM clock pins at up to 763 ps of
slew at typical (1.12 ns at ss): each SRAM's leaf buffer stands at the
centre of its two clock pins, which lie on opposite sides of the macro, and
drives 240 fF. Sign-off's clock-slew item reads register clock pins only.
Antenna diodes sit on 86 clock-tree pins.

Not run here: the ECO stage, which would repair setup, hold and slew against
these parasitics, and the hand-off views. Both wait for a routing of the
frozen RTL without the iteration cap.

Run signoff-2 repeated the whole run with the pending rows in place, in 35
minutes, and ended::

    SIGNOFF OPEN rasterizer (not signed off): 22 passed; open: rtl, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Its record check passed against ``runs/signoff.csv`` (16 of 16 figures).
