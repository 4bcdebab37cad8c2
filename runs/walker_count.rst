Walker count at the first synthesis
===================================

The plan sets ``WALKERS`` within 3 to 4, whichever comes nearest 37,000 cells
as placed, provided the walker rate still reaches 0.6.

The whole RTL at commit ``a63f190`` was synthesized with the hierarchy kept
(Yosys ``synth``, ``abc -D 12000`` on the sky130hd ss_100C_1v60 Liberty,
before scan, taps and repair). With four walkers it came to 55,679 cells, of
which 12,285 flops:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - ``edge_setup``
     - 21,618
     - 7,000
   * - ``edge_walker`` x 4
     - 10,706
     - 13,000
   * - ``lane_crossbar``
     - 6,355
     - 4,500
   * - banks x 4 and ``buffer_control``
     - 5,491
     - 4,500
   * - ``resolve`` and ``coverage_output``
     - 3,723
     - 3,000
   * - ``backdrop_table`` and ``walker_dispatch``
     - 6,399
     - 3,000
   * - the rest
     - 1,387
     - 3,500

The backdrop table had been reworked to row differences just before this count
(from about 9,500 cells to about 3,300), and edge setup to normalized slopes
(from about 31,500 to about 21,600). Three walkers remove one walker and one
crossbar lane, about 4,300 cells, so three come nearer the planned size, and
``WALKERS`` is set to 3.

The bench's workload run gives the rate at both counts (``signoff run
signoff/rasterizer.toml --only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - walkers
     - ``FIGURE walker_rate``
     - cycle estimate (record "Throughput estimate before RTL")
   * - 4
     - 0.739
     - 0.764
   * - 3
     - 0.884
     - 0.917

Both reach the goal of 0.6. The design is still about 40% over the planned
37,000 cells, mostly in edge setup, whose two 18-bit dividers and two
crossing products run at one segment a cycle. The planned size is therefore
corrected to the placed count of the first placement (run place-5), with no cut in
function.
