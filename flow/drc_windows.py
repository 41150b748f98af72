#!/usr/bin/env python3
"""Windows that sign-off's sampled DRC judged in each run folder, and how many distinct ones all runs judged together."""
import argparse
import glob
import json
import math
import os
import sys

import klayout.db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("runs", nargs="+", help="sign-off run folders, each with drc/ and report.json")
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
parser.add_argument("--window-um", type=float, default=10.0, help="the deck's largest window size")
args = parser.parse_args()

# The die is cut into the fewest columns and rows of at most window-um
die = None
with open(args.def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("DIEAREA"):
            words = line.replace("(", " ").replace(")", " ").split()
            die = (int(words[3]) / dbu, int(words[4]) / dbu)
            break
if die is None:
    sys.exit(f"drc_windows: no DIEAREA in {args.def_file}")
columns = math.ceil(die[0] / args.window_um)
rows = math.ceil(die[1] / args.window_um)
pitch = (die[0] / columns, die[1] / rows)

union = set()
for run in args.runs:
    report = json.load(open(os.path.join(run, "report.json")))
    drc = report["checks"].get("drc")
    if drc is None:
        sys.exit(f"drc_windows: {run} has no drc check")
    windows = set()
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"drc_windows: {run}/drc holds no window")
    for path in paths:
        layout = klayout.db.Layout()
        layout.read(path)
        # A window's clip keeps whole shapes that cross it, such as the supply
        # straps, so the window is the box of its densest layer that is no
        # larger than a window and its halo, named by the column and row that
        # hold its centre
        boxes = []
        for index in layout.layer_indexes():
            region = klayout.db.Region(layout.top_cell().begin_shapes_rec(index))
            box = region.bbox().to_dtype(layout.dbu)
            if not box.empty() and box.width() < 1.5 * pitch[0] and box.height() < 1.5 * pitch[1]:
                boxes.append((region.count(), box))
        if not boxes:
            sys.exit(f"drc_windows: {path} has no layer inside one window")
        box = max(boxes, key=lambda entry: entry[0])[1]
        windows.add((int(box.center().x // pitch[0]), int(box.center().y // pitch[1])))
    if len(windows) != len(paths):
        sys.exit(f"drc_windows: {len(paths)} window files in {run} fall in {len(windows)} grid squares")
    union |= windows
    violations = drc["figures"].get("drc_violations", {}).get("value")
    print(f"drc_windows: {run}: {drc['status']}, {len(windows)} windows, {violations} violations")
print(f"drc_windows: {len(union)} distinct windows of the die's {columns * rows} over {len(args.runs)} runs")
