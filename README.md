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

![placed layout](runs/layout_placed.png)

**Status: not signed off.** The design is placed on its floorplan; routing,
GDS and the whole sign-off come next. Open items stand in `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 12.0 ns at ss, 1.60 V, 100 C | see runs/ | |
| walker rate on the dense UI workload | at least 0.6 | see runs/ | |
| standard cells as placed | about 37,000 | see runs/ | |
| utilization (cells, taps, macros over core) | 45% | see runs/ | |
| aspect ratio | 4:1 to 5:1 | see runs/ | |

## Documents

- `doc/specification.rst`: the design, its bit-exact arithmetic, pipeline,
  floorplan and clocking.
- `doc/interface.rst`: ports, segment word, beat order, register map, resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: run records and the runs table.

## Tools

The project needs the tools installed on the `chip` machine: Verilator, Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), SymbiYosys
with Z3, KLayout, Python 3 with pytest, and the sky130A kit in `$PDK_ROOT`. The
sign-off is the machine's `signoff` command; only its `SIGNOFF PASS` counts as
signed off.

## Use

The test command, which CI runs (`.ci/run`):

    make test

It runs the reference model's tests, `signoff run signoff/rasterizer.toml
--only lock,design,bench`, the flow through global placement with its
constraint, macro and supply checks, `signoff run --early` on the placed
database, and the floorplan and scan check.

Other targets: `make lint`, `make formal` (the accumulator buffer's
forwarding proof), `make cases` (regenerates `tests/cases/`), `make synth`,
`make floorplan`, `make place`, `make mutants`, `make signoff`.
