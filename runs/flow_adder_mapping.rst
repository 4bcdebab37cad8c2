Adder mapping by unit (runs place-13 and place-14)
===================================================

Synthesis kept every adder as a parallel-prefix tree with the delay mapping
(ABC's delay script, an empty adder map and kept prefix levels), which the
specification's Sizes section puts at about 1.7 times the cells of an area
mapping. Run place-13 placed that netlist at 118,217 cells. The placed timing
report at ss, read by unit, showed which units have slack to spare: edge
setup's start products and crossing trees, the crossbar's cover adders,
resolve's adders, the backdrop table's adder, the AXI registers and the
status counters had 1.5 to 5 ns, while the dividers, the crossing products,
the dispatcher and the walkers had little.

``flow/synth_area.tcl`` follows the flow's hierarchical synthesis and maps
the listed units for area: their kept prefix levels lose the attribute, their
adders get Yosys's Brent-Kung map instead of Kogge-Stone, their carry-save
trees become full and half adder cells (the crossing trees excepted, where
a full adder's 1.2 ns at ss cost 3.5 ns of their slack), and ABC maps them with
its area script (``flow/abc_area_units.script``). An entry that names no
instance stops synthesis, and it was seen to do so on a misspelt name.

Candidates were judged at synthesis (cells, area, worst slack at ss without
wires) and then placed on the same floorplan as place-13, 2 threads each, in a
work area of their own:

.. list-table::
   :header-rows: 1

   * - candidate
     - cells at synthesis
     - cells placed
     - WNS placed at ss, ns
   * - every adder as a prefix tree (place-13)
     - 109,608
     - 118,217
     - 0.00
   * - units with over 2 ns of slack
     - 102,874
     - not placed on this floorplan
     -
   * - chosen set (place-14)
     - 89,311
     - 98,675
     - -0.02
   * - chosen set and the crossbar's area merges
     - 87,971
     - 98,310
     - +0.03
   * - every unit for area
     - 57,018
     - not placed (-5.0 ns at synthesis)
     -

The crossbar's area merges gave 340 more cells at the risk of its 0 ns
margin and were left out, and mapping the dispatcher or the whole of resolve
took the dispatch path from 1.27 to 0.18 ns at synthesis. Placement moves by
about 0.3 ns and 4,000 cells between netlists from repair alone, so the
figures within 0.05 ns are one result. The chosen set's least margin is in
resolve's coverage adders, at about 0 ns as placed.

place-14 is the flow's own run of the chosen set. The floorplan sizes the
core from the smaller netlist (613,675 um2), so the die is 5,843.38 x 1,240 um
(aspect 4.71) with 741 um free of macros at the east end::

    OPEN  98675 standard cells as placed (about 37000, at most 40700) (placed_cells is pending)
    FLOORPLAN CHECK: all targets met, 1 open

The placed design has 98,675 cells of 768,983 um2 and 74,939 um2 of taps, 44.1%
of the core with the SRAMs, at -0.02 ns WNS and -0.02 ns TNS at ss with ideal
clocks. A check of twelve area-mapped modules against the elaborated RTL by a
SAT miter passed, and a one-gate change failed it. That is a spot check only;
the sign-off's equivalence check on the whole netlist is the proof.
