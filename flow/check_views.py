"""Checks of the hand-off views: the abstract LEF against the routed layout, and the corners' timing models."""

import argparse
import bisect
import re
import sys

failures = []


def result(name, ok, detail):
    print(f"views: {'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(rectangle, amount):
    x0, y0, x1, y1 = rectangle
    return (x0 - amount, y0 - amount, x1 + amount, y1 + amount)


# Technology LEF: direction, width, pitch and spacing of each routing layer, in nm
def read_tech(path):
    layers = {}
    text = open(path).read()
    for name, body in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", text, re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        width = float(re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", body).group(1))
        pitch = float(re.search(r"\n\s*PITCH\s+([\d.]+)", body).group(1))
        spacing = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", body) or re.search(r"SPACINGTABLE.*?WIDTH\s+0\.0\s+([\d.]+)", body, re.S)
        layers[name] = {"direction": direction, "width": round(width * 1000), "pitch": round(pitch * 1000),
                        "spacing": round(float(spacing.group(1)) * 1000)}
    return layers


# Routed DEF: die, tracks and pins, in nm
def read_def(path):
    die = None
    tracks = {}
    pins = {}
    scale = 1.0
    statement = []
    section = None
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = 1000.0 / int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(round(value * scale) for value in numbers[:4])
                elif line.startswith("TRACKS"):
                    fields = line.split()
                    start, count, step = int(fields[2]), int(fields[4]), int(fields[6])
                    positions = tracks.setdefault((fields[8], fields[1]), set())
                    positions.update(round((start + i * step) * scale) for i in range(count))
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END PINS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                name, pin = parse_def_pin(statement, scale)
                pins[name] = pin
                statement = []
    if die is None or not pins:
        sys.exit(f"views: no die or pins in {path}")
    return die, tracks, pins


def parse_def_pin(tokens, scale):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    name = tokens[1]
    ports = [[]]
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("DIRECTION", "USE"):
            pin[token.lower()] = tokens[index + 1]
        elif token == "PORT":
            if ports[-1]:
                ports.append([])
        elif token == "LAYER":
            layer = tokens[index + 1]
            start = tokens.index("(", index)
            x0, y0 = int(tokens[start + 1]), int(tokens[start + 2])
            x1, y1 = int(tokens[start + 5]), int(tokens[start + 6])
            ports[-1].append((layer, (x0, y0, x1, y1)))
            index = start + 7
            continue
        elif token == "POLYGON":
            sys.exit(f"views: pin {name} has a polygon, which this check does not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orientation != "N":
                sys.exit(f"views: pin {name} has orientation {orientation}, which this check does not read")
            for layer, (x0, y0, x1, y1) in ports[-1]:
                pin["shapes"].add((layer, tuple(round(value * scale) for value in (x + x0, y + y0, x + x1, y + y1))))
            ports[-1] = [("placed", None)]
            index += 6
            continue
        index += 1
    if any(layer != "placed" for port in ports for layer, _ in port):
        sys.exit(f"views: pin {name} has a shape without a placement")
    return name, pin


# Abstract LEF: size, origin, pins and obstructions, in nm
def read_lef(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", text)
    origin = re.search(r"\n\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", text)

    def shapes(section):
        found = []
        layer = None
        for line in section.splitlines():
            if match := re.match(r"\s*LAYER\s+(\S+)", line):
                layer = match.group(1)
            elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
                found.append((layer, tuple(round(float(value) * 1000) for value in match.groups())))
            elif line.strip().startswith("POLYGON"):
                sys.exit(f"views: {path} has polygons, which this check does not read")
        return found

    pins = {}
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\n)", text, re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        ports = re.findall(r"\n\s*PORT\n(.*?)\n\s*END(?:\n|$)", body, re.S)
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "shapes": set(shape for port in ports for shape in shapes(port))}
    obs = re.search(r"\n\s*OBS\n(.*?)\n\s*END\n", text, re.S)
    obstructions = {}
    for layer, rectangle in shapes(obs.group(1) if obs else ""):
        obstructions.setdefault(layer, []).append(rectangle)
    return {"size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)) if size else None,
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "obstructions": obstructions}


def check_lef(args):
    tech = read_tech(args.tech_lef)
    die, tracks, def_pins = read_def(args.routed_def)
    lef = read_lef(args.lef)
    print(f"views: {args.lef}: {len(lef['pins'])} pins, obstructions on {' '.join(lef['obstructions'])}")

    # Size and origin
    die_size = (die[2] - die[0], die[3] - die[1])
    result("size", lef["size"] == die_size and die[:2] == (0, 0) and lef["origin"] == (0.0, 0.0),
           f"LEF {lef['size']} nm at origin {lef['origin']}, die {die_size} nm from {die[:2]}")

    # Pins: each port of the DEF with its direction, use, layers and shapes
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    wrong = []
    for name in sorted(set(def_pins) & set(lef["pins"])):
        expected, found = def_pins[name], lef["pins"][name]
        if not found["shapes"] or found["shapes"] != expected["shapes"] \
                or found["direction"] != expected["direction"] or found["use"] != expected["use"]:
            wrong.append(name)
    for name in (missing + extra + wrong)[:10]:
        print(f"views: pin {name}: DEF {sorted(def_pins.get(name, {}).get('shapes', []))[:3]}, "
              f"LEF {sorted(lef['pins'].get(name, {}).get('shapes', []))[:3]}")
    result("pins", not (missing or extra or wrong),
           f"{len(def_pins)} in the DEF, {len(lef['pins'])} in the LEF, {len(missing)} missing, "
           f"{len(extra)} extra, {len(wrong)} with other shapes, layers, direction or use")

    # Supplies: pins on the power layers only, and each supply on the top one
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers_used = {name: sorted({layer for layer, _ in pin["shapes"]}) for name, pin in supplies.items()}
    uses = sorted(pin["use"] for pin in supplies.values())
    result("supply_pins", uses == ["GROUND", "POWER"]
           and all(layers and set(layers) <= set(args.power_layers) and args.power_layers[-1] in layers
                   for layers in layers_used.values()),
           ", ".join(f"{name} on {' '.join(layers)} ({len(supplies[name]['shapes'])} shapes)"
                     for name, layers in sorted(layers_used.items())) or "none")

    # Reserved tracks: every fourth preferred track from the first, open by
    # one spacing each side of a wire of minimum width
    for layer in args.reserved_layers:
        rule = tech[layer]
        axis = "Y" if rule["direction"] == "HORIZONTAL" else "X"
        positions = sorted(tracks.get((layer, axis), []))
        if len(positions) < args.every:
            result(f"reserved_{layer}", False, f"no {axis} tracks of {layer} in the DEF")
            continue
        reserved = positions[::args.every]
        half = rule["width"] // 2 + rule["spacing"]
        shapes = [(kind, rectangle) for kind, rectangle in
                  [("OBS", r) for r in lef["obstructions"].get(layer, [])] +
                  [(f"pin {name}", r) for name, pin in lef["pins"].items() for l, r in pin["shapes"] if l == layer]]
        hits = 0
        for kind, (x0, y0, x1, y1) in shapes:
            low, high = (y0, y1) if axis == "Y" else (x0, x1)
            for track in reserved[bisect.bisect_right(reserved, low - half):bisect.bisect_left(reserved, high + half)]:
                if hits < 5:
                    print(f"views: {kind} on {layer} ({x0} {y0} {x1} {y1}) nm covers the reserved track at {track} nm")
                hits += 1
        result(f"reserved_{layer}", hits == 0,
               f"{len(reserved)} of {len(positions)} tracks, open {half} nm each side, {hits} covered")

    # Pin access: no obstruction within one spacing of a pin on its layer
    blocked = 0
    for name, pin in lef["pins"].items():
        for layer, rectangle in pin["shapes"]:
            clearance = grown(rectangle, tech[layer]["spacing"]) if layer in tech else rectangle
            for obstruction in lef["obstructions"].get(layer, []):
                if overlaps(clearance, obstruction):
                    if blocked < 5:
                        print(f"views: pin {name} on {layer} {rectangle} nm meets obstruction {obstruction} nm")
                    blocked += 1
    result("pin_access", blocked == 0, f"{blocked} pin shapes within one spacing of an obstruction")

    check_cover(args, tech, lef)


# Every drawn shape of the layout on the routing layers lies under an
# obstruction or a pin of its layer. Only the clearance round a pin may hold
# uncovered metal, which in a clean layout is the pin's own net.
def check_cover(args, tech, lef):
    import klayout.db as db

    layer_map = dict(re.findall(r"(M\d) : (\d+)/0", open(args.layer_map).read()))
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        result("cover", False, f"no cell {args.top} in {args.gds}")
        return
    scale = 0.001 / layout.dbu

    def region(rectangles):
        shapes = db.Region()
        for rectangle in rectangles:
            shapes.insert(db.Box(*(round(value * scale) for value in rectangle)))
        return shapes

    store = db.DeepShapeStore()
    store.threads = args.threads
    for layer in args.cover_layers:
        if layer not in layer_map:
            result(f"cover_{layer}", False, f"no {layer} in {args.layer_map}")
            continue
        index = layout.find_layer(int(layer_map[layer]), 0)
        if index is None:
            result(f"cover_{layer}", False, f"no {layer} ({layer_map[layer]}/0) in {args.gds}")
            continue
        metal = db.Region(top.begin_shapes_rec(index), store)
        pins = [rectangle for pin in lef["pins"].values() for l, rectangle in pin["shapes"] if l == layer]
        cover = region(lef["obstructions"].get(layer, []) + pins)
        clearance = region([grown(rectangle, tech[layer]["spacing"]) for rectangle in pins])
        uncovered = metal - cover
        outside = uncovered - clearance
        area = outside.area() * layout.dbu ** 2
        for polygon in list(outside.each())[:3]:
            print(f"views: {layer} metal not covered at {polygon.bbox().to_dtype(layout.dbu)} um")
        result(f"cover_{layer}", outside.is_empty(),
               f"{metal.count()} shapes, {uncovered.count()} pieces uncovered, "
               f"{outside.count()} of them outside the pin clearances ({area:.4f} um2)")


# Liberty groups by brace matching
BRACE = re.compile(r"[{}]")


def groups(text, name, nested=True):
    """(argument, body) of the groups named name; without nested, none that lies inside another."""
    end = -1
    for match in re.finditer(r"\b" + name + r"\s*\(([^)]*)\)\s*\{", text):
        if not nested and match.start() < end:
            continue
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                end = brace.end()
                yield match.group(1).strip().strip('"'), text[match.end():brace.start()]
                break


def clock_to_output(path, clock, prefix):
    """{(pin, early or late, rise or fall): delay at the first table entry} of the outputs named prefix*."""
    text = open(path).read()
    delays = {}
    for name, body in groups(text, "pin", nested=False):
        if not name.startswith(prefix) or not re.search(r"direction\s*:\s*output", body):
            continue
        for _, timing in groups(body, "timing"):
            if not re.search(rf'related_pin\s*:\s*"{clock}"', timing) or "rising_edge" not in timing:
                continue
            kind = "early" if "sdf_cond" in timing else "late"
            for edge in ("rise", "fall"):
                table = re.search(rf"cell_{edge}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"([^\"]*)\"", timing)
                if table:
                    delays[(name, kind, edge)] = float(table.group(1).split(",")[0])
    return delays


def check_liberty(args):
    corners = [("SS", args.ss), ("TT", args.tt), ("FF", args.ff)]
    figures = {}
    for corner, path in corners:
        figures[corner] = clock_to_output(path, args.clock, args.outputs)
        text = open(path).read(4000)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        print(f"views: {corner} {path}: {len(figures[corner])} clock-to-output arcs of {args.outputs}*, "
              f"{voltage.group(1) if voltage else '?'} V, {temperature.group(1) if temperature else '?'} C")
    keys = set(figures["SS"])
    result("arcs", bool(keys) and all(set(figures[corner]) == keys for corner, _ in corners),
           f"{len(keys)} arcs from {args.clock} at SS, {len(figures['TT'])} at TT, {len(figures['FF'])} at FF")
    if not keys:
        return
    out_of_order = [key for key in sorted(keys & set(figures["TT"]) & set(figures["FF"]))
                    if not figures["SS"][key] > figures["TT"][key] > figures["FF"][key]]
    for key in out_of_order[:5]:
        print(f"views: {key}: SS {figures['SS'][key]}, TT {figures['TT'][key]}, FF {figures['FF'][key]} ps")
    for kind in ("early", "late"):
        key = min((key for key in keys if key[1] == kind and key in figures["FF"]),
                  key=lambda key: figures["SS"][key] - figures["FF"][key], default=None)
        if key:
            print(f"views: smallest SS to FF step, {kind}: {key[0]} {key[2]}, SS {figures['SS'][key]}, "
                  f"TT {figures['TT'].get(key)}, FF {figures['FF'][key]} ps")
    result("corner_order", not out_of_order,
           f"{len(out_of_order)} of {len(keys)} arcs not slower at SS than at TT and at TT than at FF")

    # The model timed as the chip would time it, against the layout timed
    # at the same corner
    for corner, layout_file, model_file in args.arrivals:
        layout, model = read_arrivals(layout_file), read_arrivals(model_file)
        common = sorted(set(layout) & set(model))
        differences = {key: model[key] - layout[key] for key in common}
        far = [key for key in common if abs(differences[key]) > args.tolerance]
        for key in sorted(far, key=lambda key: -abs(differences[key]))[:5]:
            print(f"views: {corner} {key[0]} {key[1]}: layout {layout[key]}, model {model[key]} ps")
        for side in ("min", "max"):
            values = [differences[key] for key in common if key[0] == side]
            if values:
                print(f"views: {corner} {side} model less layout: {min(values):.2f} to {max(values):.2f} ps")
        result(f"model_{corner}", bool(common) and len(common) == len(layout) == len(model) and not far,
               f"{len(common)} arrivals in both of {len(layout)} and {len(model)}, "
               f"{len(far)} apart by more than {args.tolerance} ps")


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for line in file:
            side, port, value = line.split()
            arrivals[(side, port)] = float(value)
    return arrivals


# A top of one instance with the block's ports, for timing the model
def write_wrapper(args):
    with open(args.netlist) as file:
        header = file.read(1 << 20)
    module = re.search(rf"module {args.top}\s*\((.*?)\);", header, re.S)
    if not module:
        sys.exit(f"views: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in module.group(1).split(",")]
    body = header[module.end():]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;", body, re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        sys.exit(f"views: the port declarations of {args.top} do not match its port list")
    lines = [f"module {args.top}_wrapper ({', '.join(ports)});"]
    lines += [f" {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f" {args.top} u_{args.top} ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"views: {args.out} written with {len(ports)} ports")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
lef_parser = commands.add_parser("lef")
lef_parser.add_argument("--lef", required=True)
lef_parser.add_argument("--def", dest="routed_def", required=True)
lef_parser.add_argument("--gds", required=True)
lef_parser.add_argument("--tech-lef", required=True)
lef_parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology, for the GDS layer numbers")
lef_parser.add_argument("--top", default="kvb")
lef_parser.add_argument("--reserved-layers", nargs="+", default=["M6", "M7"])
lef_parser.add_argument("--every", type=int, default=4)
lef_parser.add_argument("--power-layers", nargs="+", default=["M8", "M9"])
lef_parser.add_argument("--cover-layers", nargs="*", default=[f"M{i}" for i in range(1, 10)])
lef_parser.add_argument("--threads", type=int, default=4)
liberty_parser = commands.add_parser("liberty")
liberty_parser.add_argument("--ss", required=True)
liberty_parser.add_argument("--tt", required=True)
liberty_parser.add_argument("--ff", required=True)
liberty_parser.add_argument("--clock", default="clk")
liberty_parser.add_argument("--outputs", default="k_", help="prefix of the outputs compared")
liberty_parser.add_argument("--arrivals", nargs=3, action="append", default=[], metavar=("CORNER", "LAYOUT", "MODEL"),
                            help="arrivals from the layout and from the model at one corner")
liberty_parser.add_argument("--tolerance", type=float, default=5.0, help="ps between layout and model")
wrapper_parser = commands.add_parser("wrapper")
wrapper_parser.add_argument("--netlist", required=True)
wrapper_parser.add_argument("--top", default="kvb")
wrapper_parser.add_argument("--out", required=True)
args = parser.parse_args()

if args.command == "wrapper":
    write_wrapper(args)
    sys.exit(0)
if args.command == "lef":
    check_lef(args)
else:
    check_liberty(args)
status = "FAIL" if failures else "PASS"
print(f"CHECK views_{args.command} failures={len(failures)} {' '.join(failures)} {status}".replace("  ", " "))
sys.exit(1 if failures else 0)
