import argparse
import math
import multiprocessing
import resource
import sys
import time

import klayout.db as db

ROW_HEIGHT = 3.78
TILE = 220.0
SEAL_SPACE = 5.0  # Seal.b 4.9, from the ring's inner edge
KEEPOUT_SPACE = 5.0
CELL_HEIGHT = 10.0  # taller cells are pads and SRAMs, blocked whole
FILL_SPACE = 0.6  # between metal fill shapes, MFil.b 0.42

# FILL PASSES
# A lattice pass places a fill cell on a fixed grid. A gap pass cuts what is
# left into 5 um squares (MFil.a2) and keeps the largest rectangles of at
# least 1 um (MFil.a1), which reaches between routed wires.
FEOL = ["1/0", "5/0", "6/0", "7/0", "7/21", "14/0", "26/0", "28/0", "31/0", "32/0", "46/21", "1/23", "5/23"]
METAL_SPACE = 0.5  # MFil.c 0.42


def metal_keep(layer):
    return [([f"{layer}/0", f"{layer}/2"], METAL_SPACE, "soft"), (["26/0"], 1.0, "all"),
            ([f"{layer}/23", f"{layer}/24", "160/0"], 0.0, "all"), ([f"{layer}/22"], FILL_SPACE, "soft")]


def lattice(name, layer, size, pitch, rows=False):
    return {"name": name, "kind": "lattice", "layer": f"{layer}/22", "cells": f"{layer}/0",
            "boxes": [(f"{layer}/22", (0.0, 0.0, size, size))], "pitch": pitch, "rows": rows,
            "keep": metal_keep(layer), "cell_space": METAL_SPACE}


def gaps(name, layer):
    return {"name": name, "kind": "gaps", "layer": f"{layer}/22", "cells": f"{layer}/0",
            "cut": 5.6, "least": 1.0, "keep": metal_keep(layer), "cell_space": METAL_SPACE}


def top_metal(name, layer):
    return {"name": name, "kind": "lattice", "layer": f"{layer}/22", "cells": f"{layer}/0",
            "boxes": [(f"{layer}/22", (0.0, 0.0, 6.0, 6.0))], "pitch": (9.2, 9.2), "rows": False,
            "keep": [([f"{layer}/0", f"{layer}/2"], 3.5, "soft"), (["26/0"], 4.9, "all"),
                     ([f"{layer}/23", f"{layer}/24", "160/0"], 0.0, "all"), ([f"{layer}/22"], 3.2, "soft")],
            "cell_space": 3.5}


PASSES = [
    # GatPoly crosses the Activ box with 0.2 um end caps (GFil.j), as in the
    # kit's own diffusion fill. Activ keeps 11.2 um from bond pads (Pad.d1R).
    {"name": "activ", "kind": "lattice", "layer": "1/22", "cells": "all",
     "boxes": [("1/22", (0.2, 0.0, 4.8, 5.0)), ("5/22", (0.0, 0.5, 5.0, 4.5))], "pitch": (6.2, 6.2),
     "rows": False, "keep": [(FEOL, 1.6, "top"), (["41/0"], 11.2, "all")], "cell_space": 1.6},
    lattice("metal1", 8, 4.0, (5.6, 5.6)),
    lattice("metal1_rows", 8, 2.0, (2.8, ROW_HEIGHT), rows=True),
    gaps("metal1_gaps", 8),
    lattice("metal2", 10, 4.0, (5.6, 5.6)),
    gaps("metal2_gaps", 10),
    lattice("metal3", 30, 4.0, (5.6, 5.6)),
    gaps("metal3_gaps", 30),
    lattice("metal4", 50, 4.0, (5.6, 5.6)),
    gaps("metal4_gaps", 50),
    # Metal5 meets its windows without a gap pass, and one would take it
    # past the 60% global maximum (M5.k).
    lattice("metal5", 67, 4.0, (5.6, 5.6)),
    top_metal("topmetal1", 126),
    top_metal("topmetal2", 134),
]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def numbers(text, count, what):
    try:
        values = [float(word) for word in text.split()]
    except ValueError:
        values = []
    if len(values) != count:
        fail(f"{what} needs {count} numbers, got '{text}'")
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--core", required=True, help="x1 y1 x2 y2 in um")
parser.add_argument("--keepout", required=True, help="corner (sw, se, nw, ne), width and height in um")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()
start = time.time()

layout = db.Layout()
layout.read(args.input)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    fail(f"{args.input} must have the single top cell {args.top}, has {[cell.name for cell in tops]}")
top = tops[0]
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer(spec):
    number, datatype = (int(part) for part in spec.split("/"))
    return layout.layer(number, datatype)


for spec in ("1/22", "5/22", "8/22", "10/22", "30/22", "50/22", "67/22", "126/22", "134/22"):
    if not top.begin_shapes_rec(layer(spec)).at_end():
        fail(f"{args.input} already holds fill on {spec}")

# OUTLINES
die_shapes = list(top.shapes(layer("189/4")).each())
if len(die_shapes) != 1:
    fail(f"expected one die outline on 189/4, found {len(die_shapes)}")
die = die_shapes[0].bbox()

seal = db.Region(top.shapes(layer("39/0")))
seal.merge()
inner = seal.holes()
if seal.count() != 1 or inner.count() != 1:
    fail("no closed seal ring on 39/0 in the top cell: run the seal ring step first")
inner.size(-units(SEAL_SPACE))

core = [units(value) for value in numbers(args.core, 4, "--core")]
words = args.keepout.split()
if len(words) != 3 or words[0] not in ("sw", "se", "nw", "ne"):
    fail(f"--keepout needs a corner (sw, se, nw or ne), width and height, got '{args.keepout}'")
corner = words[0]
width, height = (units(value) for value in numbers(" ".join(words[1:]), 2, "--keepout"))
x1 = core[0] if corner.endswith("w") else core[2] - width
y1 = core[1] if corner.startswith("s") else core[3] - height

# The process monitor will be drawn up to the edge of its box, so fill keeps
# clear of the box by more than any fill spacing rule.
keepout = db.Box(x1, y1, x1 + width, y1 + height)
print(f"keep-out {keepout.to_dtype(dbu)} takes no fill on any layer, nor {KEEPOUT_SPACE} um around it")
keepout = keepout.enlarged(units(KEEPOUT_SPACE), units(KEEPOUT_SPACE))

# CELL CLASSES
hard = set()
vias = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):  # the DEF reader's via cells
        vias.add(index)
    elif cell.bbox().height() > units(CELL_HEIGHT):
        hard.add(index)
fill_cells = {}


def make_cell(step):
    cell = layout.create_cell(f"{args.top}_fill_{step['name']}")
    for spec, (x1, y1, x2, y2) in step.get("boxes", []):
        cell.shapes(layer(spec)).insert(db.Box(units(x1), units(y1), units(x2), units(y2)))
    fill_cells[step["name"]] = cell.cell_index()
    return cell


def blocked_cells(step, box):
    region = db.Region()
    for inst in top.each_overlapping_inst(box):
        index = inst.cell_index
        if index in vias or index in fill_cells.values():
            continue
        if step["cells"] != "all":
            if index not in hard or layout.cell(index).bbox(layer(step["cells"])).empty():
                continue
        region.insert(inst.bbox())
    return region.sized(units(step["cell_space"]))


def blocked_shapes(specs, box, depth):
    region = db.Region()
    for spec in specs:
        shapes = db.RecursiveShapeIterator(layout, top, layer(spec), box, False)
        if depth == "top":
            shapes.max_depth = 0
        elif depth == "soft":
            # Pads and SRAMs are blocked whole, so their insides need no look.
            shapes.unselect_cells(list(hard))
        region.insert(shapes)
    return region


def tiles(step, origin_x, origin_y, pitch_x, pitch_y):
    tile_x = pitch_x * max(1, round(units(TILE) / pitch_x))
    tile_y = pitch_y * max(1, round(units(TILE) / pitch_y))
    border = max(units(space) for _, space, _ in step["keep"] + [([], step["cell_space"], "")])
    y = origin_y - math.ceil((origin_y - die.bottom) / tile_y) * tile_y
    while y < die.top:
        x = origin_x - math.ceil((origin_x - die.left) / tile_x) * tile_x
        while x < die.right:
            tile = db.Box(x, y, x + tile_x, y + tile_y)
            x += tile_x
            area = (inner & db.Region(tile)) - db.Region(keepout)
            if area.is_empty():
                continue
            search = tile.enlarged(border, border)
            area -= blocked_cells(step, search)
            for specs, space, depth in step["keep"]:
                shapes = blocked_shapes(specs, search, depth)
                if not shapes.is_empty():
                    area -= shapes.sized(units(space))
            if not area.is_empty():
                yield tile, area
        y += tile_y


def lattice_pass(step):
    cell = make_cell(step)
    footprint = cell.bbox()
    pitch_x, pitch_y = (units(value) for value in step["pitch"])
    origin_x = die.left
    origin_y = die.bottom
    if step["rows"]:
        # Rows start at the core's lower edge. The box sits midway between
        # the supply rails.
        origin_y = core[1] + (units(ROW_HEIGHT) - footprint.height()) // 2
    for _, area in tiles(step, origin_x, origin_y, pitch_x, pitch_y):
        top.fill_region(area, cell.cell_index(), footprint, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                        db.Point(origin_x, origin_y), None, db.Vector(0, 0), None)
    arrays = []
    for parent in cell.each_parent_inst():
        array = parent.child_inst().cell_inst
        arrays.append((array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y, array.b.x, array.b.y,
                       array.na, array.nb))
    return arrays


def largest_rectangle(polygon, least):
    if polygon.is_box():
        candidates = [polygon.bbox()]
    else:
        candidates = []
        for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
            candidates += [part.bbox() for part in polygon.decompose_trapezoids(mode) if part.is_box()]
    candidates = [box for box in candidates if box.width() >= least and box.height() >= least]
    return max(candidates, key=lambda box: box.area(), default=None)


def gap_pass(step):
    make_cell(step)
    cut = units(step["cut"])
    bar = units(FILL_SPACE)
    least = units(step["least"])
    boxes = []
    for tile, area in tiles(step, die.left, die.bottom, cut, cut):
        # Bars on the cut grid keep every piece within one cut square.
        bars = db.Region()
        for x in range(tile.left, tile.right, cut):
            bars.insert(db.Box(x, tile.bottom, x + bar, tile.top))
        for y in range(tile.bottom, tile.top, cut):
            bars.insert(db.Box(tile.left, y, tile.right, y + bar))
        pieces = area - bars
        for _ in range(3):
            # Pieces that meet only at a corner give rectangles closer than
            # MFil.b at that corner (run 11: one on Metal3, one on Metal4).
            # A rectangle that comes within a bar of one taken in the same
            # round waits for the next round, when its piece has been cut
            # back from the ones taken.
            candidates = [box for box in (largest_rectangle(polygon, least) for polygon in pieces.each())
                          if box is not None]
            candidates.sort(key=lambda box: box.area(), reverse=True)
            found = db.Region()
            taken = {}
            for box in candidates:
                if clear_of(box, taken, bar, cut):
                    found.insert(box)
                    boxes.append((box.left, box.bottom, box.right, box.top))
                    for key in cells_of(box, cut):
                        taken.setdefault(key, []).append(box)
            if found.is_empty():
                break
            pieces -= found.sized(bar)
    return boxes


def cells_of(box, cut):
    return [(x, y) for x in range(box.left // cut, box.right // cut + 1)
            for y in range(box.bottom // cut, box.top // cut + 1)]


def clear_of(box, taken, bar, cut):
    # Another box is too close when the gaps between them are both under a
    # bar, at an edge or at a corner. Boxes sit in cut-sized cells, so the
    # cells around this box's cells hold every box that can be that close.
    seen = set()
    for x, y in cells_of(box, cut):
        for key in ((x + dx, y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            for other in taken.get(key, ()):
                if id(other) in seen:
                    continue
                seen.add(id(other))
                gap_x = max(other.left - box.right, box.left - other.right)
                gap_y = max(other.bottom - box.top, box.bottom - other.top)
                if gap_x < bar and gap_y < bar:
                    return False
    return True


def fill_group(steps):
    placed = []
    for step in steps:
        began = time.time()
        shapes = lattice_pass(step) if step["kind"] == "lattice" else gap_pass(step)
        placed.append((shapes, time.time() - began))
    return placed


# FILL
# Layers are filled in parallel processes that share the layout read above.
# Passes on one layer run in order, so that a later pass sees the fill placed
# before it.
groups = {}
for step in PASSES:
    groups.setdefault(step["layer"], []).append(step)
sys.stdout.flush()
with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    results = pool.map(fill_group, list(groups.values()))

die_area = die.width() * dbu * die.height() * dbu
for steps, placed in zip(groups.values(), results):
    for step, (shapes, seconds) in zip(steps, placed):
        cell = make_cell(step)
        shares = []
        if step["kind"] == "lattice":
            count = 0
            for x, y, ax, ay, bx, by, na, nb in shapes:
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y)), db.Vector(ax, ay),
                                            db.Vector(bx, by), na, nb))
                count += na * nb
            for spec, (x1, y1, x2, y2) in step["boxes"]:
                shares.append(f"{spec} {100 * count * (x2 - x1) * (y2 - y1) / die_area:5.2f}%")
        else:
            target = cell.shapes(layer(step["layer"]))
            for x1, y1, x2, y2 in shapes:
                target.insert(db.Box(x1, y1, x2, y2))
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
            count = len(shapes)
            area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in shapes) * dbu * dbu
            shares.append(f"{step['layer']} {100 * area / die_area:5.2f}%")
        print(f"{step['name']:12s} {count:8d} boxes, {', '.join(shares)} of the die, {seconds:.0f} s", flush=True)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(args.output, options)
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
children = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
print(f"wrote {args.output} in {time.time() - start:.0f} s, peak memory {memory:.0f} MB, {children:.0f} MB in the largest worker")
