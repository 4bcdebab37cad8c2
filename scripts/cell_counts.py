#!/usr/bin/env python3
"""Cells and area by top-level unit, from the hierarchical Yosys stat report of the flow (synth_stat.txt)."""
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
cells = defaultdict(int)
area = defaultdict(float)
total_cells = total_area = 0
for block in re.split(r"\n=== ", text)[1:]:
    name = block.split(" ===", 1)[0]
    path = name.partition("$")[2]
    own_cells = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+sky130_fd_sc_hd__\S+$", block, re.M))
    chip_area = float(re.search(r"Chip area for (?:top )?module '[^']*': ([\d.]+)", block).group(1))
    macro_area = sum(float(a) for a in re.findall(r"^\s+\d+\s+(\S+)\s+sky130_sram_\S+$", block, re.M))
    if not path:
        # The top module's block counts the whole hierarchy.
        total_cells, total_area = own_cells, chip_area - macro_area
        continue
    parts = path.split(".")
    unit = re.sub(r"\[\d+\]", "[*]", parts[1]) if len(parts) > 1 else parts[0]
    cells[unit] += own_cells
    area[unit] += chip_area - macro_area

cells["top level"] = total_cells - sum(cells.values())
area["top level"] = total_area - sum(area.values())
print(f"{'unit':24} {'cells':>8} {'area um2':>10}")
for unit in sorted(cells, key=lambda u: -cells[u]):
    print(f"{unit:24} {cells[unit]:8d} {area[unit]:10.0f}")
print(f"{'total, SRAMs aside':24} {total_cells:8d} {total_area:10.0f}")
