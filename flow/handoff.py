"""Collect the hand-off deliverables of kvb into one folder with an index, and print the figures of the integration notes."""

import argparse
import hashlib
import json
import os
import re
import shutil
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--layout", required=True, help="folder of the routed layout (final.odb, final.def, ...)")
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--pin-order", required=True, help="committed pin order")
parser.add_argument("--signoff", required=True, help="run folder of the whole sign-off")
parser.add_argument("--checks", required=True, help="folder of the project's own checks")
parser.add_argument("--run", required=True, help="name of the run, for the index and the figures")
parser.add_argument("--notes", required=True, help="integration notes with @FIGURE:name@ placeholders")
parser.add_argument("--chains", required=True, help="scan chains of the routed layout")
parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
args = parser.parse_args()

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
RULES = ["rule_clock_layers", "rule_padding", "rule_reserved_tracks"]
SKEW_CORNERS = ["ss", "ff"]
SUPPLIES = ["VDD", "VSS"]

problems = []


def layout(name):
    return os.path.join(args.layout, name)


def view(name):
    return os.path.join(args.views, name)


def signoff(*parts):
    return os.path.join(args.signoff, *parts)


def check(name):
    return os.path.join(args.checks, name)


# Deliverables: group, file in the hand-off folder, source
deliverables = [
    ("routed database", "layout/kvb.odb", layout("final.odb")),
    ("routed database", "layout/kvb.def", layout("final.def")),
    ("GDS", "layout/kvb.gds", layout("final.gds")),
    ("netlist", "layout/kvb.v", layout("final.v")),
    ("scan chains", "layout/scan_chains.txt", args.chains),
    ("pin order", "kvb_pins.csv", args.pin_order),
    ("abstract", "views/kvb.lef", view("kvb.lef")),
]
deliverables += [("timing model", f"views/kvb_{corner}.lib", view(f"kvb_{corner}.lib")) for corner in CORNERS]
deliverables += [("parasitics", f"views/kvb_{corner}.spef", view(f"kvb_{corner}.spef")) for corner in CORNERS]
deliverables += [("constraints", f"views/kvb_{mode}.sdc", view(f"kvb_{mode}.sdc")) for mode in MODES]
deliverables += [("timing report", f"reports/timing/{mode}_{corner}_{kind}.rpt", signoff("timing", mode, corner, f"{kind}.rpt"))
                 for mode in MODES for corner in CORNERS for kind in ("setup", "hold")]
deliverables += [("IR report", f"reports/ir/{supply}.voltage.csv", signoff("ir", f"{supply}.voltage.csv")) for supply in SUPPLIES]
deliverables += [("rule check", f"reports/rules/{rule}.log", check(f"{rule}.log")) for rule in RULES]
deliverables += [("clock skew", f"reports/clocks/clock_skew_{corner}.tsv", check(f"clock_skew_{corner}.tsv"))
                 for corner in SKEW_CORNERS]
deliverables.append(("sign-off report", "reports/signoff.json", signoff("report.json")))
optional = [("DRC markers", "reports/drc_violations.txt", signoff("drc", "violations.txt"))]

missing = [(group, source) for group, _, source in deliverables if not os.path.isfile(source)]
for group, source in missing:
    problems.append(f"{group}: {source} is missing")


# Sign-off verdict, and its DRC, LVS and IR items as text reports
def read_report():
    path = signoff("report.json")
    if not os.path.isfile(path):
        return None
    try:
        return json.load(open(path))
    except json.JSONDecodeError as error:
        problems.append(f"sign-off report: {path} cannot be read ({error})")
        return None


report = read_report()
verdict = report.get("verdict") if report else None
if report is not None and verdict != "PASS":
    problems.append(f"sign-off verdict: {verdict}, where only PASS is signed off")


def check_items(name):
    """Lines of one sign-off check and its items, or None where the run has no such check."""
    entry = report.get("checks", {}).get(name) if report else None
    if entry is None:
        return None
    lines = [f"{name}: {entry.get('status')}"]
    lines += [f"  {item.get('status')}  {item.get('name')}: {item.get('text', '')}" for item in entry.get("items", [])]
    lines += [f"  note: {note}" for note in entry.get("notes", [])]
    return lines


item_reports = {}
for name in ("drc", "lvs", "ir"):
    lines = check_items(name)
    if lines is None:
        problems.append(f"{name} report: no {name} check in a sign-off report of {args.signoff}")
        continue
    if lines[0] != f"{name}: pass":
        problems.append(f"{name} report: {lines[0]}")
    item_reports[name] = lines


# The sign-off run must have judged this layout's DEF and GDS
def digest(path, length=None):
    value = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()[:length]


inputs = report.get("inputs", {}) if report else {}
same_layout = {}
for name in ("final.def", "final.gds"):
    # The frozen check's start layout is an input too, under the same file name
    judged = [value for path, value in inputs.items() if os.path.normpath(path) == os.path.normpath(layout(name))]
    if not judged:
        judged = [value for path, value in inputs.items() if os.path.basename(path) == name]
    if not os.path.isfile(layout(name)) or len(judged) != 1:
        problems.append(f"layout: cannot compare {layout(name)} with the inputs of the sign-off run")
        continue
    same_layout[name] = digest(layout(name)) == judged[0]
    if not same_layout[name]:
        problems.append(f"layout: the sign-off run judged another {name} than {layout(name)}")


# Summaries of the project's own checks
own_summaries = {}
for name in RULES + [f"clock_skew_{corner}" for corner in SKEW_CORNERS]:
    path = check(f"{name}.log")
    if not os.path.isfile(path):
        if name.startswith("clock_skew"):
            problems.append(f"clock skew: {path} is missing")
        continue
    summaries = [line.strip() for line in open(path, errors="replace") if line.startswith("CHECK ")]
    own_summaries[name] = summaries[-1] if summaries else None
    if not summaries or not summaries[-1].endswith(" PASS"):
        problems.append(f"{name}: {summaries[-1] if summaries else 'no summary line'} in {path}")


# Figures of the integration notes
figures = {"run": args.run}


def clock_figures():
    for corner in SKEW_CORNERS:
        path = check(f"clock_skew_{corner}.tsv")
        if not os.path.isfile(path):
            continue
        late = {}
        early = {}
        with open(path) as file:
            header = file.readline().split()
            if header != ["clock", "sink", "late_ps", "early_ps"]:
                problems.append(f"clock skew: {path} has the columns {header}")
                continue
            for number, line in enumerate(file, start=2):
                fields = line.split("\t")
                try:
                    late.setdefault(fields[0], []).append(float(fields[2]))
                    early.setdefault(fields[0], []).append(float(fields[3]))
                except (IndexError, ValueError):
                    problems.append(f"clock skew: {path}, line {number} cannot be read")
        log = check(f"clock_skew_{corner}.log")
        summary = ""
        if os.path.isfile(log):
            summaries = [line for line in open(log, errors="replace") if line.startswith("CHECK ")]
            summary = summaries[-1] if summaries else ""
        for clock in ("clk", "pclk"):
            if not late.get(clock):
                problems.append(f"clock skew: no {clock} sinks in {path}")
                continue
            figures[f"{clock}_latency_{corner}_ps"] = f"{statistics.fmean(late[clock]):.1f}"
            figures[f"{clock}_range_{corner}_ps"] = f"{min(early[clock]):.1f} to {max(late[clock]):.1f}"
            match = re.search(rf" {clock}=(-?[\d.]+)", summary)
            if match:
                figures[f"{clock}_skew_{corner}_ps"] = match.group(1)
            else:
                problems.append(f"clock skew: no {clock} figure in the summary of {log}")


def signoff_figures():
    values = report.get("figures", {}) if report else {}
    if "power_mw" in values:
        figures["power_mw"] = f"{float(values['power_mw']):.1f}"
    for clock in ("clk", "pclk"):
        for corner in SKEW_CORNERS:
            name = f"clock_arrival_{clock}_func_{corner.upper()}_ns"
            if name in values:
                figures[f"{clock}_budget_arrival_{corner}_ps"] = f"{float(values[name]) * 1000:.1f}"
    entry = report.get("checks", {}).get("ir", {}) if report else {}
    for item in entry.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        drop = re.match(r"([\d.]+) % .*?([\d.]+) mV", item.get("text", ""))
        if match and drop and match.group(1) in SUPPLIES:
            supply = match.group(1).lower()
            figures[f"ir_drop_{supply}_pct"] = f"{float(drop.group(1)):.2f}"
            figures[f"ir_drop_{supply}_mv"] = f"{float(drop.group(2)):.2f}"


def chain_figures():
    path = args.chains
    if not os.path.isfile(path):
        return
    chains = [line.split() for line in open(path) if line.startswith("chain ")]
    clk = sorted({int(fields[3]) for fields in chains if fields[2] == "clk"})
    pclk = [fields for fields in chains if fields[2] == "pclk"]
    if len(chains) != 16 or len(pclk) != 1 or not clk:
        problems.append(f"scan chains: {len(chains)} chains, {len(pclk)} on pclk, in {path}")
        return
    figures["clk_chain_lengths"] = " to ".join(f"{length:,}" for length in (clk[0], clk[-1])) if len(clk) > 1 else f"{clk[0]:,}"
    figures["pclk_chain"] = pclk[0][1]
    figures["pclk_chain_length"] = f"{int(pclk[0][3]):,}"


clock_figures()
signoff_figures()
chain_figures()
needed = ["run", "power_mw", "pclk_chain", "clk_chain_lengths", "pclk_chain_length"]
needed += [f"{clock}_{kind}_{corner}_ps" for clock in ("clk", "pclk")
           for kind in ("latency", "range", "skew", "budget_arrival") for corner in SKEW_CORNERS]
needed += [f"ir_drop_{supply.lower()}_{unit}" for supply in SUPPLIES for unit in ("pct", "mv")]
for name in needed:
    if name not in figures:
        problems.append(f"figure {name}: not found in the reports")

# The notes with their figures filled in, for the chip team and to commit
notes = open(args.notes).read()
placeholders = sorted(set(re.findall(r"@FIGURE:(\w+)@", notes)))
for name in placeholders:
    if name not in needed:
        problems.append(f"figure {name}: the notes ask for it, and this script does not give it")
filled = re.sub(r"@FIGURE:(\w+)@", lambda match: figures.get(match.group(1), match.group(0)), notes)


# The folder and its index
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
index = [f"kvb hand-off of run {args.run}, written by make handoff", ""]
index.append(f"sign-off run folder: {args.signoff}")
index.append(f"sign-off verdict: {verdict or 'none'}")
for name, same in same_layout.items():
    index.append(f"sign-off judged {layout(name)}: {'yes' if same else 'no, another file'}")
for name, summary in own_summaries.items():
    index.append(f"own check {name}: {summary}")
index += ["", "deliverable\tfile\tsha256\tsource"]
for group, name, source in deliverables:
    if not os.path.isfile(source):
        index.append(f"{group}\t{name}\tMISSING\t{source}")
        continue
    target = os.path.join(args.out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copy2(source, target)
    index.append(f"{group}\t{name}\t{digest(target, 16)}\t{source}")
for group, name, source in optional:
    if os.path.isfile(source):
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        index.append(f"{group}\t{name}\t{digest(target, 16)}\t{source}")
for name, lines in item_reports.items():
    target = os.path.join(args.out, "reports", f"{name}.txt")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as file:
        file.write(f"{name} items of the sign-off run in {args.signoff}\n" + "\n".join(lines) + "\n")
    index.append(f"{name} report\treports/{name}.txt\t{digest(target, 16)}\t{signoff('report.json')}")
with open(os.path.join(args.out, os.path.basename(args.notes)), "w") as file:
    file.write(filled)
index.append(f"integration notes\t{os.path.basename(args.notes)}\t{digest(os.path.join(args.out, os.path.basename(args.notes)), 16)}"
             f"\t{args.notes}, figures filled in")
index += ["", "figures of the integration notes"]
index += [f"@FIGURE:{name}@\t{figures.get(name, 'MISSING')}" for name in needed]
index += ["", f"problems: {len(problems)}"] + [f"  {problem}" for problem in problems]
with open(os.path.join(args.out, "index.txt"), "w") as file:
    file.write("\n".join(index) + "\n")

for name in needed:
    print(f"handoff: @FIGURE:{name}@ = {figures.get(name, 'MISSING')}")
for problem in problems:
    print(f"handoff: {problem}")
print(f"CHECK handoff files={len(deliverables) - len(missing)} missing={len(missing)} problems={len(problems)} "
      f"{'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
