#!/usr/bin/env python3
"""Picture of the functional ECO: the die, the macros, the patch cells and the spare clusters, drawn from the final DEF."""
import argparse
import os
import re
import sys

import klayout.db
import klayout.lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pixels", type=int, default=900, help="height of the picture")
parser.add_argument("--marker-um", type=float, default=2.0, help="side of the square drawn for each cell")
args = parser.parse_args()

# Places of the macros, the patch cells (eco_*, and the new registers that the
# patch names) and the spare cells
place = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
die = None
dbu = None
macros, patch, spares = [], [], []
with open(args.def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            words = line.replace("(", " ").replace(")", " ").split()
            die = klayout.db.Box(int(words[1]), int(words[2]), int(words[3]), int(words[4]))
        match = place.match(line)
        if match:
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith(("fakeram", "fakeregfile")):
                macros.append((master, x, y))
            elif name.startswith("eco_") or name.startswith("u_regs.status\\[3\\]"):
                patch.append((x, y))
            elif name.startswith("spare_"):
                spares.append((x, y))
if die is None or not patch or not spares:
    sys.exit(f"eco_picture: die {die}, {len(patch)} patch cells and {len(spares)} spares in {args.def_file}")

# Macro sizes from their LEF
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
sizes = {}
for master in {master for master, x, y in macros}:
    with open(os.path.join(platform, "lef", f"{master}.lef")) as file:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read())
    if not found:
        sys.exit(f"eco_picture: no SIZE in the LEF of {master}")
    sizes[master] = (round(float(found.group(1)) * dbu), round(float(found.group(2)) * dbu))
layout = klayout.db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("kvb")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
patched = layout.layer(3, 0)
spared = layout.layer(4, 0)
top.shapes(outline).insert(die)
for master, x, y in macros:
    width, height = sizes[master]
    top.shapes(blocks).insert(klayout.db.Box(x, y, x + width, y + height))
half = int(args.marker_um * dbu / 2)
for x, y in patch:
    top.shapes(patched).insert(klayout.db.Box(x - half, y - half, x + half, y + half))
for x, y in spares:
    top.shapes(spared).insert(klayout.db.Box(x - half, y - half, x + half, y + half))
print(f"eco_picture: {len(patch)} patch cells, {len(spares)} spare cells, {len(macros)} macros")

view = klayout.lay.LayoutView()
index = view.show_layout(layout, False)
for layer, colour in ((outline, 0x808080), (blocks, 0x406040), (patched, 0xff3030), (spared, 0x30a0ff)):
    properties = klayout.lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.to_dtype(layout.dbu).enlarged(2, 2))
width = round(args.pixels * die.width() / die.height())
view.save_image(args.out, width, args.pixels)
print(f"eco_picture: {args.out}")
