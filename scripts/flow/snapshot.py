"""Placed vrf_simd as a PNG."""

import sys

import klayout.db as db

from box_picture import save_picture

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

# one layer for each kind of box, the first on top
colours = {
    "pin": 0x108010,
    "macro": 0xc03030,
    "clock_gate": 0x9020c0,
    "flop": 0xe08020,
    "buffer": 0x40b0a0,
    "logic": 0x4a7fd0,
    "tap": 0xb0b0b0,
    "die": 0x202020,
}

# read the boxes that the report stage wrote, in database units
print(f"snapshot: reading {boxes_file}")
layout = db.Layout()
top = layout.create_cell("vrf_simd")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

save_picture(layout, list(colours.items()), png_file, width, width * 5 // 6, hollow=("die",))
print(f"snapshot: wrote {png_file}")
