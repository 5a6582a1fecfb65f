# Antenna ratios of the strict deck
import re
import sys

import klayout.db as kdb
import klayout.rdb as rdb

report_file, gds_file, def_file = sys.argv[1:4]
limit, tolerance = float(sys.argv[4]), float(sys.argv[5])


def fail(message):
    print(f"probe: {message}")
    sys.exit(2)


# Read the macro outlines from the DEF's components
macros = []
scale = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            scale = float(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+(RM_IHPSG13_\S+).*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            macros.append(match.groups())
if scale is None:
    fail(f"no UNITS line in {def_file}")
print(f"probe: {len(macros)} macros read from {def_file}")

# Size each macro from the layout that the deck read
report = rdb.ReportDatabase("")
report.load(report_file)
layout = kdb.Layout()
layout.read(gds_file)
outlines = []
for name, master, x, y, orient in macros:
    cell = layout.cell(master)
    if cell is None:
        fail(f"macro {master} is not in {gds_file}")
    box = cell.dbbox()
    width, height = (box.height(), box.width()) if orient in ("E", "W", "FE", "FW") else (box.width(), box.height())
    outlines.append((name, float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height))

# Take each gate shape's worst cumulative ratio
shapes = {}
for item in report.each_item():
    category = report.category_by_id(item.category_id()).name()
    polygon = None
    ratios = []
    for value in item.each_value():
        text = str(value)
        if text.startswith("polygon:"):
            polygon = text
        elif value.tag_id and report.tag_name(value.tag_id).startswith("sum_"):
            ratios.append(float(text.split()[1]))
    if polygon is None or not ratios:
        fail(f"an item of {category} has no gate shape or no cumulative ratio")
    match = re.search(r"\(([-\d.]+),([-\d.]+)", polygon)
    key = (float(match.group(1)), float(match.group(2)))
    shapes[key] = max(shapes.get(key, 0.0), max(ratios))

# Place each shape in a macro or among the standard cells
over = 0
for (x, y), ratio in sorted(shapes.items(), key=lambda entry: -entry[1]):
    where = next((name for name, x0, y0, x1, y1 in outlines if x0 <= x <= x1 and y0 <= y <= y1), "standard cells")
    print(f"probe: ratio {ratio:7.1f} at ({x:.2f}, {y:.2f}) um, {where}")
    if ratio > tolerance:
        over += 1
print(f"probe: {len(shapes)} gate shapes at or over {limit:.0f}, {over} over {tolerance:.0f}")
sys.exit(1 if over else 0)
