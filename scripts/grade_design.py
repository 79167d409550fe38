#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a faster clock grade
# ============================================================================

import argparse
import copy
import json
import math
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"grade_design: {message}")


def arguments():
    parser = argparse.ArgumentParser(description="Writes a release's design description at another core period.")
    parser.add_argument("--design", required=True, help="design description of the release")
    parser.add_argument("--clock", default="clk_core", help="port of the first clock, whose period changes")
    parser.add_argument("--period", required=True, help="period of that clock in ns")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_period(text):
    try:
        period = float(text)
    except ValueError:
        fail(f"period '{text}' does not parse as a number of ns")
    if not math.isfinite(period) or period <= 0:
        fail(f"period '{text}' is not a positive number of ns")
    return period


def main():
    args = arguments()
    period = read_period(args.period)
    if not Path(args.design).is_file():
        fail(f"{args.design} is missing")
    design = json.loads(Path(args.design).read_text())

    clock = design["clocks"][0]
    if clock.get("port") != args.clock:
        fail(f"the first clock of {args.design} is {clock.get('port')}, not {args.clock}")
    runs = design["bench"]["plusargs"]
    if not runs or not all(isinstance(run, str) and run.strip() for run in runs):
        fail(f"{args.design} has an empty bench run or none")

    # The bench takes its clk_core period from the plusarg, so a run that
    # already sets one would not run at the grade's
    plusarg = f"+period_ns={period!r}"
    for run in runs:
        if any(word.startswith("+period_ns=") for word in run.split()):
            fail(f"bench run '{run}' already sets its period")

    grade = copy.deepcopy(design)
    grade["clocks"][0]["period_ns"] = period
    grade["clocks"][0]["target_ns"] = period
    grade["bench"]["plusargs"] = [f"{run} {plusarg}" for run in runs]

    # Only the period may differ: every run kept, in order, with the plusarg
    # added, and the rest of the description as it was
    written = grade["bench"]["plusargs"]
    if len(written) != len(runs):
        fail(f"{len(runs)} bench runs became {len(written)}")
    for before, after in zip(runs, written):
        if after.split() != before.split() + [plusarg]:
            fail(f"bench run '{before}' became '{after}'")
    rest_before = copy.deepcopy(design)
    rest_after = copy.deepcopy(grade)
    for rest in (rest_before, rest_after):
        del rest["bench"]["plusargs"]
        for key in ("period_ns", "target_ns"):
            rest["clocks"][0].pop(key, None)
    if rest_before != rest_after:
        fail("the description changed beyond the first clock's period and the bench runs")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(grade, indent=2) + "\n")
    print(f"grade_design: {args.clock} {clock.get('period_ns')} to {period!r} ns, "
          f"{len(written)} bench runs with {plusarg}, {args.out}")


if __name__ == "__main__":
    main()
