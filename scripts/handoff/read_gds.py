# Read-back of the layout

import fnmatch
import os
import sys

import klayout.db as kdb

level = os.environ["HANDOFF_LEVEL"]
path = os.path.join(os.environ["HANDOFF_OUT"], level + ".gds")
allowed_empty = os.environ.get("HANDOFF_GDS_EMPTY", "").split()
failures = []

# Read the layout
print(f"read_gds: reading {path}", flush=True)
layout = kdb.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"read_gds: FAIL: {path} does not read: {error}")
    sys.exit(1)

# Check the top cell
tops = [cell.name for cell in layout.top_cells()]
print(f"read_gds: {layout.cells()} cells, {layout.layers()} layers, top cells {' '.join(tops)}")
if tops != [level]:
    failures.append(f"the top cells are {tops}, expected only {level}")

# Find the cells with no shape at any depth
# Such a cell is a layout that the merge did not find. Only the cells that have no layout in the
# kit may stay empty.
own = {}
filled = {}
for index in layout.each_cell_bottom_up():
    cell = layout.cell(index)
    own[index] = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    filled[index] = own[index] > 0 or any(filled[child] for child in cell.each_child_cell())
empty = [layout.cell(index).name for index, full in filled.items() if not full]
unexpected = [name for name in empty
              if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed_empty)]
print(f"read_gds: {sum(own.values())} shapes in all cells, {len(empty)} empty cells")
if unexpected:
    failures.append(f"{len(unexpected)} cells have no shape: {' '.join(sorted(unexpected)[:10])}")

# Check the top cell's extent
if layout.has_cell(level):
    top = layout.cell(level)
    box = top.dbbox()
    print(f"read_gds: {level} spans {box.width():.3f} by {box.height():.3f} um"
          f" with {own[top.cell_index()]} shapes of its own")
    if not filled[top.cell_index()]:
        failures.append(f"{level} has no shape")

# Summarize
for failure in failures:
    print(f"read_gds: FAIL: {failure}")
if failures:
    sys.exit(1)
print("read_gds: done")
