Sign-off of route-8e before the ECO stage (run signoff-3)
=========================================================

``signoff run signoff/rasterizer.toml -D variant=base -j 7 --out
build/signoff-base`` judged route-8e's final database, the frozen RTL's
first routed layout, on the 45% outline, as the flow left it and before
``make eco-base``. The run took 32 minutes on 7 jobs (the DRC deck alone 25), beside the
ECO stage's own extraction. Every item that failed stands in
``signoff/pending`` with its figure and cause. The verdict was SIGNOFF FAIL:
the clocks check failed only on a stale pending row, since removed, and the
record check on route-4b's figures, now listed in ``signoff/pending``.

.. list-table:: Results
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, equiv, crossings, coverage,
       grid, placement, gatesim, macros, mutants, power, parasitics, corners,
       constrained, exceptions, sdc, ir
     - pass
   * - clocks
     - every clock item passes; the check failed only because the pending
       row for the clock pin slew of route-4b no longer matched anything,
       and the row was removed
   * - slack
     - setup -0.704 ns at ss (58 of 23,926 endpoints), hold -0.034 ns at ff
       (6 endpoints), both modes
   * - electrical
     - 1,604 slew pins over at ss, 130 at typical, 14 at ff; 10 capacitance
       pins over at ss
   * - antenna
     - 71 nets over the ratio, worst 414.6 against 400
   * - routing
     - 35 rule violations and 16 shorts, all at one corner of bank 1
   * - lvs
     - 3 shorts at the same corner
   * - rtl
     - 493 of 11,351 registers not proved
   * - drc
     - 5 markers, m1.2 and m2.2, at the same corner of bank 1
   * - record
     - fails: ``runs/signoff.csv`` still holds route-4b's figures (die, core
       and cell area, wire length, power, setup); to be renewed with
       ``--record`` on the final database after the ECO stage

The tool's lines for the worst items::

    fail setup/func/ss_100C_1v60: -0.70417 ns (at least 0),
      u_resolve/column_cover[66]$_DFF_P_/Q to u_resolve/column_cover[77]$_DFF_P_/D;
      58 of 23926 endpoints miss, by 11.69 ns in all
    fail hold/func/ff_n40C_1v95: -0.033985 ns (at least 0),
      u_backdrop_table/buffer[1].row[19].value[1]$_DFF_P_/Q to
      u_backdrop_table/buffer[1].row[15].value_valid$_SDFFE_PP0P_/SCD
    fail slew/func/ss_100C_1v60: 1604 pins over; worst u_buffer_control/_169_/A 3.32 ns
    fail nets: 71 nets break an antenna rule: request[5] on met3 at
      u_resolve/column_offset[0][8]$_DFF_P_/SCD (ratio 414.59, at most 400.00)
    fail shorts: 16 shorts: bank[1].u_accumulator_bank/u_buffer1/u_sram/net29130 to
      bank[1].u_accumulator_bank/u_buffer1/u_sram/net29146 on met1 at 2404.650 725.390 um

The flow's last timing repair ran at global routing and reached -0.065 ns
(route-8c). The five antenna rounds after detailed routing then added 4,503
diodes and routed the design again five times, so setup, slew and
capacitance were never repaired against the final wires. The ECO stage reads
exactly these parasitics: its first line matched the sign-off figures::

    ECO before: setup -0.704 ns, hold -0.034 ns, 1604 slew and 10 capacitance pins over

The router's violations all lie within 10 um of bank 1 buffer 1's
north-west corner, where the read-side control pins on the macro's top edge,
the channel's read-data wires and edge setup's crossing trees meet. They
appeared in the antenna rounds: the first detailed routing had none.

The rtl check now judges the frozen RTL's own layout, and 493 registers stay
unproved, 48 of the RTL's and 4 of the netlist's without a partner (for
example ``u_lane_crossbar.near_valid``, which synthesis split into four
flops). equiv, gatesim and the bench pass on the same netlist. Synthesis
does not yet keep flop names (``splitnets; rename -wire t:*DFF*`` before
``dfflibmap``), which is the next step for this check.

The own checks on the same database: ``make xcheck``, ``make
reset-domains``, ``make scan-sim`` (eight chains, 1,867 cycles) and ``make
floorplan-check`` (utilization 45.6%, aspect 4.71, die 7,245,791 um2) pass.
``make clock-check`` first stopped before it measured anything, since one of
the trunk's tap buffers, ``clock_tap_east_4_buffer``, drives no load and its
net has no parasitics::

    CLOCKS FAIL: 1 clock nets lack parasitics, wholly or in part, in
    ss_100C_1v60.spef, first clock_tap_east_4

The check now reports such a net as a miss of its own and goes on measuring.
At ss in the functional mode, on signoff-3's parasitics::

    clk    regs   11171    3.896    4.186    4.589    0.693
    aclk   regs      60    3.800    3.894    4.012    0.213
    OPEN  clk skew 0.693 ns (limit 0.60) (clock_skew is pending)
    OPEN  clk insertion delay 4.589 ns (limit 3.50 at the slow corner)
    MISS  clk clock-path slew limit 0.450 ns: 108 pins over, first clock_trunk_east_4_1_buffer/A

(columns: pins, earliest, mean and latest arrival, spread, in ns). Register
skew on clk is 0.275 ns at ff and 0.414 ns at typical, and the clock-path
slew limit is met there; the idle tap fails at every corner and mode. The trees
also reach 341 pins other than clock pins on clk and one on aclk, the first of
each an antenna diode. The trunk should not
build a tap that no cluster uses, and its feeds must meet the clock-path slew
limit at ss. Both are open and fail the check.

The ECO stage on route-8e
-------------------------

``flow/eco.tcl`` read signoff's parasitics and began where the sign-off
ended (line above). Its setup repair stopped twice on the same net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_lane_crossbar/g_lane\[1\].granted_slot\[0\]$_DFF_P_/Q' ...

The first time (run eco-1) the routed database held no global routes; with
every net routed globally first (run eco-2) repair reached -0.269 ns in 30
iterations and stopped at the same place. The script then caught that stop and
repaired what was left without buffering (run eco-3), which stopped on the
same net. A fallback to sizing, pin swaps and buffer removal only (run eco-4)
stopped on the same net as well, so the fault lies in the global route that
repair reads for a net it has changed, not in the kind of move. That net's
global routing on the routed database is the next thing to read; the ECO
stage has not yet completed on route-8e.
