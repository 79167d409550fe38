#!/usr/bin/env python3
# ============================================================================
# signoff_compare.py : slack and IR drop of two sign-off runs
# ============================================================================

import argparse
import json
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def items(path, check):
    try:
        report = json.load(open(path))
        found = report["checks"][check]["items"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"signoff_compare: {path}: no {check} items ({error})")
    values = {}
    for item in found:
        number = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?)", item["text"])
        if not number:
            sys.exit(f"signoff_compare: {path}: cannot read '{item['text']}'")
        values[item["name"]] = float(number.group(1))
    return values


def power_figures(path):
    try:
        figures = json.load(open(path))["checks"]["power"]["figures"]
        values = {name[:-len("_power_mw")]: figure["value"] for name, figure in figures.items()
                  if name.endswith("_power_mw")}
        values["total"] = figures["power_mw"]["value"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"signoff_compare: {path}: no power figures ({error})")
    return values


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="Slack by mode and corner, and IR drop, of two sign-off runs.")
    parser.add_argument("runs", nargs=2, help="LABEL=report.json")
    args = parser.parse_args()
    runs = [(label, path) for label, path in (run.split("=", 1) for run in args.runs)]
    slacks = [items(path, "slack") for _, path in runs]
    drops = [items(path, "ir") for _, path in runs]

    header = ["Mode", "Corner"] + [f"{check} {label}" for check in ("Setup", "Hold") for label, _ in runs]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner.split("_")[0]]
            # The worst of the register and the output port paths
            for check in ("setup", "hold"):
                for values in slacks:
                    found = [values[name] for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}")
                             if name in values]
                    row.append(f"{min(found):+.3f}" if found else "n/r")
            rows.append(row)
    print(table(header, rows))
    print()
    groups = ["clock", "sequential", "combinational", "macro", "pad", "internal", "switching", "leakage"]
    figures = [power_figures(path) for _, path in runs]
    print(table(["Group (mW)"] + [label for label, _ in runs] + ["Change"],
                [[group] + [f"{values[group]:.3f}" for values in figures]
                 + [f"{figures[1][group] - figures[0][group]:+.3f}"] for group in groups + ["total"]]))
    print()
    rails = sorted(set().union(*drops))
    print(table(["Rail"] + [label for label, _ in runs],
                [[rail.split("/")[-1]] + [f"{values[rail]:.3f}%" for values in drops] for rail in rails]))


if __name__ == "__main__":
    main()
