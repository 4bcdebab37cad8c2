Scan chains after global placement (run place-8)
================================================

Run place-8 is place-7 with ``flow/scan_chains.tcl`` sourced after the scan
enable tree in the global placement hook. Synthesis ran again because
``flow/config.mk`` changed, and gave the same netlist. The placed design holds
11,215 scan flops, of which 11,155 are clocked from ``clk`` and 60 from
``aclk``, traced back through buffers and clock gates.

Chains
------

The shift constraints put chains 0 to 6 on ``clk`` and chain 7 on ``aclk``,
and the ports fix the count at eight. Chain 7 therefore holds the 60 ``aclk``
flops and the seven ``clk`` chains share the rest, so that the plan's limit of
about 1,000 flops a chain is missed::

    Scan chain 0 on clk: 1593 flops
    Scan chain 1 on clk: 1594 flops
    ...
    Scan chain 6 on clk: 1593 flops
    Scan chain 7 on aclk: 60 flops
    Scan chains: 11215 flops on 8 chains

A full shift takes 1,594 test clock cycles (63.8 us at 40 ns). Each clock's
flops are cut into bands of equal count from north to south. A chain runs east
along the north half of its band in 20 um columns and comes back west along
the south half, so both of its ends lie near the scan pins in the south-west
corner. At global placement the chains measure 26 to 31 mm each (1.6 mm for
chain 7), with 16 to 20 um between neighbouring flops on average. The longest
step, 1.8 mm, runs from the ``scan_in[0]`` buffer to the first flop of the
northern band. Each reset synchronizer's first stage is followed directly by
its second stage, so no chain ends on a first stage. The chain lengths are
written to ``scan_chains.txt`` beside the results.

The tie cells that drove ``scan_out`` are removed and each scan port gets a
``buf_2``. In a trial on place-5's legalized database, with the output buffer
at the pin, the last flop of chain 3 drove 0.33 pF of wire and its divider
path came to -2.04 ns at ss before any repair. With the buffer beside the last
flop the worst path was -0.25 ns, which the flow's repair after global
placement then recovers.

Result
------

.. list-table:: Detailed placement, functional SDC, ideal clocks
   :header-rows: 1

   * - figure
     - place-7 (no chains)
     - place-8 (chains)
   * - setup WNS, ss
     - +0.036 ns
     - +0.026 ns
   * - setup TNS, ss
     - 0.0 ns
     - 0.0 ns
   * - hold WNS, ff
     - +0.050 ns
     - +0.050 ns
   * - worst slack in the flow's report (flow SDC)
     - 0.04 ns
     - 0.03 ns
   * - buffers from repair_design
     - 1,164
     - 1,183
   * - standard cell area
     - 878,225 um2
     - 878,810 um2
   * - largest legalization move
     - 244.9 um
     - 254.2 um
   * - final HPWL
     - 3.787 m
     - 3.896 m

The worst path is still the sum register of ``bank[0]``'s buffer 1. In shift
(the shift SDC at placement) the scan paths have at least 21.5 ns of setup
slack at ss and 0.19 ns of hold slack at ff with ideal clocks.

``make scan-sim`` wrote the netlist from the placed database and shifted a
leading one, 16 zeros and 256 random bits through every chain in Icarus, with
both clocks at 40 ns::

    chain 0: length 1593, first one out after 1593 cycles, 0 of 274 bits wrong
    ...
    chain 7: length 60, first one out after 60 cycles, 0 of 1807 bits wrong
    SCAN PASS: 8 chains shift every bit through exactly their length, 1867 cycles

A copy of the netlist in which the scan input of one flop of chain 5
(``u_lane_crossbar/g_lane[2].slot_entry[0][131]``) was tied low failed, and
the other seven chains still passed::

    SCAN FAIL: chain 5, cycle 1612: scan_out is 0, expected 1 (bit 18)
    chain 5: length 1594, first one out after -1 cycles, 134 of 273 bits wrong
    FATAL: tests/scan/scan_shift_tb.sv:154: SCAN FAIL: 1 of 8 chains do not shift as stitched

Not checked here: hold in shift with the built clock tree, the crossings and
equivalence checks of sign-off, and the shift simulation after routing.
