"""Static IR drop map of one supply net as a PNG.

Reads the instance voltages that the sign-off command's IR check writes (ir/NET.voltage.csv,
one row a supply pin: instance, terminal, layer, x, y, voltage) and draws the worst drop in
each 5 um tile in bands of the supply. The die outline comes from the highest coordinates read,
so the map covers the placed area.

    drop_map.py VOLTAGE_CSV NET SUPPLY_V PNG
"""

import csv
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from box_picture import save_picture  # noqa: E402

voltage_file, net, supply, png_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
TILE = 5.0

# Bands in percent of the supply, the first on top
bands = [
    (2.0, "over 2%", 0xb00000),
    (1.3, "1.3 to 2%", 0xf06000),
    (1.0, "1.0 to 1.3%", 0xf0c000),
    (0.5, "0.5 to 1.0%", 0x90d070),
    (0.0, "under 0.5%", 0xd8ecff),
]

worst = {}
rows = 0
with open(voltage_file) as table:
    reader = csv.reader(table)
    header = next(reader, None)
    if not header or len(header) < 6 or header[5].strip().lower() != "voltage":
        sys.exit(f"drop_map: {voltage_file} has no voltage column")
    for fields in reader:
        if len(fields) < 6:
            sys.exit(f"drop_map: unparsed line in {voltage_file}: {','.join(fields)}")
        x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        drop = (supply - volts if net != "VSS" else volts) / supply * 100.0
        key = (int(x // TILE), int(y // TILE))
        worst[key] = max(worst.get(key, 0.0), drop)
        rows += 1
if not rows:
    sys.exit(f"drop_map: no voltage read from {voltage_file}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop")
layers = [layout.layer(number, 0) for number in range(len(bands))]
counted = [0] * len(bands)
size = round(TILE * 1000)
for (i, j), drop in worst.items():
    for number, (floor, _, _) in enumerate(bands):
        if drop >= floor:
            top.shapes(layers[number]).insert(db.Box(i * size, j * size, (i + 1) * size, (j + 1) * size))
            counted[number] += 1
            break
peak = max(worst.values())
print(f"drop_map: {rows} pins of {net}, worst {peak:.2f}% of {supply} V; tiles by band: "
      + ", ".join(f"{label} {count}" for (_, label, _), count in zip(bands, counted)))

save_picture(layout, [(label, colour) for _, label, colour in bands], png_file, 1200, 960)
print(f"drop_map: wrote {png_file}")
