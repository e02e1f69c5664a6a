import os
import sys

import klayout.db as db

TOP = "vireo"


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: read_back_gds.py GDS")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"{path} is missing")

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"{path}: {error}")

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != TOP:
    fail(f"{path} must have the single top cell {TOP}, has {[cell.name for cell in tops]}")
box = tops[0].dbbox()
if box.empty():
    fail(f"top cell {TOP} of {path} is empty")
print(f"gds: {os.path.basename(path)}, top cell {TOP}, extent ({box.left:.3f}, {box.bottom:.3f}) to "
      f"({box.right:.3f}, {box.top:.3f}) um, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")
