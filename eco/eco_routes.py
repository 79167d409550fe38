#!/usr/bin/env python3
# ============================================================================
# eco_routes.py : nets a change rerouted, with their wire lengths
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def arguments():
    parser = argparse.ArgumentParser(description="Compares the signal routing of two DEFs of one layout.")
    parser.add_argument("--before", required=True, help="final DEF before the change")
    parser.add_argument("--after", required=True, help="final DEF after the change")
    parser.add_argument("--touched", required=True, help="nets that the change meant to reroute, one a line")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def stop(message):
    sys.exit(f"eco_routes: {message}")


def read_nets(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        stop(f"{path} has no UNITS or no NETS section")
    statements = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(statements) != int(section.group(1)):
        stop(f"{path}: NETS declares {section.group(1)} and holds {len(statements)}")
    nets = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            stop(f"{path}: unparsed net '{statement[:60]}'")
        name, body = match.group(1).replace("\\", ""), match.group(2)
        split = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)", body)
        pins = body[:split.start()] if split else body
        wiring = body[split.start():] if split else ""
        nets[name] = (" ".join(pins.split()), " ".join(wiring.split()))
    return nets, int(units.group(1))


# Length of each routing layer, from the points of each wire segment
def lengths(wiring, dbu):
    by_layer = defaultdict(float)
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", wiring)[1:]:
        layer = segment.split()[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        x = y = None
        for point_x, point_y in points:
            new_x = x if point_x == "*" else int(point_x)
            new_y = y if point_y == "*" else int(point_y)
            if x is not None:
                by_layer[layer] += (abs(new_x - x) + abs(new_y - y)) / dbu
            x, y = new_x, new_y
    return by_layer


def main():
    args = arguments()
    before, dbu = read_nets(args.before)
    after, _ = read_nets(args.after)
    touched = {line.strip() for line in Path(args.touched).read_text().splitlines() if line.strip()}
    if not touched:
        stop(f"{args.touched} lists no net")

    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    rerouted = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    reconnected = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])

    lines = [f"{'net':32s} {'change':12s} {'before_um':>10s} {'after_um':>10s}  layers after"]
    for name in sorted(set(added) | set(rerouted) | set(reconnected)):
        length_before = lengths(before[name][1], dbu) if name in before else {}
        length_after = lengths(after[name][1], dbu)
        change = "new" if name in added else ("reconnected" if name in reconnected else "rerouted")
        layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(length_after.items()))
        lines.append(f"{name:32s} {change:12s} {sum(length_before.values()):10.1f} "
                     f"{sum(length_after.values()):10.1f}  {layers}")
    changed = set(added) | set(rerouted) | set(reconnected)
    lines.append(f"{len(added)} new nets, {len(reconnected)} reconnected, "
                 f"{len(set(rerouted) - set(reconnected))} rerouted alone, {len(removed)} removed")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1:]))

    failed = False
    unplanned = sorted(changed - touched)
    if unplanned:
        print(f"eco_routes: FAIL {len(unplanned)} nets changed outside the plan, such as {unplanned[0]}")
        failed = True
    missing = sorted(touched - changed)
    if missing:
        print(f"eco_routes: FAIL {len(missing)} planned nets unchanged, such as {missing[0]}")
        failed = True
    if removed:
        print(f"eco_routes: FAIL {len(removed)} nets removed, such as {removed[0]}")
        failed = True
    if failed:
        sys.exit(1)
    print(f"eco_routes: PASS the {len(changed)} changed nets are the {len(touched)} planned ones")


if __name__ == "__main__":
    main()
