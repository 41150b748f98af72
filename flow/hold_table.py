#!/usr/bin/env python3
"""Hold paths through the hold buffers, joined over the scenes of flow/hold_paths.tcl: for each padded pin,
the scene where its slack without the buffers is least, and a summary by kind of pin and by start group."""
import argparse
import collections
import csv
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("tables", nargs="+", help="SCENE=TABLE, as written by flow/hold_paths.tcl")
parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin in ps")
parser.add_argument("--groups", type=int, default=12, help="start groups to list")
args = parser.parse_args()

# Each pin's worst scene
worst = {}
classes = {}
for entry in args.tables:
    scene, _, path = entry.partition("=")
    if not path:
        sys.exit(f"hold_table: {entry} is not SCENE=TABLE")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_table: {path} has no rows")
    for row in rows:
        classes[row["pin"]] = row["class"]
        if row["slack_without_ps"] == "-":
            continue
        row["scene"] = scene
        if row["pin"] not in worst or float(row["slack_without_ps"]) < float(worst[row["pin"]]["slack_without_ps"]):
            worst[row["pin"]] = row
untimed = sorted(set(classes) - set(worst))
if untimed:
    sys.exit(f"hold_table: {len(untimed)} padded pins have no hold path in any scene, such as {' '.join(untimed[:5])}")


def median(rows, key):
    return statistics.median(float(row[key]) for row in rows)


def bins(rows):
    values = [float(row["slack_without_ps"]) for row in rows]
    return (sum(value < 0 for value in values), sum(0 <= value < args.margin for value in values),
            sum(value >= args.margin for value in values))


columns = "launch_ps capture_ps hold_time_ps crpr_ps data_ps hold_buffers_ps slack_without_ps".split()
print(f"hold_table: {len(worst)} padded pins, margin {args.margin} ps; medians in the worst scene of each pin")
print("kind                 pins  scenes                       " + " ".join(f"{column[:-3]:>14}" for column in columns)
      + "   short  in_margin  spare")
by_class = collections.defaultdict(list)
for row in worst.values():
    by_class[row["class"]].append(row)
for kind, rows in sorted(by_class.items(), key=lambda item: -len(item[1])):
    scenes = collections.Counter(row["scene"] for row in rows)
    scene_text = ",".join(f"{scene}:{count}" for scene, count in scenes.most_common())
    print(f"{kind:18s} {len(rows):6d}  {scene_text:28s} " + " ".join(f"{median(rows, column):14.1f}" for column in columns)
          + "   %5d  %9d  %5d" % bins(rows))

print("\nstart group                                         kind                 pins  launch capture   data padding without  short in_margin spare")
by_group = collections.defaultdict(list)
for row in worst.values():
    by_group[(row["start_group"], row["class"])].append(row)
for (group, kind), rows in sorted(by_group.items(), key=lambda item: -len(item[1]))[:args.groups]:
    print(f"{group[:50]:50s}  {kind:18s} {len(rows):6d} " + " ".join(f"{median(rows, column):7.1f}" for column in
          ("launch_ps", "capture_ps", "data_ps", "hold_buffers_ps", "slack_without_ps")) + "  %5d %9d %5d" % bins(rows))
