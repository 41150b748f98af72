"""Spare cells of kvb: clusters placed in the free rows of a routed layout, written as the committed list."""

import argparse
import csv
import gzip
import hashlib
import os
import re
import sys

import numpy as np

COLUMNS = ["name", "cell", "x", "y", "orientation", "region", "cluster"]

# One cluster, in the order of placement. A mux is an AO22 with one of the
# inverters on its select, since the kit has no MUX2. The first tie cell
# holds the flops' inputs and goes to their middle, the second the gates'.
CLUSTER = [
    ("dff0", "SDFHx1"), ("dff1", "SDFHx1"),
    ("xor", "XOR2x2"), ("ao22", "AO22x1"), ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"),
    ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("and2", "AND2x2"), ("or2", "OR2x2"),
    ("buf", "BUFx2"), ("inv0", "INVx1"), ("inv1", "INVx1"),
    ("tie0", "TIELOx1"), ("tie1", "TIELOx1"),
]
FLAVOUR = "ASAP7_75t_L"
SHARE = 0.01
SEARCH_UM = 40.0
# Coverage that the plan asks of the targets; the distance that the placed
# clusters give is printed and is the figure to state
GOAL_UM = 40.0


def fail(message):
    sys.exit(f"spares: {message}")


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        fail(f"flow/settings.tcl has no {name}")
    return match.group(1)


# Size and signal pins of every master in the LEFs
def read_lefs(paths, dbu):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0, "height": 0, "signal": 0, "outputs": [], "m2": []}
                    layer = None
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["width"] = round(float(words[1]) * dbu)
                    masters[name]["height"] = round(float(words[3]) * dbu)
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == "M2":
                    masters[name]["m2"].append(tuple(round(float(value) * dbu) for value in words[1:5]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "direction": "INPUT"}
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        masters[name]["signal"] += 1
                        if pin["direction"] == "OUTPUT":
                            masters[name]["outputs"].append(pin["name"])
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# M2 width, spacing and the M2 shapes of each via of the technology LEF
def read_tech(path, dbu):
    tech = {"vias": {}}
    layer = None
    via = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                layer = None
            elif words[0] == "LAYER" and via is not None:
                layer = words[1]
            elif words[0] == "RECT" and via is not None and layer == "M2":
                tech["vias"].setdefault(via, []).append(tuple(round(float(value) * dbu) for value in words[1:5]))
            elif words[0] == "END" and via is not None and words[1:2] == [via]:
                via = None
            elif via is None and layer == "M2" and words[0] in ("WIDTH", "SPACING") and words[0].lower() not in tech:
                tech[words[0].lower()] = round(float(words[1]) * dbu)
    if "width" not in tech or "spacing" not in tech:
        fail(f"{path}: no M2 width or spacing")
    return tech


# M2 shapes of the routed signal nets: wires, patches and via pads
def route_shapes(routes, vias, width):
    shapes = []
    for layer, text in routes:
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        rect = None
        via = None
        i = 0
        while i < len(words):
            word = words[i]
            if word == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                i = end + 1
            elif word == "RECT":
                end = words.index(")", i)
                rect = [int(value) for value in words[i + 2:end]]
                i = end + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif word in ("TAPER", ";", "+"):
                i += 1
            else:
                via = word
                i += 1
        if not points:
            continue
        if layer == "M2":
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                half = width // 2
                if y1 == y2:
                    shapes.append((min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - half, max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + half))
                else:
                    shapes.append((x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half))
            if rect:
                x, y = points[0][:2]
                shapes.append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        if via in vias:
            x, y = points[-1][:2]
            shapes.extend((x + a, y + b, x + c, y + d) for a, b, c, d in vias[via])
    return shapes


# Rows, cells, placement blockages and clock nets of the DEF
def read_def(path):
    layout = {"rows": [], "cells": [], "blockages": [], "clock_pins": {}, "routes": [], "vias": {}, "m2_tracks": []}
    section = None
    net_pins = []
    net_clock = False
    net_header = False

    def end_net():
        if net_clock:
            for inst, pin in net_pins:
                layout["clock_pins"].setdefault(inst, []).append(pin)

    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("TRACKS Y") and line.split()[-2] == "M2":
                    layout["m2_tracks"].append(int(line.split()[2]))
                elif line.startswith("ROW "):
                    words = line.split()
                    layout["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("VIAS"):
                    section = "vias"
                continue
            if line.startswith("END "):
                if section == "nets":
                    end_net()
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    layout["cells"].append((name, master, int(x), int(y), orient))
                elif line.strip().startswith("-"):
                    fail(f"{path}: unplaced or unparsed component: {line.strip()}")
            elif section == "blockages":
                if "PLACEMENT" in line:
                    numbers = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in value]
                    if len(numbers) != 4:
                        fail(f"{path}: unparsed placement blockage: {line.strip()}")
                    layout["blockages"].append(numbers)
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    end_net()
                    net_pins = []
                    net_clock = False
                    net_header = True
                route = None
                if net_header:
                    cut = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", line)
                    head = line[:cut.start()] if cut else line
                    net_pins.extend(re.findall(r"\( (\S+) (\S+) \)", head))
                    if "USE CLOCK" in head:
                        net_clock = True
                    if cut:
                        net_header = False
                        route = line[cut.end():]
                elif stripped.startswith("NEW "):
                    route = stripped[4:]
                if route is not None:
                    words = route.split(None, 1)
                    if words and words[0] in ("M1", "M2"):
                        layout["routes"].append((words[0], words[1] if len(words) > 1 else ""))
            elif section == "vias":
                for layer, x1, y1, x2, y2 in re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    if layer == "M2":
                        name = line.split()[1]
                        layout["vias"].setdefault(name, []).append((int(x1), int(y1), int(x2), int(y2)))
    for key in ("dbu", "die"):
        if key not in layout:
            fail(f"{path}: no {key}")
    if not layout["rows"] or not layout["cells"]:
        fail(f"{path}: no rows or no components")
    return layout


# Regions by the bank columns, as flow/region_density.tcl draws them
def make_regions(banks, core):
    columns = sorted({bank[0] for bank in banks})
    if len(banks) != 8 or len(columns) != 2:
        fail(f"expected 8 banks in 2 columns, found {len(banks)} in {len(columns)}")
    low_x, high_x = columns
    width = banks[0][2] - banks[0][0]
    low_right, high_right = low_x + width, high_x + width
    low_banks = sorted((bank for bank in banks if bank[0] == low_x), key=lambda bank: bank[1])
    stack_bottom, stack_top = low_banks[0][1], low_banks[-1][3]
    channel_bottom = channel_top = 0
    for below, above in zip(low_banks, low_banks[1:]):
        if above[1] - below[3] > channel_top - channel_bottom:
            channel_bottom, channel_top = below[3], above[1]
    channel_middle = (channel_bottom + channel_top) // 2
    llx, lly, urx, ury = core
    return [
        ("north band", [(llx, stack_top, urx, ury)]),
        ("west strip", [(llx, stack_bottom, low_x, stack_top)]),
        ("low column", [(low_x, stack_bottom, low_right, channel_bottom), (low_x, channel_top, low_right, stack_top)]),
        ("column channel", [(low_right, stack_bottom, high_x, channel_bottom), (low_right, channel_top, high_x, stack_top)]),
        ("high column", [(high_x, stack_bottom, high_right, channel_bottom), (high_x, channel_top, high_right, stack_top)]),
        ("K/V channel", [(low_x, channel_bottom, high_right, channel_top)]),
        ("east strip, K", [(high_right, channel_middle, urx, stack_top)]),
        ("east strip, V", [(high_right, stack_bottom, urx, channel_middle)]),
        ("south band", [(llx, lly, urx, stack_bottom)]),
    ]


def region_of(regions, x, y):
    for name, boxes in regions:
        for x1, y1, x2, y2 in boxes:
            if x1 <= x < x2 and y1 <= y < y2:
                return name
    return ""


# Centres of equal slices of the points along their longer axis
def slices(points, k):
    axis = 0 if np.ptp(points[:, 0]) > np.ptp(points[:, 1]) else 1
    order = np.argsort(points[:, axis], kind="stable")
    return np.array([points[part].mean(axis=0) for part in np.array_split(order, k)])


# Centres of gravity of the groups of points nearest each centre, from the given start
def k_means(points, centres):
    k = len(centres)
    for _ in range(100):
        distance = np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
        group = distance.argmin(axis=1)
        moved = np.array([points[group == i].mean(axis=0) if (group == i).any() else centres[i] for i in range(k)])
        if np.allclose(moved, centres):
            break
        centres = moved
    return centres


# Sites of the rows: -1 no row, 0 filler only, 1 cell without signal pins, 2 cell with them
class SiteGrid:
    def __init__(self, rows, site_width, row_height):
        self.x0 = min(row[0] for row in rows)
        self.y0 = min(row[1] for row in rows)
        self.site = site_width
        self.height = row_height
        sites = max((row[0] - self.x0) // site_width + row[3] for row in rows)
        count = (max(row[1] for row in rows) - self.y0) // row_height + 1
        self.state = np.full((count, sites), -1, dtype=np.int8)
        self.closed = np.zeros((count, sites), dtype=bool)
        self.orient = np.full(count, "", dtype=object)
        for x, y, orient, number, step in rows:
            if step != site_width or (x - self.x0) % site_width or (y - self.y0) % row_height:
                fail(f"row at ({x}, {y}) is off the site grid")
            row = (y - self.y0) // row_height
            first = (x - self.x0) // site_width
            self.state[row, first:first + number] = 0
            self.orient[row] = orient

    # M2 tracks of every row that an existing wire, or a via's pad, comes
    # within the spacing of
    def add_wires(self, shapes, tracks, half_width, spacing):
        self.tracks = tracks
        self.half_width = half_width
        self.wired = np.zeros((self.state.shape[0], len(tracks), self.state.shape[1]), dtype=bool)
        for x1, y1, x2, y2 in shapes:
            low, high = y1 - spacing - half_width, y2 + spacing + half_width
            first = max(0, (x1 - spacing - self.x0) // self.site)
            last = min(self.state.shape[1], -(-(x2 + spacing - self.x0) // self.site))
            for row in range(max(0, (low - self.y0) // self.height), min(self.state.shape[0], (high - self.y0) // self.height + 1)):
                for index, offset in enumerate(tracks):
                    track = self.y0 + row * self.height + offset
                    if low < track < high:
                        self.wired[row, index, first:last] = True

    # Tracks and sites that a master's own M2 takes, in each row orientation
    def footprint(self, shapes):
        taken = {"N": [], "FS": []}
        for x1, y1, x2, y2 in shapes:
            for orient, (low, high) in (("N", (y1, y2)), ("FS", (self.height - y2, self.height - y1))):
                for index, offset in enumerate(self.tracks):
                    if low < offset + self.half_width and high > offset - self.half_width:
                        taken[orient].append((index, x1 // self.site, -(-x2 // self.site)))
        return taken

    def span(self, x1, y1, x2, y2):
        rows = max(0, (y1 - self.y0) // self.height), min(self.state.shape[0], -(-(y2 - self.y0) // self.height))
        sites = max(0, (x1 - self.x0) // self.site), min(self.state.shape[1], -(-(x2 - self.x0) // self.site))
        return slice(*rows), slice(*sites)

    def mark(self, x, y, width, value, padded):
        row = (y - self.y0) // self.height
        first = (x - self.x0) // self.site
        last = first + -(-width // self.site)
        if (x - self.x0) % self.site:
            fail(f"cell at ({x}, {y}) is off the site grid")
        self.state[row, first:last] = value
        if padded:
            if first > 0:
                self.closed[row, first - 1] = True
            if last < self.state.shape[1]:
                self.closed[row, last] = True

    # Lower-left corner of the free place nearest the target for a cell of
    # the given sites, one free site on either side, inside the region
    def nearest(self, sites, target, boxes, dbu, taken, padded_cell):
        tx, ty = target
        reach = int(SEARCH_UM * dbu)
        rows, columns = self.span(tx - reach, ty - reach, tx + reach, ty + reach)
        state = self.state[rows, columns]
        usable = (state == 0) & ~self.closed[rows, columns]
        padded = np.pad(usable.astype(np.int32), ((0, 0), (1, 0)))
        runs = np.cumsum(padded, axis=1)
        count = usable.shape[1] - sites + 1
        if count <= 0:
            return None
        fits = (runs[:, sites:sites + count] - runs[:, 0:count]) == sites
        # The legalizer keeps two padded cells apart by both paddings, and a
        # padded cell off taps too, so the sites beside a padded spare must be
        # empty and outside any neighbour's padding
        blocked = state == 2
        if padded_cell:
            blocked = (state != 0) | self.closed[rows, columns]
        blocked = np.pad(blocked, ((0, 0), (1, 1)))
        fits &= ~blocked[:, 0:count] & ~blocked[:, sites + 1:sites + 1 + count]
        fits[:, 0] = False
        fits[:, -1] = False
        orient = self.orient[rows]
        for kind, spans in taken.items():
            for index, low, high in spans:
                wired = np.pad(np.cumsum(self.wired[rows, index, columns], axis=1, dtype=np.int32), ((0, 0), (1, 0)))
                clear = (wired[:, high:high + count] - wired[:, low:low + count]) == 0
                fits[orient == kind] &= clear[orient == kind]
        row_index, site_index = np.nonzero(fits)
        if len(row_index) == 0:
            return None
        x = self.x0 + (columns.start + site_index) * self.site
        y = self.y0 + (rows.start + row_index) * self.height
        cx = x + sites * self.site // 2
        cy = y + self.height // 2
        ok = np.zeros(len(cx), dtype=bool)
        for x1, y1, x2, y2 in boxes:
            ok |= (cx >= x1) & (cx < x2) & (cy >= y1) & (cy < y2)
        if not ok.any():
            return None
        distance = np.where(ok, np.abs(cx - tx) + np.abs(cy - ty), np.iinfo(np.int64).max)
        best = int(np.argmin(distance))
        return int(x[best]), int(y[best])


# Leakage of each master in the Liberty: the value without a condition
# (the mean over states) and the mean over the states with every input low
def read_leakage(paths, names, inputs):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit or unit.group(1) != "pW":
            fail(f"{path}: leakage unit is not 1pW")
        for name in names:
            match = re.search(rf"\bcell \({name}\) \{{(.*?)\n  \}}", text, re.S)
            if not match:
                continue
            body = match.group(1)
            mean = None
            low = []
            for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
                entry = group.group(1)
                if "related_pg_pin : VDD" not in entry:
                    continue
                value = float(re.search(r"value : ([-0-9.e]+)", entry).group(1))
                when = re.search(r'when : "(.*?)"', entry)
                if not when:
                    mean = value
                    continue
                literals = dict((literal.strip("()!"), not literal.startswith("!"))
                                for literal in re.findall(r"!?\w+", when.group(1).replace("(", " ")))
                if all(literals.get(pin) is False for pin in inputs[name]):
                    low.append(value)
            if mean is None:
                fail(f"{path}: {name} has no leakage without a condition")
            leakage[name] = (mean, sum(low) / len(low) if low else mean)
    missing = [name for name in names if name not in leakage]
    if missing:
        fail(f"no leakage for {', '.join(missing)}")
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="list to write")
    parser.add_argument("--source", default="release 1.1", help="name of the layout in the list's header")
    args = parser.parse_args()

    settings = open("flow/settings.tcl").read()
    macro_halo = float(setting(settings, "macro_halo"))
    bank_master = setting(settings, "bank_master")
    tap_master = setting(settings, "tap_master")
    padding_pins = int(setting(settings, "padding_min_signal_pins"))
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

    layout = read_def(args.layout_def)
    dbu = layout["dbu"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    masters = read_lefs(lefs, dbu)
    for name in {cell[1] for cell in layout["cells"]} - set(masters):
        masters.update(read_lefs([f"{platform}/lef/{name}.lef"], dbu))

    site_width = layout["rows"][0][4]
    row_height = masters[tap_master]["height"]
    if any(row[4] != site_width for row in layout["rows"]):
        fail("rows with another site width")
    grid = SiteGrid(layout["rows"], site_width, row_height)
    tech = read_tech(f"{platform}/lef/asap7_tech_1x_201209.lef", dbu)
    vias = dict(tech["vias"], **layout["vias"])
    tracks = sorted({(start - grid.y0) % row_height for start in layout["m2_tracks"]} - {0})
    if not tracks:
        fail("no M2 tracks across the rows")
    wires = route_shapes(layout["routes"], vias, tech["width"])
    grid.add_wires(wires, tracks, tech["width"] // 2, tech["spacing"])
    footprints = {f"{cell}_{FLAVOUR}": grid.footprint(masters[f"{cell}_{FLAVOUR}"]["m2"]) for kind, cell in CLUSTER}
    print(f"spares: {len(wires)} M2 shapes of routed nets, M2 tracks at {[offset / dbu for offset in tracks]} um in each row; "
          + ", ".join(f"{name} takes {len(taken['N'])} M2 spans" for name, taken in footprints.items() if taken["N"]))
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[0] + row[3] * row[4] for row in layout["rows"]),
            max(row[1] for row in layout["rows"]) + row_height)

    # Cells by kind
    macros, logic, clock_tree = [], [], []
    fillers = taps = 0
    modules = {}
    for name, master, x, y, orient in layout["cells"]:
        view = masters[master]
        box = (x, y, x + view["width"], y + view["height"])
        if master.startswith("FILLER"):
            fillers += 1
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((name, master, box))
            continue
        grid.mark(x, y, view["width"], 2 if view["signal"] else 1, view["signal"] >= padding_pins)
        if master == tap_master or not view["signal"]:
            taps += 1
        elif any(pin != "CLK" for pin in layout["clock_pins"].get(name, [])):
            clock_tree.append(name)
        else:
            logic.append((name, master, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    for name, master, (x1, y1, x2, y2) in macros:
        halo = round(macro_halo * dbu)
        grid.closed[grid.span(x1 - halo, y1 - halo, x2 + halo, y2 + halo)] = True
    for x1, y1, x2, y2 in layout["blockages"]:
        grid.closed[grid.span(x1, y1, x2, y2)] = True

    banks = [box for name, master, box in macros if master == bank_master]
    regions = make_regions(banks, core)
    region_names = [name for name, boxes in regions]
    counts = dict.fromkeys(region_names, 0)
    points = {name: [] for name in region_names}
    for name, master, x, y in logic:
        region = region_of(regions, x, y)
        if not region:
            fail(f"{name} lies outside every region")
        counts[region] += 1
        points[region].append((x, y))
        if master.startswith("SDF") or master.startswith("DFF"):
            module = re.split(r"[.\\\[$]", name, maxsplit=1)[0]
            modules.setdefault(region, {}).setdefault(module, 0)
            modules[region][module] += 1

    block_cells = len(layout["cells"]) - fillers - taps - len(macros)
    gates = len(CLUSTER) - sum(1 for kind, cell in CLUSTER if cell.startswith("TIE"))
    clusters = round(SHARE * block_cells / gates)
    quota = {name: clusters * counts[name] / len(logic) for name in region_names}
    shares = {name: int(quota[name]) for name in region_names}
    for name in sorted(region_names, key=lambda name: (int(quota[name]) - quota[name], region_names.index(name))):
        if sum(shares.values()) == clusters:
            break
        shares[name] += 1

    print(f"spares: {args.layout_def}: {block_cells} cells without fillers, taps and macros, "
          f"{len(logic)} logic cells, {len(clock_tree)} clock tree cells, {taps} taps, {fillers} fillers")
    print(f"spares: {clusters} clusters of {gates} spare cells and {len(CLUSTER) - gates} tie cells "
          f"({clusters * gates} spares, {100.0 * clusters * gates / block_cells:.2f}% of the cells)")

    # Targets at the centres of gravity of each region's share of logic. Where
    # a cell is still farther than the goal from every target, its region gets
    # one more cluster, started at that cell, because a strip with few cells
    # along a long edge is not covered by its proportional share.
    cells = np.array([(x, y) for name, master, x, y in logic], dtype=np.float64)
    region_of_cell = np.array([region_names.index(region_of(regions, x, y)) for name, master, x, y in logic])
    arrays = {name: np.array(points[name], dtype=np.float64) for name in region_names}
    targets = {name: k_means(arrays[name], slices(arrays[name], shares[name])) for name in region_names if shares[name]}
    added = 0
    while True:
        middle = np.concatenate([targets[name] for name in region_names if name in targets])
        distance = np.abs(cells[:, None, :] - middle[None, :, :]).sum(axis=2).min(axis=1) / dbu
        worst = int(distance.argmax())
        if distance[worst] <= GOAL_UM:
            break
        region = region_names[region_of_cell[worst]]
        shares[region] += 1
        added += 1
        if added > clusters:
            fail(f"no plan within {GOAL_UM} um after {added} clusters more than the share")
        start = cells[worst:worst + 1]
        targets[region] = k_means(arrays[region], np.concatenate([targets[region], start]) if region in targets else start)
    print(f"spares: {added} clusters added to bring every logic cell within {GOAL_UM} um of a target, "
          f"{sum(shares.values())} in all")

    placed = []
    centres = []
    index = 0
    for region, boxes in regions:
        if shares[region] == 0:
            continue
        ordered = sorted(targets[region].tolist(), key=lambda point: (-round(point[1]), round(point[0])))
        for target in ordered:
            cluster = f"c{index:02d}"
            index += 1
            target = (int(target[0]), int(target[1]))
            members = []
            for kind, cell in CLUSTER:
                master = f"{cell}_{FLAVOUR}"
                view = masters[master]
                sites = view["width"] // site_width
                aim = target
                if cell.startswith("TIE"):
                    group = [m for m in members if m[1].startswith("SDF") == (kind == "tie0") and not m[1].startswith("TIE")]
                    aim = (sum(m[2] + masters[m[1]]["width"] // 2 for m in group) // len(group),
                           sum(m[3] for m in group) // len(group) + row_height // 2)
                where = grid.nearest(sites, aim, boxes, dbu, footprints[master], view["signal"] >= padding_pins)
                if where is None:
                    fail(f"no free place for {cluster} {kind} within {SEARCH_UM} um of "
                         f"({target[0] / dbu:.3f}, {target[1] / dbu:.3f}) in the {region}")
                x, y = where
                grid.mark(x, y, view["width"], 2, True)
                row = (y - grid.y0) // row_height
                members.append((f"spare_{cluster}_{kind}", master, x, y, grid.orient[row], region, cluster))
            placed.extend(members)
            centre = (sum(m[2] + masters[m[1]]["width"] / 2 for m in members) / len(members),
                      sum(m[3] for m in members) / len(members) + row_height / 2)
            centres.append((cluster, region, target, centre, members))

    # Distance from every logic cell to the nearest cluster centre
    middle = np.array([centre for cluster, region, target, centre, members in centres])
    distance = np.abs(cells[:, None, :] - middle[None, :, :]).sum(axis=2).min(axis=1) / dbu
    worst = int(distance.argmax())
    spread = max(max(abs(m[2] - centre[0]) + abs(m[3] - centre[1]) for m in members)
                 for cluster, region, target, centre, members in centres) / dbu
    offset = max(abs(target[0] - centre[0]) + abs(target[1] - centre[1])
                 for cluster, region, target, centre, members in centres) / dbu

    print(f"spares: {'region':15s} {'logic':>6s} {'share':>6s} {'clusters':>8s} {'spares':>6s} {'far_um':>7s}  registers by module")
    for number, region in enumerate(region_names):
        far = distance[region_of_cell == number].max() if counts[region] else 0.0
        top = sorted(modules.get(region, {}).items(), key=lambda item: -item[1])[:4]
        print(f"spares: {region:15s} {counts[region]:6d} {100.0 * counts[region] / len(logic):5.1f}% "
              f"{shares[region]:8d} {shares[region] * gates:6d} {far:7.2f}  "
              + ", ".join(f"{module} {count}" for module, count in top))
    print(f"spares: largest Manhattan distance from a logic cell to the centre of the nearest cluster "
          f"{distance[worst]:.2f} um ({logic[worst][0]} at ({logic[worst][2] / dbu:.3f}, {logic[worst][3] / dbu:.3f})), "
          f"mean {distance.mean():.2f} um, 99th percentile {np.percentile(distance, 99):.2f} um")
    print(f"spares: cells lie up to {spread:.2f} um from their cluster's centre, "
          f"and centres up to {offset:.2f} um from their targets")

    # Area and leakage by master, from the LEF and the TT LVT Liberty
    liberty = [os.path.join(platform, "lib/NLDM", name) for name in sorted(os.listdir(os.path.join(platform, "lib/NLDM")))
               if re.match(r"asap7sc7p5t_(AO|OA|SIMPLE|INVBUF|SEQ)_LVT_TT_nldm_\d+\.lib(\.gz)?$", name)]
    kinds = sorted({cell for name, cell, *rest in placed})
    inputs = {}
    for name in kinds:
        view = masters[name]
        inputs[name] = [pin for pin in read_pins(lefs[1], name) if pin not in view["outputs"]]
    leakage = read_leakage(liberty, kinds, inputs)
    print(f"spares: {'cell':20s} {'count':>5s} {'area_um2':>9s} {'mean_pW':>9s} {'low_pW':>9s}")
    totals = [0, 0.0, 0.0, 0.0]
    for name in kinds:
        number = sum(1 for entry in placed if entry[1] == name)
        area = number * masters[name]["width"] * masters[name]["height"] / dbu / dbu
        mean, low = leakage[name]
        totals = [totals[0] + number, totals[1] + area, totals[2] + number * mean, totals[3] + number * low]
        print(f"spares: {name:20s} {number:5d} {area:9.3f} {number * mean:9.1f} {number * low:9.1f}")
    print(f"spares: {'total':20s} {totals[0]:5d} {totals[1]:9.3f} {totals[2]:9.1f} {totals[3]:9.1f} "
          f"(leakage {totals[2] * 1e-6:.4f} uW mean over states, {totals[3] * 1e-6:.4f} uW with inputs low)")

    digest = hashlib.sha256(open(args.layout_def, "rb").read()).hexdigest()[:12]
    with open(args.out, "w", newline="") as file:
        file.write(f"# Spare cells of kvb, generated by flow/spares.py from the layout of {args.source} "
                   f"({os.path.basename(args.layout_def)}, sha256 {digest}); x and y in um, lower-left corner\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(COLUMNS)
        for name, master, x, y, orient, region, cluster in placed:
            writer.writerow([name, master, f"{x / dbu:.3f}", f"{y / dbu:.3f}", orient, region, cluster])
    print(f"spares: {len(placed)} cells in {len(centres)} clusters written to {args.out}")


# Pin names of a master in one LEF
def read_pins(path, master):
    pins = []
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:2] == ["END", master]:
                break
            elif inside and words and words[0] == "PIN" and words[1] not in ("VDD", "VSS"):
                pins.append(words[1])
    return pins


if __name__ == "__main__":
    main()
