#!/usr/bin/env python3
"""Registers whose next state differs, from the equivalence checker's report on two netlists."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.report) as file:
    report = json.load(file)


def fail(message):
    sys.exit(f"changed_registers: {message}")


verdict = report.get("verdict")
if verdict == "EQUIVALENT":
    fail("the two netlists are equivalent, so there is nothing to patch")
if verdict != "NOT-EQUIVALENT":
    fail(f"verdict {verdict!r}: {report.get('why', 'no reason given')}")

# Every differing point must be a register's data input, listed in full
diagnosis = report.get("diagnosis")
if not diagnosis:
    fail("the report has no diagnosis")
failing = diagnosis["failing"]
if diagnosis["failing_found"] != len(failing):
    fail(f"{diagnosis['failing_found']} points differ but {len(failing)} are listed")
if diagnosis["undecided"] or diagnosis["open"]:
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

with open(arguments.out, "w") as file:
    for name in sorted(registers):
        print(name, file=file)
print(f"changed_registers: {len(failing)} registers changed, {len(diagnosis['unmatched'])} new, in {arguments.out}")
