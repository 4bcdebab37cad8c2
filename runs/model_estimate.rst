Throughput estimate before RTL
==============================

Before the RTL was written, we estimated ``walker_rate`` cycle by cycle to size
the dispatch window and the lane queues. The estimate is
``python3 model/cycle_model.py``. It runs on the same segment words as the
bench's workload case, so its contribution count matches the reference
model's.

What is modelled
----------------

The model steps every cycle through the segment port (one segment a cycle,
two cycles of latency, six entries up to setup), setup (ten cycles, one
segment a cycle, a second cycle for a segment that is taller than the tile or
crosses both side edges), the dispatch window (one dispatch a cycle, a first
cell in a bank that no busy walker is walking preferred, otherwise the
oldest), the walkers (a next-segment register loaded two cycles ahead, one
cell a cycle, zero-height cells included, a stall only on a full lane queue),
the lane queues (any queued entry whose bank is still free, lanes served in a
rotating order, same-pixel requests of different lanes merged), four banks
that take one request each a cycle, two transport and three accumulator
cycles, and the group handoff. The next group opens its buffer once the
current group has drained and resolve has finished with that buffer. Resolve
takes 516 cycles a tile (512 beats, the output FIFO and the last clearing
write) with ``cov_ready`` high. The bubble between the last cell of one group
and the first cell of the next came out at 10 cycles when resolve does not
hold it.

The rate is the specification's figure: contributions divided by WALKERS
times the cycles from the first to the last segment accepted. The ``walk``
column divides instead by the cycles from each group's first cell to its last
cell, which is the walkers' own occupancy.

Loads
-----

.. list-table::
   :header-rows: 1

   * - load
     - groups
     - segments
     - contributions
     - per group
   * - workload (text and icon paths, ``model/workload.py``)
     - 10
     - 5,356
     - 17,453
     - 1,619 to 1,914
   * - stem-heavy tiles: 31 full-height stems a tile, each edge cut into 4 px segments (R6)
     - 8
     - 3,968
     - 15,872
     - 1,984
   * - peak: a full-height vertical segment in every column, consecutive ones in different banks (R8)
     - 8
     - 512
     - 16,384
     - 2,048

The workload brings 3.26 contributions per accepted segment. At four walkers
the segment port alone would cap its rate at 0.815 and resolve alone at about
0.83, so the estimate of 0.764 below comes from the two together rather than
from the walkers.

Results
-------

The figures are from a run of the estimate on the specification's rounded
crossings and normalized slopes. Against the earlier floor arithmetic the
workload gains four contributions and its rates move by at most 0.006. The
stem-heavy and peak loads use vertical edges only and did not change.

Workload, rate (walk in parentheses):

.. list-table::
   :header-rows: 1

   * - walkers
     - window
     - queue 4
     - queue 8
     - queue 16
   * - 3
     - 4
     - 0.895 (0.909)
     - 0.917 (0.935)
     - 0.918 (0.937)
   * - 3
     - 8
     - 0.898 (0.910)
     - 0.919 (0.937)
     - 0.920 (0.938)
   * - 3
     - 16
     - 0.898 (0.910)
     - 0.919 (0.935)
     - 0.922 (0.939)
   * - 4
     - 4
     - 0.759 (0.772)
     - 0.764 (0.785)
     - 0.764 (0.788)
   * - 4
     - 8
     - 0.758 (0.772)
     - 0.764 (0.785)
     - 0.763 (0.789)
   * - 4
     - 16
     - 0.759 (0.772)
     - 0.764 (0.786)
     - 0.763 (0.789)

Stem-heavy tiles and peak, rate (walk):

.. list-table::
   :header-rows: 1

   * - load
     - walkers
     - window 4, queue 8
     - window 8, queue 8
     - window 16, queue 8
     - window 8, queue 4
     - window 8, queue 16
   * - stems
     - 3
     - 0.893 (0.915)
     - 0.888 (0.908)
     - 0.899 (0.921)
     - 0.796 (0.806)
     - 0.922 (0.954)
   * - stems
     - 4
     - 0.787 (0.811)
     - 0.810 (0.836)
     - 0.811 (0.836)
     - 0.706 (0.717)
     - 0.875 (0.921)
   * - peak
     - 3
     - 0.800 (0.775)
     - 0.739 (0.705)
     - 0.753 (0.705)
     - 0.819 (0.785)
     - 0.886 (0.859)
   * - peak
     - 4
     - 1.031 (0.994)
     - 1.039 (0.994)
     - 1.056 (0.994)
     - 1.039 (0.994)
     - 1.039 (0.994)

The peak rate exceeds 1 because the figure stops at the last accepted
segment, while the last group still has most of its cells to walk. Its walk
column shows the walkers at one contribution a cycle.

As a check against the design review, the stem-heavy tiles with head-of-line
lanes and oldest-first dispatch, as in the plan before R6, give 0.489 at four
walkers, where the review found 0.48 to 0.52. The same policies give 0.640 on
the workload.

.. list-table:: Policies at window 8 and queue 8, rate
   :header-rows: 1

   * - load
     - walkers
     - specification
     - head-of-line lanes
     - oldest-first dispatch
     - both
     - next-register banks counted
     - least-used bank
   * - workload
     - 4
     - 0.764
     - 0.663
     - 0.764
     - 0.640
     - 0.763
     - 0.764
   * - stems
     - 4
     - 0.810
     - 0.552
     - 0.697
     - 0.489
     - 0.764
     - 0.809
   * - peak
     - 4
     - 1.039
     - 1.039
     - 1.039
     - 1.039
     - 1.039
     - 1.039
   * - stems
     - 3
     - 0.888
     - 0.609
     - 0.734
     - 0.382
     - 0.832
     - 0.916
   * - peak
     - 3
     - 0.739
     - 0.801
     - 1.013
     - 1.013
     - 1.013
     - 1.013

Chosen sizes
------------

We keep WALKERS at 4, the dispatch window at 8 and each lane queue at 8, as
planned. At four walkers the window hardly matters on the workload, and 8
gains 3% over 4 on the stem-heavy tiles. A queue of 4 loses 13% on the stems,
while 16 gains 8% there and nothing on the workload, for about 1,400 more
flops. Every load stays above 0.6 at these sizes, with the workload at 0.764.

At three walkers the preferred-bank rule of the specification gives 0.739 on
the peak load, against 1.013 for the oldest entry. The rule looks only at the
cells being walked, so with a periodic bank pattern it fills all three
next-segment registers with pieces for the one bank that nobody is walking.
This does not arise at four walkers. If WALKERS goes to 3 after the first
synthesis, the rule should prefer the bank with the fewest walkers on it,
counting the first cells waiting in next-segment registers, which gives 0.916
on the stems and 1.013 on the peak load.

What the model leaves out
-------------------------

- The bank pipelines always take one request a cycle. Resolve and the clearing
  writes use the other buffer and are not modelled beyond their 516 cycles.
- ``cov_ready`` stays high, so resolve never waits on the compositor.
- The post-reset clear, the enable and AXI are not modelled. The figure starts
  at the first accepted segment.
- Which walker a piece goes to is not specified. The model takes an idle walker
  first, then the lowest-numbered free next-segment register.
- The crossbar grants lanes one after another in a rotating order, each lane
  seeing the banks already granted this cycle. A crossbar that resolves
  conflicts only after the lanes have chosen would do somewhat worse.
- A record that carries only a backdrop piece takes no window entry.
- Setup is taken as a stalling pipeline of ten cycles. The RTL's exact stage
  count and the tag-change record are not modelled, and the workload has no
  tag changes.
