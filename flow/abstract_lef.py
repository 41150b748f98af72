"""Open the reserved tracks and the pins in the obstructions of an abstract LEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True, help="abstract with every layer in use covered")
parser.add_argument("--tracks", required=True, help="routing layers and reserved tracks from flow/views.tcl")
parser.add_argument("--out", required=True, help="abstract to write")
args = parser.parse_args()

# Layers and reserved tracks, in database units
layers = {}
reserved = {}
with open(args.tracks) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "layer":
            layers[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
        elif fields[0] == "reserved":
            reserved[fields[1]] = [int(field) for field in fields[2:]]
if not reserved:
    sys.exit(f"abstract_lef: no reserved tracks in {args.tracks}")

text = open(args.lef).read()
units = re.search(r"DATABASE MICRONS (\d+)", text)
size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", text)
if not units or not size:
    sys.exit(f"abstract_lef: no units or size in {args.lef}")
dbu = int(units.group(1))


def to_dbu(value):
    return round(float(value) * dbu)


width, height = to_dbu(size.group(1)), to_dbu(size.group(2))
rect_pattern = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
layer_pattern = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def shapes(section):
    """(layer, rectangle) pairs of a PORT or OBS section."""
    found = []
    layer = None
    for line in section.splitlines():
        if match := layer_pattern.match(line):
            layer = match.group(1)
        elif match := rect_pattern.match(line):
            found.append((layer, tuple(to_dbu(value) for value in match.groups())))
        elif line.strip().startswith("POLYGON"):
            sys.exit("abstract_lef: polygons are not handled")
    return found


def subtract(rectangles, cut):
    """Rectangles less one cut, as rectangles."""
    cx0, cy0, cx1, cy1 = cut
    kept = []
    for rectangle in rectangles:
        x0, y0, x1, y1 = rectangle
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            kept.append(rectangle)
            continue
        if y0 < cy0:
            kept.append((x0, y0, x1, cy0))
        if cy1 < y1:
            kept.append((x0, cy1, x1, y1))
        if x0 < cx0:
            kept.append((x0, max(y0, cy0), cx0, min(y1, cy1)))
        if cx1 < x1:
            kept.append((cx1, max(y0, cy0), x1, min(y1, cy1)))
    return kept


# Pin shapes by layer
pins = {}
for port in re.findall(r"\n\s*PORT\n(.*?)\n\s*END\n", text, re.S):
    for layer, rectangle in shapes(port):
        pins.setdefault(layer, []).append(rectangle)

obs = re.search(r"\n(\s*OBS\n)(.*?)(\n\s*END\n)", text, re.S)
if not obs:
    sys.exit(f"abstract_lef: no OBS in {args.lef}")
covered = {}
order = []
for layer, rectangle in shapes(obs.group(2)):
    if layer not in covered:
        order.append(layer)
    covered.setdefault(layer, []).append(rectangle)

# A reserved track stays open by one spacing each side of a wire of minimum
# width, so a chip route on it meets every rule. Each pin stays open by one
# spacing all round, where only its own net's wires can lie in a clean layout.
for layer in order:
    if layer not in layers:
        continue
    direction, wire_width, pitch = layers[layer]
    spacing = pitch - wire_width
    rectangles = covered[layer]
    before = len(rectangles)
    half = wire_width // 2 + spacing
    for track in reserved.get(layer, []):
        if direction == "HORIZONTAL":
            rectangles = subtract(rectangles, (0, track - half, width, track + half))
        else:
            rectangles = subtract(rectangles, (track - half, 0, track + half, height))
    for x0, y0, x1, y1 in pins.get(layer, []):
        rectangles = subtract(rectangles, (x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing))
    covered[layer] = rectangles
    print(f"abstract_lef: {layer} {before} rectangles to {len(rectangles)}, "
          f"{len(reserved.get(layer, []))} tracks and {len(pins.get(layer, []))} pin shapes opened")

missing = sorted(set(reserved) - set(covered))
if missing:
    sys.exit(f"abstract_lef: no obstructions on {' '.join(missing)}, so the routing there is not in the abstract")


def microns(value):
    return f"{value / dbu:.{len(str(dbu)) - 1}f}".rstrip("0").rstrip(".")


lines = []
for layer in order:
    lines.append(f"    LAYER {layer} ;")
    for rectangle in sorted(covered[layer], key=lambda r: (r[1], r[0])):
        lines.append("     RECT  " + " ".join(microns(value) for value in rectangle) + " ;")
section = obs.group(1) + "\n".join(lines) + obs.group(3)
with open(args.out, "w") as file:
    file.write(text[:obs.start()] + "\n" + section + text[obs.end():])
print(f"abstract_lef: {args.out} written")
