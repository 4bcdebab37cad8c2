#!/usr/bin/env python3
"""Cells by top-level unit, from the flow's hierarchical Yosys stat report (synth_stat.txt) or from a DEF."""
import re
import sys
from collections import defaultdict

# Cells that the layout adds, by the instance names that the flow and the ECO give them
ADDED = [
    (r"(ANTENNA|eco_diode|revb_antenna_diode)", "antenna diodes"),
    (r"(clkbuf|clkload|clock_|delaybuf|u_cell_leaf\d|u_cell_clone\d)", "clock tree"),
    (r"scan_(enable|in|out)_buffer", "scan buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"((place|wire|load_slew|hold|rebuffer|clone|split)\d|eco_(far|tie)_|revb_hold_)", "repair and ECO buffers"),
    (r"u_macro_\w+_(buffer|tie)$", "SRAM input buffers"),
]


def unit_of(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def from_stat(text):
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
        unit = unit_of(parts[1]) if len(parts) > 1 else parts[0]
        cells[unit] += own_cells
        area[unit] += chip_area - macro_area
    cells["top level"] = total_cells - sum(cells.values())
    area["top level"] = total_area - sum(area.values())
    return cells, area, total_cells, total_area


def from_def(text):
    # Counted as the floorplan check counts them: taps, fill, decap and macros aside, diodes in
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("cell_counts: the DEF has no COMPONENTS section")
    cells = defaultdict(int)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if not master.startswith("sky130_fd_sc_hd__") or re.match(r"sky130_fd_sc_hd__(tap|fill|decap)", master):
            continue
        path = name.replace("\\", "").split("/")
        added = [kind for pattern, kind in ADDED if re.match(pattern, path[-1])]
        if added:
            cells[added[0]] += 1
        else:
            cells[unit_of(path[0].split(".")[0]) if len(path) > 1 else "top level"] += 1
    return cells, None, sum(cells.values()), None


text = open(sys.argv[1]).read()
is_def = re.search(r"^COMPONENTS \d+ ;", text, re.M)
cells, area, total_cells, total_area = from_def(text) if is_def else from_stat(text)
if area:
    print(f"{'unit':24} {'cells':>8} {'area um2':>10}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:24} {cells[unit]:8d} {area[unit]:10.0f}")
    print(f"{'total, SRAMs aside':24} {total_cells:8d} {total_area:10.0f}")
else:
    print(f"{'unit':24} {'cells':>8}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:24} {cells[unit]:8d}")
    print(f"{'total, SRAMs aside':24} {total_cells:8d}")
