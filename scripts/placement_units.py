# Placement picture coloured by unit: openroad -python scripts/placement_units.py DESIGN.odb OUT.png
import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

# Units by top-level instance, in the order of the data flow
UNITS = [
    ("segment input", r"u_segment_input", "#e6194b"),
    ("edge setup", r"u_edge_setup", "#4363d8"),
    ("walker dispatch", r"u_walker_dispatch", "#f58231"),
    ("edge walkers", r"walker\[\d+\]\.u_edge_walker", "#3cb44b"),
    ("lane crossbar", r"u_lane_crossbar", "#911eb4"),
    ("bank 0", r"bank\[0\]\.u_accumulator_bank", "#9a6324"),
    ("bank 1", r"bank\[1\]\.u_accumulator_bank", "#808000"),
    ("bank 2", r"bank\[2\]\.u_accumulator_bank", "#800000"),
    ("bank 3", r"bank\[3\]\.u_accumulator_bank", "#469990"),
    ("buffer control", r"u_buffer_control", "#000075"),
    ("resolve", r"u_resolve", "#f032e6"),
    ("backdrop table", r"u_backdrop_table", "#ffd700"),
    ("coverage output", r"u_coverage_output", "#00b8d9"),
    ("AXI registers", r"u_axi_registers", "#9acd32"),
    ("core status", r"u_core_status", "#ff9fb5"),
    ("reset synchronizers", r"u_(core|axi)_reset", "#000000"),
]
OTHER = ("other", "#c8c8c8")

parser = argparse.ArgumentParser()
parser.add_argument("odb_path")
parser.add_argument("out_path")
parser.add_argument("--width", type=int, default=1800)
parser.add_argument("--title", help="run name or caption, the database path by default")
arguments = parser.parse_args()
odb_path, out_path, width = arguments.odb_path, arguments.out_path, arguments.width
title = arguments.title or odb_path

# The reader aborts on a missing file, so that is checked first.
if not os.access(odb_path, os.R_OK):
    sys.exit(f"placement picture: cannot read {odb_path}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
if db.getChip() is None:
    sys.exit(f"placement picture: no design in {odb_path}")
block = db.getChip().getBlock()
dbu_per_micron = block.getDbUnitsPerMicron()

# Cells by unit
# Instance names escape their brackets and any slash that is not a hierarchy divider.
top_name = re.compile(r"^((?:[^/\\]|\\.)*)/")
unit_patterns = [(label, re.compile(pattern + "$")) for label, pattern, _ in UNITS]
cells = {label: [] for label, _, _ in UNITS}
cells[OTHER[0]] = []
macros = []
unlisted = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() == "CORE_SPACER":
        continue
    match = top_name.match(inst.getName())
    top = match.group(1).replace("\\", "") if match else ""
    label = next((label for label, pattern in unit_patterns if pattern.match(top)), None)
    if label is None:
        label = OTHER[0]
        if top:
            unlisted.add(top)
    box = inst.getBBox()
    tap = master.getType() == "CORE_WELLTAP"
    cells[label].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), tap, master.getArea()))

print(f"{'unit':<22}{'cells':>9}{'area um2':>12}")
for label in cells:
    area = sum(cell[-1] for cell in cells[label]) / dbu_per_micron**2
    print(f"{label:<22}{len(cells[label]):>9,}{area:>12,.0f}")
for top in sorted(unlisted):
    print(f"cells under {top} are not in a listed unit and are drawn as other")
empty = [label for label, _, _ in UNITS if not cells[label]]
if empty:
    sys.exit(f"placement picture: no cells in {', '.join(empty)} of {odb_path}")
if not macros:
    sys.exit(f"placement picture: no macros in {odb_path}")

# Picture frame, die at full width with the legend below
die = block.getDieArea()
margin = 20
title_height = 40
scale = (width - 2 * margin) / die.dx()
die_height = round(die.dy() * scale)
columns = 6
legend_entries = [(label, colour, len(cells[label])) for label, _, colour in UNITS]
legend_entries.append((OTHER[0], OTHER[1], len(cells[OTHER[0]])))
legend_rows = -(-len(legend_entries) // columns)
height = title_height + die_height + margin + legend_rows * 28 + margin


def x_pixel(x):
    return margin + (x - die.xMin()) * scale


def y_pixel(y):
    return title_height + (die.yMax() - y) * scale


def rectangle(x_min, y_min, x_max, y_max, minimum=0.0):
    left, right = x_pixel(x_min), x_pixel(x_max)
    top, bottom = y_pixel(y_max), y_pixel(y_min)
    right = max(right, left + minimum)
    bottom = max(bottom, top + minimum)
    return f"rectangle {left:.2f},{top:.2f} {right:.2f},{bottom:.2f}"


def outline(box):
    return rectangle(box.xMin(), box.yMin(), box.xMax(), box.yMax())


drawing = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}",
           "stroke none", "font 'DejaVu-Sans'", "font-size 20", "fill black",
           f"text {margin},28 'Placed cells by unit, {title}'"]

# Cells, other first and then the largest units, so that small units stay on top
# Cells are drawn at least 1.5 pixels wide and tall, or a strip of 1,800 pixels would hardly show a single cell.
# Taps keep their true size, since at the minimum their columns would cover the strip.
by_size = sorted(UNITS, key=lambda unit: -len(cells[unit[0]]))
for label, colour in [OTHER] + [(label, colour) for label, _, colour in by_size]:
    drawing.append(f"fill '{colour}'")
    drawing.extend(rectangle(x_min, y_min, x_max, y_max, minimum=0.0 if tap else 1.5)
                   for x_min, y_min, x_max, y_max, tap, _ in cells[label])

# Macros as outlines with their bank and buffer
drawing += ["fill none", "stroke black", "stroke-width 2"]
drawing.extend(outline(inst.getBBox()) for inst in macros)
drawing += ["stroke none", "fill '#303030'", "font-size 14", "text-anchor middle"]
for inst in macros:
    box = inst.getBBox()
    found = re.search(r"bank\\?\[(\d+)\\?\].*u_buffer(\d+)", inst.getName())
    captions = [f"bank {found.group(1)}", f"buffer {found.group(2)}"] if found else [inst.getMaster().getName()]
    middle_x = x_pixel((box.xMin() + box.xMax()) / 2)
    middle_y = y_pixel((box.yMin() + box.yMax()) / 2)
    for line, caption in enumerate(captions):
        drawing.append(f"text {middle_x:.1f},{middle_y + 18 * line:.1f} '{caption}'")

# Die outline
drawing += ["fill none", "stroke black", "stroke-width 1.5", outline(die)]

# Legend with the cell count of each unit
drawing += ["stroke none", "font-size 16", "text-anchor start"]
column_width = (width - 2 * margin) / columns
for index, (label, colour, count) in enumerate(legend_entries):
    left = margin + (index % columns) * column_width
    top = title_height + die_height + margin + (index // columns) * 28
    drawing += ["stroke '#404040'", "stroke-width 1", f"fill '{colour}'",
                f"rectangle {left:.1f},{top} {left + 18:.1f},{top + 18}",
                "stroke none", "fill black", f"text {left + 26:.1f},{top + 15} '{label}  {count:,}'"]

with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as script:
    script.write("\n".join(drawing) + "\n")
try:
    subprocess.run(["convert", "-size", f"{width}x{height}", f"mvg:{script.name}", "-strip", out_path], check=True)
finally:
    os.unlink(script.name)
print(f"wrote {out_path}, {width} x {height} pixels, {len(macros)} macros")
