#!/usr/bin/env python3
"""Whole-die DRC with the flow's KLayout deck, in tiles run side by side.

Stands in for the windows that sign-off's sampled drc check leaves out
(signoff/pending, row drc-windows). The die is cut into tiles with a halo;
the deck runs on each tile's clip, and a marker counts for the tile whose
core holds its centre, so that a shape cut at a clip's edge (inside the halo)
never counts. Every marker of every rule is listed; the check fails on any
marker of a rule that is not in --stock, and on any tile whose run or report
can't be read.
"""
import argparse
import hashlib
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", help="the final GDS")
parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck")
parser.add_argument("--out", required=True, help="folder for tiles, reports and logs, emptied of old tiles first")
parser.add_argument("--tiles", type=int, nargs=2, default=(6, 6), metavar=("COLUMNS", "ROWS"))
parser.add_argument("--halo-um", type=float, default=2.0, help="clip margin around each tile's core")
parser.add_argument("--jobs", type=int, default=6, help="deck runs side by side")
parser.add_argument("--only", type=int, nargs="*", help="tile numbers to run (a partial run never passes)")
parser.add_argument("--stock", nargs="*", default=[],
                    help="rules that the flow's own stock layouts break; counted, not failed")
parser.add_argument("--signoff-runs", nargs="*", default=[],
                    help="sign-off run folders whose drc check passed: rules marked in the windows that it passed "
                         "are counted, not failed")
parser.add_argument("--reference", action="store_true",
                    help="a stock layout's run: passes once every tile was read, whatever it marks")
parser.add_argument("--rules-out", help="file for the names of the rules that were marked, one a line")
parser.add_argument("--timeout-min", type=float, default=90.0, help="time-out of one tile's run")
args = parser.parse_args()

# A tile's report is kept while its clip and the deck are what they were
# (tileN.done holds their checksums); any other old file is removed
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)
deck_sum = hashlib.md5(open(args.deck, "rb").read()).hexdigest()

layout = klayout.db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"drc_die: {args.gds} has {len(tops)} top cells, not one")
top = tops[0]
die = top.bbox()
dbu = layout.dbu
columns, rows = args.tiles
step_x = math.ceil(die.width() / columns)
step_y = math.ceil(die.height() / rows)
halo = int(round(args.halo_um / dbu))

# Clip each tile with its halo into a GDS of its own, whose one top cell
# carries the design's name
tiles = []
for row in range(rows):
    for column in range(columns):
        number = row * columns + column
        core = klayout.db.Box(die.left + column * step_x, die.bottom + row * step_y,
                              min(die.left + (column + 1) * step_x, die.right),
                              min(die.bottom + (row + 1) * step_y, die.top))
        tiles.append((number, core))
selected = tiles if args.only is None else [tile for tile in tiles if tile[0] in args.only]
if not selected:
    sys.exit("drc_die: no tile selected")
for number, core in selected:
    clip = layout.clip(top.cell_index(), core.enlarged(halo, halo))
    options = klayout.db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.clear_cells()
    options.add_cell(clip)
    layout.cell(clip).name = f"{top.name}_tile{number}"
    path = os.path.join(args.out, f"tile{number}.gds")
    layout.write(path + ".new", options)
    layout.prune_cell(clip, -1)
    stamp = hashlib.md5(open(path + ".new", "rb").read()).hexdigest() + " " + deck_sum
    done = os.path.join(args.out, f"tile{number}.done")
    if not (os.path.exists(done) and open(done).read().strip() == stamp):
        for suffix in (".done", ".lyrdb", ".log"):
            if os.path.exists(os.path.join(args.out, f"tile{number}{suffix}")):
                os.remove(os.path.join(args.out, f"tile{number}{suffix}"))
    os.replace(path + ".new", path)
print(f"drc_die: {args.gds}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um in "
      f"{columns} x {rows} tiles with a {args.halo_um} um halo; {len(selected)} tiles to run, {args.jobs} at a time")
sys.stdout.flush()


def run_tile(tile):
    number, core = tile
    gds = os.path.join(args.out, f"tile{number}.gds")
    report = os.path.join(args.out, f"tile{number}.lyrdb")
    log = os.path.join(args.out, f"tile{number}.log")
    done = os.path.join(args.out, f"tile{number}.done")
    if os.path.exists(done):
        return number, core, 0, 0.0
    start = time.time()
    with open(log, "w") as file:
        try:
            result = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}",
                                     "-rd", f"report_file={report}"], stdout=file, stderr=subprocess.STDOUT,
                                    timeout=args.timeout_min * 60)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    if code == 0 and os.path.exists(report):
        with open(done, "w") as file:
            file.write(hashlib.md5(open(gds, "rb").read()).hexdigest() + " " + deck_sum + "\n")
    return number, core, code, time.time() - start


numbers = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"


def markers(report):
    """(rule, centre x, centre y) of each marker in a KLayout report database, in um and in the
    top cell's frame. The deck runs hierarchically, so a marker may be given in a child cell's
    frame, and counts once for each placement of that cell that the report lists."""
    tree = ElementTree.parse(report)
    # A rule that the deck outputs under a blank name is named by the first
    # word of its description
    names = {}
    for category in tree.getroot().iter("category"):
        name = category.findtext("name")
        if name is not None:
            description = category.findtext("description") or ""
            names[name] = name.strip("'\" ") or description.split(":", 1)[0].strip() or "(unnamed)"
    # Placements of each cell in its parents
    references = {}
    cells = tree.getroot().find("cells")
    for cell in (cells if cells is not None else []):
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        references[key] = [(ref.findtext("parent"), klayout.db.DCplxTrans.from_s(ref.findtext("trans")))
                           for ref in cell.iter("ref")]

    def frames(cell, depth=0):
        if depth > 64:
            raise ValueError(f"cell references nest too deep in {report}")
        if cell not in references:
            raise ValueError(f"a marker in cell {cell}, which the report does not list, in {report}")
        if not references[cell]:
            return [klayout.db.DCplxTrans()]
        return [trans * placement for parent, placement in references[cell] for trans in frames(parent, depth + 1)]

    found = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category")
        cell = item.findtext("cell")
        values = [value.text or "" for value in item.iter("value")]
        if category is None or cell is None or not values:
            raise ValueError(f"an item without a category, a cell or a value in {report}")
        points = [float(word) for value in values for word in re.findall(numbers, value.split(":", 1)[-1])]
        if len(points) < 2 or len(points) % 2:
            raise ValueError(f"a marker that gives no points in {report}: {values[0][:80]}")
        name = names.get(category.strip("'\""), category.strip("'\" ") or "(unnamed)")
        for trans in frames(cell):
            placed = [trans * klayout.db.DPoint(x, y) for x, y in zip(points[0::2], points[1::2])]
            xs, ys = [point.x for point in placed], [point.y for point in placed]
            found.append((name, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return found


# Rules that the sign-off drc check marked in windows that it passed
import glob
import json
passed_rules = {}
for run in args.signoff_runs:
    report = json.load(open(os.path.join(run, "report.json")))
    drc = report["checks"].get("drc")
    if drc is None or drc["status"] != "pass":
        sys.exit(f"drc_die: {run} has no drc check that passed")
    windows = sorted(glob.glob(os.path.join(run, "drc", "window*.lyrdb")))
    if not windows:
        sys.exit(f"drc_die: {run}/drc holds no window report")
    for window in windows:
        for rule, x, y in markers(window):
            passed_rules[rule] = passed_rules.get(rule, 0) + 1
    print(f"drc_die: {run}: {len(windows)} windows passed by sign-off, {sum(passed_rules.values())} markers "
          f"of {len(passed_rules)} rules in them so far")

failed = []
by_rule = {}
places = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for number, core, code, seconds in pool.map(run_tile, selected):
        report = os.path.join(args.out, f"tile{number}.lyrdb")
        if code != 0 or not os.path.exists(report):
            failed.append(f"tile {number}: the deck ended with {code}, log in {args.out}/tile{number}.log")
            print(f"drc_die: tile {number}: FAILED to run ({code}) after {seconds:.0f} s")
            continue
        try:
            found = markers(report)
        except (ElementTree.ParseError, ValueError) as error:
            failed.append(f"tile {number}: report not read: {error}")
            continue
        counted = 0
        for rule, x, y in found:
            # A tile on the die's edge owns all beyond that edge
            inside = (core.left == die.left or core.left * dbu <= x) and \
                     (core.right == die.right or x < core.right * dbu) and \
                     (core.bottom == die.bottom or core.bottom * dbu <= y) and \
                     (core.top == die.top or y < core.top * dbu)
            if inside:
                counted += 1
                by_rule[rule] = by_rule.get(rule, 0) + 1
                places.append((rule, x, y, number))
        how = f"{seconds:.0f} s" if seconds else "report kept from an earlier run of the same clip and deck"
        print(f"drc_die: tile {number}: {len(found)} markers in the clip, {counted} in its core, {how}")
        sys.stdout.flush()

with open(os.path.join(args.out, "markers.txt"), "w") as file:
    for rule, x, y, number in sorted(places):
        file.write(f"{rule} {x:.3f} {y:.3f} tile{number}\n")


def kind(rule):
    if rule in args.stock:
        return "stock"
    if rule in passed_rules:
        return "passed by sign-off"
    return "FAIL"


for rule in sorted(by_rule):
    print(f"drc_die: {rule:24s} {by_rule[rule]:8d}  {kind(rule)}")
counted = sum(count for rule, count in by_rule.items() if kind(rule) == "FAIL")
stock = sum(count for rule, count in by_rule.items() if kind(rule) == "stock")
passed = sum(count for rule, count in by_rule.items() if kind(rule) == "passed by sign-off")
if args.rules_out:
    with open(args.rules_out, "w") as file:
        file.writelines(f"{rule}\n" for rule in sorted(by_rule))
for line in failed:
    print(f"drc_die: {line}")
if args.only is not None:
    failed.append(f"only {len(selected)} of {len(tiles)} tiles were run")
verdict = "PASS" if not failed and (counted == 0 or args.reference) else "FAIL"
print(f"drc_die: {verdict}: {counted} markers of other rules, {stock} of stock rules, "
      f"{passed} of rules that sign-off passed in its windows, "
      f"{len(selected) - len([line for line in failed if line.startswith('tile')])} of {len(tiles)} tiles read")
sys.exit(0 if verdict == "PASS" else 1)
