import argparse

import klayout.db as db

# Two TopMetal2 lines side by side, the lower one starting at the origin
parser = argparse.ArgumentParser()
parser.add_argument("--space", type=float, required=True)
parser.add_argument("--widths", type=float, nargs=2, required=True)
parser.add_argument("--run", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vireo")
topmetal2 = layout.layer(134, 0)
lower, upper = args.widths
top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 200.0, lower))
top.shapes(topmetal2).insert(db.DBox(0.0, lower + args.space, args.run, lower + args.space + upper))
layout.write(args.output)
