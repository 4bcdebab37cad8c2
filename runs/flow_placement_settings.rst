Placement settings and the accumulator loop
===========================================

The second ``make place`` took the fixes from the first placement: the flow
SDC gives the test controls three core cycles, enable flops are kept out of
synthesis (so no ``sedfxtp`` after scan), ``buffer_ports`` uses ``buf_2``, the
placer keeps only its late timing-driven buffers, and ``flow/placement_repair.tcl``
runs setup repair once before legalization. The scan data inputs now take their
own flop's output until the chains are stitched, since a placeholder on the D
net made each SCD pin 0.1 ns worse than its D pin. Synthesis read the RTL of
commit 53ea061 (118,104 cells, 0.734 mm2 before scan).

.. list-table:: Detailed placement, functional SDC
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - setup WNS, ss
     - -1.99 ns
     - -1.63 ns
   * - setup TNS, ss
     - -219.0 ns
     - -14.1 ns
   * - hold WNS, ff (ideal clocks)
     - +0.057 ns
     - +0.049 ns
   * - setup WNS, ss, flow SDC
     - -4.63 ns
     - -1.63 ns
   * - utilization
     - 52.8%
     - 52.8%
   * - placement run time
     - 23 min
     - 28 min

Setup repair at placement ended with::

    [INFO RSZ-0051] Resized 539 instances: 539 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

Every path still failing ends in an accumulator buffer's sum register
(``bank[2].u_accumulator_bank/u_buffer1/sum[25]``, -1.63 ns). The read data of
the SRAM arrives at 7.09 ns, after the falling edge, and the 3:1 mux and the
adder take 3.9 ns, which fits. The last net, from the adder to the sum register,
crosses 0.13 pF of wire through two buffers (0.7 ns). The sum register also
drives the SRAM's write data, whose pins are on the far side of the macro, and
the placer had settled the register between the two. Of 7,586 cells of the
accumulator buffers, 5,931 lay outside their bank channel.

The plan fences the buffers into the channels. While the floorplan scripts
were developed, a region per buffer made the global placer set a negative
target density in each region::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    Automatically adjusting to uniform density -0.0200.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

so ``flow/channels.tcl`` now moves each buffer's cells into its half of the
channel after global placement, removes the placer's buffers on the nets that
moved, and leaves the rest to ``repair_design`` and legalization. The coverage
output slice had also drifted 748 um from the east edge toward resolve, and is
moved into a 250 um corner the same way. On this run's global placement, the
move and ``repair_design`` alone took the sum path from -4.35 ns to +0.12 ns.
