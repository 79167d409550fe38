#!/usr/bin/env python3
# ============================================================================
# hold_endpoints.py : worst hold endpoints by mode from sign-off reports
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODES   = ["func", "shift", "bist"]
CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}


def arguments():
    parser = argparse.ArgumentParser(description="Worst hold endpoints of each mode, with their class.")
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def paths(report):
    text = report.read_text()
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    if not blocks:
        sys.exit(f"hold_endpoints: {report} holds no path")
    for block in blocks:
        start = block.split("\n", 1)[0].strip()
        start_kind = re.search(r"\(([^)]*)\)", block).group(1)
        end = re.search(r"(?m)^Endpoint: (\S+)", block).group(1)
        end_kind = re.search(r"(?m)^Endpoint: \S+\n\s*\(([^)]*)\)", block).group(1)
        slack = re.search(r"(?m)^\s*(-?[\d.]+)\s+slack", block)
        arrival = re.search(r"(?m)^\s*([-\d.]+\s+){4}[v^] (\S+) \(\S+\)\n\s*[-\d.]+\s+data arrival time", block)
        if not arrival:
            arrival = re.search(r"(?m)^.*[v^] (\S+) \(\S+\)\n\s*[-\d.]+\s+data arrival time", block)
        if not slack or not arrival:
            sys.exit(f"hold_endpoints: a path in {report} has no slack or no end pin")
        pin = arrival.group(arrival.lastindex)
        yield start, start_kind, end, end_kind, pin, float(slack.group(1))


def clock_of(kind):
    found = re.search(r"clock(?:ed by)? (\w+)", kind)
    return found.group(1) if found else "-"


def classify(start_kind, end_kind, pin, launch, capture):
    if "removal" in end_kind or "recovery" in end_kind:
        return "reset release"
    if "port" in start_kind or "port" in end_kind:
        return "port"
    if "g_macro.u_macro" in pin:
        return "SRAM pin"
    if pin.endswith("/SCD"):
        return "scan shift"
    if launch != capture:
        return "crossing"
    return "register"


def main():
    args = arguments()
    timing = Path(args.timing)
    lines = []
    for mode in MODES:
        worst = {}
        for folder, corner in CORNERS.items():
            report = timing / mode / folder / "hold.rpt"
            if not report.exists():
                sys.exit(f"hold_endpoints: {report} is missing")
            for start, start_kind, end, end_kind, pin, slack in paths(report):
                launch, capture = clock_of(start_kind), clock_of(end_kind)
                entry = (slack, corner, start, pin, launch, capture,
                         classify(start_kind, end_kind, pin, launch, capture))
                if pin not in worst or slack < worst[pin][0]:
                    worst[pin] = entry
        ranked = sorted(worst.values())[:args.count]
        lines.append(f"Mode ``{mode}``, the {len(ranked)} worst hold endpoints over the three corners:")
        lines.append("")
        rule = "========  ======  ==============  ==========================================================  " \
               "==========================================================  ========  ========"
        lines.append(rule)
        lines.append(f"{'Slack':8s}  {'Corner':6s}  {'Class':14s}  {'Launch':58s}  {'Capture pin':58s}  "
                     f"{'From':8s}  {'To':8s}")
        lines.append(rule)
        for slack, corner, start, pin, launch, capture, kind in ranked:
            lines.append(f"{slack:+8.3f}  {corner:6s}  {kind:14s}  {start[:58]:58s}  {pin[:58]:58s}  "
                         f"{launch:8s}  {capture:8s}")
        lines.append(rule)
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
