import argparse
import json
import pathlib
import re
import subprocess
import sys

MONITOR_LINE = re.compile(
    r"^return_spacing: returns (?P<returns>\d+) rows_with_two_or_more (?P<rows>\d+)"
    r" closest (?P<closest>\d+|none) closest_returns (?P<closest_returns>\d+|none)"
    r" minimum (?P<minimum>\d+) below (?P<below>\d+) unknown (?P<unknown>\d+)$")


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def smallest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def figure(value):
    return "none" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--run", action="append", help="plusargs of one run, in place of the design file's list")
    parser.add_argument("--name", default="return_spacing", help="name of the check on its summary line")
    parser.add_argument("--target", type=int, help="closest spacing in cycles that the runs must reach")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no simulator command")

    # Runs of the bench
    runs = arguments.run or json.load(open(arguments.design))["bench"]["plusargs"]
    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # Each run with the monitor
    results = []
    for plusargs in runs:
        name = run_name(plusargs)
        log = logs / f"{name}.log"
        with open(log, "w") as output:
            status = subprocess.run(command + plusargs.split() + [f"+period_ns={arguments.period}"],
                                    stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT).returncode
        lines = log.read_text(errors="replace").splitlines()
        bench_passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        monitors = [MONITOR_LINE.match(line) for line in lines]
        monitors = [match for match in monitors if match]
        result = {"name": name, "status": status, "bench": bench_passed, "monitor": None}
        if len(monitors) == 1:
            match = monitors[0]
            result["monitor"] = {key: (None if value == "none" else int(value)) for key, value in match.groupdict().items()}
        result["ran"] = status == 0 and bench_passed
        kept = result["monitor"] and result["monitor"]["below"] == 0 and result["monitor"]["unknown"] == 0
        verdict = "PASS" if result["ran"] and kept else "FAIL"
        results.append(result)
        if result["monitor"]:
            monitor = result["monitor"]
            print(f"RUN {name} returns={monitor['returns']} rows={monitor['rows']} closest={figure(monitor['closest'])} "
                  f"closest_returns={figure(monitor['closest_returns'])} below={monitor['below']} "
                  f"unknown={monitor['unknown']} exit={status} {verdict}")
        else:
            print(f"RUN {name} monitor_lines={len(monitors)} exit={status} bench={'PASS' if bench_passed else 'FAIL'} "
                  f"{verdict} (see {log})")
        sys.stdout.flush()

    # Summary
    monitors = [result["monitor"] for result in results if result["monitor"]]
    failed = sum(1 for result in results if not result["ran"])
    missing = sum(1 for result in results if not result["monitor"])
    returns = sum(monitor["returns"] for monitor in monitors)
    closest = smallest(monitor["closest"] for monitor in monitors)
    closest_returns = smallest(monitor["closest_returns"] for monitor in monitors)
    minimums = sorted({monitor["minimum"] for monitor in monitors})
    minimum = max(minimums) if minimums else None
    below = sum(monitor["below"] for monitor in monitors)
    unknown = sum(monitor["unknown"] for monitor in monitors)
    passed = (results and failed == 0 and missing == 0 and closest is not None and below == 0 and unknown == 0
              and closest >= minimum and closest_returns >= minimum)

    # A directed run must also bring two returns for one row as close as the target
    reached = ""
    if arguments.target is not None:
        passed = passed and closest is not None and closest <= arguments.target
        reached = f"target={arguments.target} "
    print(f"CHECK {arguments.name} runs={len(results)} failed={failed} missing={missing} returns={returns} "
          f"closest={figure(closest)} closest_returns={figure(closest_returns)} minimum={figure(minimum)} "
          f"{reached}below={below} unknown={unknown} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
