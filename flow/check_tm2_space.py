import argparse
import os
import sys

import klayout.db as db

# TM2.bR of the SG13G2 layout rules, section 5.25: TopMetal2 lines stand at
# least 5.0 um apart where one of them is wider than 5.0 um and they run side
# by side for more than 50.0 um.
SPACE = 5.0
WIDE = 5.0
RUN = 50.0
TOPMETAL2 = (134, 0)
SHOWN = 10


def fail(message):
    print(f"FAIL tm2-space: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="vireo")
args = parser.parse_args()

if not os.path.isfile(args.gds):
    fail(f"{args.gds} is missing")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")

# DRAWN TOPMETAL2
metal = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
metal.merge()
if metal.is_empty():
    fail(f"{args.gds} has no TopMetal2 in {args.top}")


def units(microns):
    return round(microns / layout.dbu)


# WIDE PARTS
# An opening by half the width keeps only what is wider than 5.0 um.
wide = metal.sized(-units(WIDE / 2)).sized(units(WIDE / 2)) & metal
wide_edges = wide.edges()

# CLOSE RUNS
# The kit's KLayout deck gives no TM2.bR marker for two 10 um lines 3 um
# apart, so the rule is drawn here. Every space or notch under 5.0 um over a
# run of more than 50.0 um is found, and kept where one of its two edges lies
# on the outline of a wide part.
close = metal.space_check(units(SPACE), False, db.Metrics.Projection, None, units(RUN) + 1, None)
markers = []
for pair in close.each():
    sides = db.Edges([pair.first, pair.second])
    if (sides & wide_edges).is_empty():
        continue
    center = pair.bbox().center()
    markers.append((center.x * layout.dbu, center.y * layout.dbu, pair.distance() * layout.dbu))

print(f"tm2-space: {args.gds}, {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
      f"{close.count()} close runs")
if markers:
    print(f"FAIL tm2-space: {len(markers)} of TM2.bR (space under {SPACE} um beside a line wider than {WIDE} um, "
          f"over a run of more than {RUN} um)")
    for x, y, space in sorted(markers)[:SHOWN]:
        print(f"  at ({x:.2f}, {y:.2f}), {space:.2f} um")
    sys.exit(1)
print(f"PASS tm2-space: 0 of TM2.bR in {args.top}")
