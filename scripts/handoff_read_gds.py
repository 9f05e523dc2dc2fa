# The hand-off GDS streamed in as the integrator's merge reads it, against the block's LEF
# python3 scripts/handoff_read_gds.py --gds G --lef L --partition-lef P --report R (a Python with the klayout module)

import argparse
import re
import sys

import klayout.db as db

EXPECTED_INSTANCES = {
    "dsk_adc": 4,
    "RM_IHPSG13_2P_256x16_c2_bm_bist": 8,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 2,
    "RM_IHPSG13_1P_256x48_c2_bm_bist": 2,
}


def fail(message):
    print(f"FAIL handoff_read_gds: {message}")
    sys.exit(1)


def lef_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(rf"^MACRO {name}\b(.*?)^END {name}\b", text, re.S | re.M)
    if not body:
        fail(f"{path} has no macro {name}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = re.findall(r"^\s*PIN\s+(\S+)", body.group(1), re.M)
    if not size or not pins:
        fail(f"cannot read the size and pins of {name} in {path}")
    return float(size.group(1)), float(size.group(2)), pins


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--top", default="angara_dsk")
parser.add_argument("--report", required=True)
args = parser.parse_args()

width, height, pins = lef_macro(args.lef, args.top)
part_width, part_height, _ = lef_macro(args.partition_lef, "dsk_adc")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells are {tops}, not {args.top} alone")
top = layout.cell(args.top)
problems = []

# Outline against the LEF, from the cell's own extent
box = top.dbbox()
if abs(box.left) > 0.005 or abs(box.bottom) > 0.005 \
        or abs(box.right - width) > 0.005 or abs(box.top - height) > 0.005:
    problems.append(f"extent {box} is not the LEF outline 0 0 {width} {height}")
part = layout.cell("dsk_adc")
if part is None:
    problems.append("no cell dsk_adc")
else:
    part_box = part.dbbox()
    if abs(part_box.width() - part_width) > 0.005 or abs(part_box.height() - part_height) > 0.005:
        problems.append(f"dsk_adc extent {part_box} is not its LEF size {part_width} x {part_height}")

# Placed copies of the partitions and macros, through the whole hierarchy
counts = {name: 0 for name in EXPECTED_INSTANCES}
iterator = top.begin_instances_rec()
while not iterator.at_end():
    name = layout.cell(iterator.inst_cell().cell_index()).name
    if name in counts:
        counts[name] += 1
    iterator.next()
for name, expected in EXPECTED_INSTANCES.items():
    if counts[name] != expected:
        problems.append(f"{counts[name]} placed {name}, expected {expected}")

# Every cell under the top holds shapes, so no layout was lost in the merge.
# The SRAM layouts hold a few empty cells of their own, which are not judged.
sram_owned = set()
for name in EXPECTED_INSTANCES:
    if name.startswith("RM_") and layout.cell(name) is not None:
        sram_owned.update(layout.cell(name).called_cells())
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and index not in sram_owned)
if empty:
    problems.append(f"{len(empty)} empty cells, such as {empty[:3]}")

# Pin labels at the top against the LEF's pins
labels = set()
for layer_index in layout.layer_indexes():
    for shape in top.shapes(layer_index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(set(pins) - labels)
if missing:
    problems.append(f"{len(missing)} LEF pins have no label, such as {missing[:3]}")

with open(args.report, "w") as report:
    report.write(f"# {args.gds} read against {args.lef}\n")
    report.write(f"top {args.top}, extent {box.width():.3f} x {box.height():.3f} um, "
                 f"{len(list(top.called_cells()))} cells below it, {len(layout.layer_indexes())} layers\n")
    for name, count in counts.items():
        report.write(f"placed {name}: {count}\n")
    report.write(f"LEF pins {len(pins)}, labelled {len(set(pins) & labels)}\n")
    for problem in problems:
        report.write(f"problem: {problem}\n")

if problems:
    fail("; ".join(problems))
print(f"PASS handoff_read_gds: {args.top}, {len(pins)} pins labelled, partitions and macros placed")
