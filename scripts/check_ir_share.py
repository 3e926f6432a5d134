#!/usr/bin/env python3
import argparse
import json
import math
import sys

# Static drop per rail, in percent of the supply: 2.5 for the top's own grid
# and 0.5 inside each partition, 3 along any stack.
TOP_SHARE = 2.5
PARTITION_SHARE = 0.5
RAIL_BUDGET = 3.0


def read_figure(path):
    """Returns (name, percent, millivolts, problems) from one sign-off report."""
    problems = []
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return path, None, None, [f"{path}: cannot read the report ({error})"]
    if not isinstance(report, dict):
        return path, None, None, [f"{path}: not a sign-off report"]
    name = report.get("name") or path

    check = (report.get("checks") or {}).get("ir")
    if not isinstance(check, dict):
        return name, None, None, [f"{path}: no ir check in the report"]
    if check.get("status") == "error":
        problems.append(f"{path}: the ir check ended in error")

    figures = check.get("figures") or {}
    entry = figures.get("ir_drop_pct")
    percent = entry.get("value") if isinstance(entry, dict) else entry
    summary = (report.get("figures") or {}).get("ir_drop_pct")
    if percent is None:
        percent = summary
    elif summary is not None and summary != percent:
        problems.append(f"{path}: ir_drop_pct is {percent} in the ir check and {summary} in the summary")
    if not isinstance(percent, (int, float)) or isinstance(percent, bool) or not math.isfinite(percent):
        problems.append(f"{path}: no ir_drop_pct figure")
        percent = None

    entry = figures.get("ir_drop_mv")
    millivolts = entry.get("value") if isinstance(entry, dict) else entry
    if millivolts is None:
        millivolts = (report.get("figures") or {}).get("ir_drop_mv")
    return name, percent, millivolts, problems


def show(name, role, percent, millivolts, share):
    if percent is None:
        print(f"{name:<12} {role:<9} {'missing':>8}   share {share:.2f} %")
        return
    drop = f", {millivolts:.2f} mV" if isinstance(millivolts, (int, float)) else ""
    verdict = "within" if percent <= share else "OVER"
    print(f"{name:<12} {role:<9} {percent:>6.3f} %   share {share:.2f} %  {verdict}{drop}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("partitions", nargs="+", help="report.json of each partition")
    args = parser.parse_args()

    problems = []
    name, top, millivolts, found = read_figure(args.top)
    problems += found
    show(name, "top", top, millivolts, TOP_SHARE)
    if top is not None and top > TOP_SHARE:
        problems.append(f"{name}: {top:.3f} % is over the top's share of {TOP_SHARE} %")

    worst = None
    worst_name = None
    complete = top is not None
    for path in args.partitions:
        name, percent, millivolts, found = read_figure(path)
        problems += found
        show(name, "partition", percent, millivolts, PARTITION_SHARE)
        if percent is None:
            complete = False
            continue
        if percent > PARTITION_SHARE:
            problems.append(f"{name}: {percent:.3f} % is over a partition's share of {PARTITION_SHARE} %")
        if worst is None or percent > worst:
            worst, worst_name = percent, name

    if complete:
        total = top + worst
        print(f"worst stack  top + {worst_name}: {total:.3f} %   budget {RAIL_BUDGET:.2f} %")
        if total > RAIL_BUDGET:
            problems.append(f"the stack of the top and {worst_name} drops {total:.3f} %, over {RAIL_BUDGET} %")
    else:
        print("worst stack  not computed, a figure is missing")

    for problem in problems:
        print(f"IR SHARE FAIL: {problem}")
    if problems:
        return 1
    print("IR SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
