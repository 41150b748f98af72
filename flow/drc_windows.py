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
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for the share of each window that macros cover")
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
    new = len(windows - union)
    union |= windows
    violations = drc["figures"].get("drc_violations", {}).get("value")
    print(f"drc_windows: {run}: {drc['status']}, {len(windows)} windows ({new} not judged before), {violations} violations")
print(f"drc_windows: {len(union)} distinct windows of the die's {columns * rows} over {len(args.runs)} runs")

# Windows never judged, by the share of their area that macros cover
if args.lef:
    sizes = {}
    for path in args.lef:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    boxes = []
    with open(args.def_file) as file:
        for line in file:
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[2] in sizes:
                at = words.index("(")
                x, y = int(words[at + 1]) / dbu, int(words[at + 2]) / dbu
                width, height = sizes[words[2]]
                if words[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"drc_windows: no macro of {' '.join(sorted(sizes))} placed in {args.def_file}")
    bins = {"over 90%": 0, "10 to 90%": 0, "under 10%": 0}
    for column in range(columns):
        for row in range(rows):
            if (column, row) in union:
                continue
            left, bottom = column * pitch[0], row * pitch[1]
            covered = sum(max(0.0, min(box[2], left + pitch[0]) - max(box[0], left))
                          * max(0.0, min(box[3], bottom + pitch[1]) - max(box[1], bottom)) for box in boxes)
            share = covered / (pitch[0] * pitch[1])
            bins["over 90%" if share > 0.9 else "10 to 90%" if share >= 0.1 else "under 10%"] += 1
    print("drc_windows: windows never judged, by the share that macros cover: "
          + ", ".join(f"{label} {count}" for label, count in bins.items()))
