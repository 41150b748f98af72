#!/usr/bin/env python3
"""A small clip of a final GDS with one drawn defect, for the case of the whole-die DRC check.

The clip is taken around the die's centre and an M1 bar 9 nm wide (the rule
M1.W.1 asks for 18) is added in its top cell.
"""
import argparse

import klayout.db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--size-um", type=float, default=6.0)
parser.add_argument("--clean", action="store_true", help="the clip alone, without the defect")
args = parser.parse_args()

layout = klayout.db.Layout()
layout.read(args.gds)
top = layout.top_cell()
centre = top.dbbox().center()
half = args.size_um / 2
clip = layout.clip(top.cell_index(), klayout.db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.cell(clip).name = f"{top.name}_case"
if not args.clean:
    bar = klayout.db.DBox(centre.x - 0.5, centre.y, centre.x + 0.5, centre.y + 0.009)
    layout.cell(clip).shapes(layout.layer(19, 0)).insert(bar)
options = klayout.db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.clear_cells()
options.add_cell(clip)
layout.write(args.out, options)
print(f"drc_case: {args.out}: {args.size_um} um around ({centre.x:.3f}, {centre.y:.3f})"
      + ("" if args.clean else ", with an M1 bar 9 nm wide"))
