"""Global route congestion map as a PNG."""

import re
import sys

import klayout.db as db

from box_picture import save_picture

boxes_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# one layer for each kind, the first on top
colours = {
    "overflow_4": 0xd00000,
    "overflow_2": 0xf07000,
    "overflow_1": 0xf0c000,
    "macro": 0x909090,
    "die": 0x202020,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}

# Take the die and macros from the placement boxes
print(f"congestion_map: reading {boxes_file}")
with open(boxes_file) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        if kind in ("die", "macro"):
            top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# Mark each congested gcell, grown so that a single one shows at this scale
print(f"congestion_map: reading {report_file}")
pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
overflow = None
counted = {"overflow_1": 0, "overflow_2": 0, "overflow_4": 0}
with open(report_file) as report:
    for line in report:
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
            continue
        found = pattern.search(line)
        if not found:
            continue
        if overflow is None:
            sys.exit(f"congestion_map: box without an overflow in {report_file}: {line.strip()}")
        kind = "overflow_4" if overflow >= 4 else "overflow_2" if overflow >= 2 else "overflow_1"
        counted[kind] += 1
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in found.groups())
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1).enlarged(1200))
        overflow = None
if not sum(counted.values()):
    sys.exit(f"congestion_map: no congested gcell read from {report_file}")
print("congestion_map: gcells by overflow " + ", ".join(f"{kind} {count}" for kind, count in counted.items()))

save_picture(layout, list(colours.items()), png_file, 1200, 1000, hollow=("die",))
print(f"congestion_map: wrote {png_file}")
