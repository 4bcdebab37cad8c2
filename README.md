# Fiorano-RAST coverage rasterizer

The block renders path segments into exact per-pixel coverage for an HMI
display controller. Segments arrive on a 128-bit valid/ready stream in groups,
one group per 64x32 tile. Edge setup clips each segment and computes its
slopes, three edge walkers emit one signed area and cover pair per pixel cell
crossed, a crossbar adds the pairs into four column-interleaved banks of
512x32 SRAM by a one-cycle read-modify-write, and resolve prefix-sums each row
and streams four 8-bit alpha values per cycle. Two SRAMs per bank let one tile
accumulate while the previous one resolves. The block is one flat level,
`rasterizer`, in sky130hd at 83.3 MHz, with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros in a 4:1 to 5:1 strip.

![routed layout of release 1.1's final base, run eco-44 (route-16 after the ECO), north up: logic band above the row of eight SRAMs, each bank's buffers in its channel between its two macros, rows of buffers in the gaps between banks](runs/layout.png)

![placed cells of release 1.2's base by unit, run place-s12c: resolve in its region at the east end, each bank's buffers in its channel, edge setup, dispatch, the walkers and the crossbar in the north band](runs/placement_units.png)

**Status: not signed off, neither revision. Release 1.1 (main at the commit
that records run release-3) is the last declared release. Release 1.2 is in
progress on main: its base is placed, routed and through the ECO's first
round, and no sign-off of it has run yet.** The RTL is frozen (commit f87c85e,
record `runs/rtl_freeze.rst`).

Release 1.2 gives resolve a region of its own at the east end, between the
banks' word registers and the coverage output slice, where the global placer
places it a second time on its own (the specification, section Floorplan,
with the word transport budgeted at ss; record `runs/flow_resolve_region.rst`).
In release 1.1 the placer had spread resolve along the strip with its banks,
and its coverage compare missed setup by 0.505 ns at sign-off. After global
placement the flow also moves the crossbar's first transport register beside
its merge, the coverage port buffers beside their pins, and ends a scan chain
that stops far from its port on a `buf_8`. The tree step gives each spine
node a head of its own and each half a root, drives the enables of each group
of a gate's copies through a buffer of their own, and cuts a branch that
reaches too far below the spine. A review of resolve's place (the design
review, H1 to H15) found the port buffers, the region's edge at the east
macro's write pins, the copies' shared enables and the long branches, each
now fixed.

The flow was built again from an empty build folder (the build machine was
replaced) at commit 829041d (record `runs/eco_release12.rst`). Global routing
of route-s14a ended with no overflow and -0.021 ns after the router's
antenna repair, and detailed routing with zero violations and 1 antenna net.
With sign-off's extraction, the first build of that base had no clock tree
pin over the 0.45 ns clock-path limit at ss (worst 396 ps), which release
1.1 missed at its west spine nodes. After the ECO's first round (eco-47),
sign-off's extraction puts the worst setup path at -0.221 ns at ss, a loop
from a walker through dispatch back to the walker, 0.49 ns of which is clock
skew between the launching and capturing gate copies. Insertion delay is
3.455 ns and skew 0.533 ns at ss there. The second round and the sign-off of
release 1.2's base had not finished when the last session ended, so none of
its sign-off figures exist yet.

Release 1.1 puts standard-cell rows in the gaps between banks, drives every
SRAM input from a cell beside its pin, rebuilds the `clk` tree to a budget of
3.2 ns at ss and balances it in the ECO (records `runs/flow_release11.rst`
and `runs/eco_release11.rst`). Sign-off of its final base, eco-44 (signoff-9,
repeated with the same figures by release-2 and release-3), ended `SIGNOFF
OPEN rasterizer: 26 passed; open: antenna, slack, electrical`: setup
-0.505 ns at ss (resolve's coverage compare), 3 antenna nets and 33 slew
pins at ss. DRC, LVS, hold, recovery and IR pass, and the own checks pass
with clock-path slew open (3 pins at 452 to 454 ps). Revision B on eco-44
(revb-10) adds no miss of its own (`SIGNOFF OPEN rasterizer-revb: 27
passed`, run signoff-revb-9). `signoff/pending` still carries release 1.1's
open items with their figures, causes and three attempts each, since no
sign-off of release 1.2's base has run; each row also gives release 1.2's
latest figure where one exists. Release 1.0's one `make signoff`
from a clean checkout (run release-1, record `runs/release_run.rst`) took 4 h
37 min.

## Releases

| release | commit | status |
|---|---|---|
| 1.0 | a281790 | not signed off: both revisions open on slew (44 pins at ss), antennas (68 nets), clock insertion delay (4.606 ns), skew (0.749 ns) and clock-path slew (63 pins); run release-1 |
| 1.1 | main at the commit that records run release-3 (flow of 456c001, Revision B script of 1673a00) | not signed off: both revisions built and judged by clean-checkout `make signoff` runs (release-2 and release-3, then signoff-revb-8 with `--record`); both open on setup (-0.505 ns, resolve), antennas (3 nets), slew (33 pins, 32 in Revision B) and clock-path slew (3 pins at 452 to 454 ps); insertion delay, skew, DRC, LVS, recovery, hold and Revision B's budgets met |
| 1.2 | in progress on main | not built by a clean-checkout run; base rebuilt from an empty build folder at 829041d (place-s14a, route-s14a: no overflow, zero violations, 1 antenna net), ECO round 1 done (eco1 at -0.221 ns setup at ss with sign-off's extraction, insertion delay 3.455 ns, skew 0.533 ns, no clock-path slew miss), round 2 and sign-off not run to the end, Revision B not made again |

## Targets

Figures name the run that made them. Rows marked 1.1 come from release 1.1
(signoff-9 on eco-44, flow of commit 456c001, repeated with the same figures
by runs release-2 and release-3; Revision B from release-3), the others from
release 1.0 (commit a281790). Runs are recorded in `runs/`, and `runs/runs.csv` has a
row for each.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at ss, 1.60 V, 100 C | 12.0 ns | 1.1: WNS -0.505 ns, 3 endpoints, resolve's coverage adder (open); recovery +0.257 ns (met). 1.0: +0.047 ns | signoff-9 on eco-44; signoff-7 on eco-27 |
| hold at ff | 0.05 ns uncertainty | 1.1: WNS +0.054 ns (met). 1.0: +0.033 ns | signoff-9; signoff-7 |
| walker rate, dense UI workload | at least 0.6 | 0.884 | bench `+test=workload`, f87c85e |
| segment in to first SRAM write | at most 24 cycles | 23 cycles | bench `+test=rate`, e9361a3 |
| line and branch coverage | 90% | 99.8% and 99.6% | `make bench`, f87c85e |
| standard cells | about 37,000 | 1.1: 103,294 on the final layout (eco-44). 1.0: 98,254 placed, 111,910 final. Not met, about 2.8 times, because edge setup's two dividers and two crossing products run at one segment a cycle, and they, the dispatcher and the walkers keep prefix trees for ss; the plan corrected to the placed design, 98,400 cells (the specification, section Sizes), holds within the floorplan check's 93,480 to 116,112 | eco-44, `make floorplan-check` |
| utilization | 45% on the final layout | 1.1: 45.5% | eco-44, `make floorplan-check` |
| aspect ratio | 4:1 to 5:1 | 4.71 (5,842.92 x 1,240 um) | route-16 (the same outline as route-10) |
| die area (locked goal) | at most 7,500,000 um2 | 7,245,221 um2 | route-16, signoff-9 |
| clock insertion delay at ss | at most 3.5 ns | 1.1: 3.162 ns on `clk`, 2.750 ns on `aclk`, extracted (met). 1.0: 4.61 ns | eco-44 with signoff-9's parasitics, `make clock-check` |
| clock skew over register and SRAM clock pins | at most 0.6 ns | 1.1: 0.518 ns at ss, 0.280 ns at typical, 0.183 ns at ff, extracted (met). 1.0: 0.749 ns at ss | eco-44, `make clock-check` |
| clock pin slew | at most 150 ps at typical; clock paths at most 0.45 ns | 1.1: no register or SRAM clock pin over 150 ps at typical (met); 3 tree pins over 0.45 ns at ss, the west spine's nodes at 452 to 454 ps (open). 1.0: 63 tree pins over | eco-44, `make clock-check` |
| scan chains | eight, each in one domain, at most 1,600 flops | eight, 1,593 or 1,594 on `clk`, 60 on `aclk`; every chain shifts (`make scan-sim`) | eco-44 |
| rtl comparison | every register proved | passes, but not a full proof: 16 of 34,473 compare points (carry, sum and sign registers of edge setup's `u_ax`, `u_ay`, `u_x_crossings` and `u_y_crossings`) rest on 64 random runs of 20,000 cycles without a difference; 11,399 of 11,415 registers' next states proved | signoff-9 (1.1); signoff-7 and release-1 (1.0) |
| routing | no overflow, no violation | 1.1: no overflow; zero violations (route-16, eco-44). 1.0: the same | signoff-9; signoff-7 |
| DRC and LVS, kit decks | no marker, no short | 1.1: no marker; LVS passes. 1.0: the same | signoff-9; signoff-7 |
| antennas | no violation | 1.1: 3 nets, one an SRAM input buffer's input, the same 3 in Revision B (open). 1.0: 68 nets, 57 of them SRAM inputs | signoff-9, release-3; signoff-7 |
| slew and capacitance | 1 ns; Liberty capacitance | 1.1: 33 slew pins at ss, 32 of them in Revision B, none on an SRAM input, none at typical (open); capacitance passes. 1.0: 44 pins at ss | signoff-9, release-3; signoff-7 |
| static IR drop | 3% per rail | 1.1: 1.64% (29.6 mV), estimate (SRAM power from Liberty); power 159.6 mW on the workload, estimate. 1.0: 1.75%, 168.5 mW | signoff-9; signoff-7 |
| Revision B budgets | segment 6.0 ns, coverage 6.6 ns, at most 800 cells added or moved | 1.1: 34 pins moved; 22 cells added (diodes, hold and slew buffers), 33 moved and 1 resized (sign-off's goal figure 39, against 800); every port path meets its budget (`cov_ready` +0.422 ns on the flow's extraction; -0.223 ns on revb-7 before the ECO sized port path buffers from its routed extraction); the frozen comparison passes (no clock cell or net changed); Revision B adds no miss of its own, and the base's remain (open). 1.0: every port path met its budget (worst coverage output 1.949 ns of slack) | revb-10 with release-3's sign-off, on eco-44; revb-4 and signoff-revb-3 on eco-27 |

Figures that involve the SRAMs rest on their typical-only Liberty, so they
are estimates. Clock figures of the cts runs come from placement parasitics.
The own checks on eco-44 (`make xcheck`, `make reset-domains`, `make
scan-sim`, `make clock-check` and `make floorplan-check`, with sign-off's
parasitics of signoff-9, in the `make signoff` run that made signoff-9) pass,
with clock-path slew at ss open in the clock check. In release 1.0 they passed
on eco-27 with the cell count, insertion delay, skew and clock-path slew at
ss listed as open.

## Documents

- `doc/specification.rst`: the design, its bit-exact arithmetic, pipeline,
  floorplan and clocking.
- `doc/interface.rst`: ports, segment word, beat order, register map, resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: pins, budgets, clocks, resets, scan, power and the
  views, for chip integration.
- `runs/`: run records and the runs table.

## Tools

The project needs the tools installed on the `chip` machine: Verilator, Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), SymbiYosys
with Z3, KLayout, ImageMagick (`make layout-picture`), Python 3 with pytest, and the sky130A kit in `$PDK_ROOT`. The
sign-off is the machine's `signoff` command; only its `SIGNOFF PASS` counts as
signed off.

## Use

The test command, which CI runs (`.ci/run`):

    make test

It runs the reference model's tests, `signoff run signoff/rasterizer.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint, macro and supply checks, `signoff run --early` on the placed
database, and the floorplan and scan check.

Other targets: `make lint`, `make formal` (the accumulator buffer's
forwarding proof), `make cases` (regenerates `tests/cases/`),
`python3 tests/accuracy.py crossings|near|far` (the accuracy figures of the
interface specification, on the reference model), `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco-base` (the base's last stage, in two rounds: the routed design is
extracted by `signoff run --only parasitics` and repaired against those
parasitics, one class at a time, into the `eco1` variant; `eco1` is extracted
in turn, its tie cells are put beside their far loads, diodes beside the gates
over the antenna ratio and buffers before the loads over the slew limit, and
it is repaired again into the `eco` variant, which is the base's final
database; the second round then checks its own routing for antennas and, on
its own extraction, for slew, in up to three passes), `make eco` (Revision B, below), `make sram-antennas` (a diagnostic
for the antenna row: each SRAM input over the ratio with the ratio that its
net's diffusion would allow),
`make clock-taps` (a diagnostic for the clock rows: register clock arrival
by tap, and each trunk buffer's arrival and slew with its output net's routed
length by layer, at ss with `CHECK_ODB` and `CLOCK_SPEF_DIR`), `make
eco-clock-trial` (clock ECO trials on the final base into a variant of their
own, outside sign-off: the tree's upper nets routed again in a layer range,
and tap nets split; record `runs/eco_clock_routes.rst`),
`make views` (GDS, abstract LEF, netlist, pin order, a Liberty model and SPEF
for each corner and the mode SDCs of each revision, in `build/views`),
`make views-trial` (each revision's LEF and Liberty timed in a small
wrapper), `make placement-picture` (the placed cells coloured by unit,
`PICTURE_ODB`, into `runs/placement_units.png`), `make path-groups` (the ten
worst setup and five worst hold path groups of a global-routed database by
unit, register and x position, `PATH_ODB`) and `make mutants`. The flow reads a mirror of `rtl/`, `flow/` and
`constraints/` under `build/flow/src` in which only files whose content
changed get new dates, and each stage's settings sit in a file of their own
(`flow/synth.mk`, `floorplan.mk`, `place.mk`, `cts.mk`, `route.mk`) that its
results depend on, so a fresh checkout runs again exactly the stages whose
inputs changed.

The project's own checks cover what the sign-off command does not measure.
`make xcheck` (four-state simulation after reset) and `make reset-domains`
read a netlist (`CHECK_NETLIST`), `make scan-sim` shifts through every chain
of a database (`SCAN_DESIGN`), and `make clock-check` measures insertion delay,
skew and the slew at every pin of the clock trees at every corner and mode
(`CHECK_ODB`, with extracted parasitics from `CLOCK_SPEF_DIR` on a routed
design). `make floorplan-check` holds a database (`FLOORPLAN_CHECK_ODB`) to
the size, floorplan and scan targets: placed cells, utilization without fill
and decap (44% to 46% on the routed layout), aspect ratio, die area, the macro
row, keep-outs, the edge of every port bit, the coverage port buffers within
100 um of their pins, every resolve cell in resolve's region, and the scan
chains (eight, each in one clock, at most 1,600 flops, balanced within a
clock). A miss whose key
stands in `signoff/pending` is printed as open and does not fail.

## Revision B

Revision B moves the coverage bus (`cov_valid`, `cov_ready`, `cov_data`) to
the eastmost 600 um of the south edge and tightens the coverage budget to
6.6 ns and the segment budget to 6.0 ns. It is made by an ECO on the base's
routed database and never by rebuilding: `make eco` patches copies of the
mode constraints with `eco/revb_constraints.patch` and runs `eco/revb.tcl`
on the base's final database (`eco/6_final.odb`), which moves the pins, moves or adds only the cells on the
coverage port paths, repairs them against Revision B's budgets, and routes
again only the nets that changed. Each attempt then checks the rerouted nets
for antennas and slew and the port paths on its own extraction, and what it
finds (diodes, a buffer beside a register, a larger size) is applied by the
next attempt, which starts again from the base; `make eco-revb` allows eight.
The script stops if its edits would touch a clock buffer, clock gate or
clock net. Its sign-off configuration is
`signoff/rasterizer_revb.toml`, whose own targets
(`signoff/rasterizer_revb.targets.toml`, ahead of the locked limits) hold the
new budgets and at most 800 cells added or moved, and whose `[frozen]` table
compares the result with the base's routed database.

`make signoff` builds the base to GDS and through `make eco-base`, runs
`signoff run signoff/rasterizer.toml`, then each of the own checks on the
final design,
then the Revision B ECO, its sign-off and its own checks. Every step runs
even where an earlier one failed, and a line for each step ends the output.
The two sign-off runs show the command's own verdict word (PASS, OPEN,
PARTIAL, FAIL or ERROR). An own check shows `pass` only where every target
is met, `open` with the pending keys where only pending misses stand (for
example `open  pending clock_insertion_delay clock_skew clock_slew`), and
`FAIL` where it failed or printed no verdict. The ECO's line gives the cells
that it added and moved. Each own check ends with a line of the same kind
(`CLOCK CHECK OPEN: clock_insertion_delay clock_skew clock_slew`), and
`revb-checks` ends with one line for all four of its checks. The target
fails if any step failed, and an open item does not fail it. `make
signoff-summary SIGNOFF_LOGS=folder` prints the lines again from a folder of
step logs. It took 4 h 37 min from a clean checkout (run release-1), so it
runs outside CI.
