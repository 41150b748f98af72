#!/usr/bin/env python3
"""Registers whose next state differs, from the equivalence checker's report on two netlists.

With --out, the list is written, and an undecided point stops it. With
--list, a committed list is held to the report: every point that the checker
finds differing, and every register without a partner, must be in it; the
entries that the checker leaves undecided are printed, as not decided by it.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--out")
group.add_argument("--list")
arguments = parser.parse_args()

with open(arguments.report) as file:
    report = json.load(file)


def fail(message):
    sys.exit(f"changed_registers: {message}")


verdict = report.get("verdict")
if verdict == "EQUIVALENT":
    fail("the two netlists are equivalent, so there is nothing to patch")
allowed = ("NOT-EQUIVALENT", "INCONCLUSIVE") if arguments.list else ("NOT-EQUIVALENT",)
if verdict not in allowed:
    fail(f"verdict {verdict!r}: {report.get('why', 'no reason given')}")

# Every differing point must be a register's data input, listed in full
diagnosis = report.get("diagnosis")
if not diagnosis:
    fail("the report has no diagnosis")
failing = diagnosis["failing"]
if diagnosis["failing_found"] != len(failing):
    fail(f"{diagnosis['failing_found']} points differ but {len(failing)} are listed")
if not arguments.list and (diagnosis["undecided"] or diagnosis["open"]):
    fail(f"{diagnosis['undecided']} points undecided, {len(diagnosis['open'])} open")

registers = set()
for point in failing:
    name, _, pin = point["candidate"].rpartition(":")
    if pin != "data" or point["golden"] != point["candidate"]:
        fail(f"the point {point['golden']} / {point['candidate']} is not one register's data input")
    registers.add(name)

for register in diagnosis["unmatched"]:
    if register["design"] != "candidate":
        fail(f"{register['register']} of the release has no partner in the new netlist")
    registers.add(register["register"])

if arguments.list:
    with open(arguments.list) as file:
        listed = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    missing = sorted(registers - listed)
    if missing:
        fail(f"{len(missing)} registers that the checker finds changed are not in {arguments.list}: {', '.join(missing[:8])}")
    rest = sorted(listed - registers)
    print(f"changed_registers: {len(failing)} registers differ and {len(diagnosis['unmatched'])} are new, all in "
          f"{arguments.list}; {diagnosis['undecided']} points undecided by the checker")
    for name in rest:
        print(f"changed_registers: in the list, not decided by the checker: {name}")
    sys.exit(0)

with open(arguments.out, "w") as file:
    for name in sorted(registers):
        print(name, file=file)
print(f"changed_registers: {len(failing)} registers changed, {len(diagnosis['unmatched'])} new, in {arguments.out}")
