#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers counted by the pin they protect
# ============================================================================

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_classes import read_def  # noqa: E402

SRAM = re.compile(r"^RM_IHPSG13_")
PLACES = ["SRAM input", "scan input", "flop data", "flop reset", "port", "other"]


def place_of(masters, pin_of_load):
    inst, pin = pin_of_load
    if inst == "PIN":
        return "port"
    master = masters.get(inst, "")
    if SRAM.match(master):
        return "SRAM input"
    if pin == "SCD":
        return "scan input"
    if pin == "D":
        return "flop data"
    if pin in ("RESET_B", "SET_B"):
        return "flop reset"
    return "other"


def count(path):
    masters, pins = read_def(path)
    loads_of = collections.defaultdict(list)
    for net, members in pins.items():
        driver = [inst for inst, pin in members if pin in ("X", "Y")]
        for inst in driver:
            loads_of[inst].extend((other, pin) for other, pin in members if pin not in ("X", "Y"))
    counts = collections.Counter()
    for inst in masters:
        if not inst.startswith("hold"):
            continue
        # Follow the chain of hold buffers down to the pins that it feeds
        places = set()
        queue, seen = [inst], set()
        while queue:
            cell = queue.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for load, pin in loads_of.get(cell, []):
                if load.startswith("hold") and pin == "A":
                    queue.append(load)
                else:
                    places.add(place_of(masters, (load, pin)))
        if not places:
            sys.exit(f"hold_buffers: {path}: {inst} drives nothing")
        counts[min(places, key=PLACES.index)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the pin that they protect.")
    parser.add_argument("defs", nargs="+", help="LABEL=FILE.def")
    args = parser.parse_args()
    tables = [(label, count(path)) for label, path in (item.split("=", 1) for item in args.defs)]
    print(f"{'Place':<14}" + "".join(f"{label:>12}" for label, _ in tables))
    for place in PLACES:
        print(f"{place:<14}" + "".join(f"{counts[place]:>12,}" for _, counts in tables))
    print(f"{'total':<14}" + "".join(f"{sum(counts.values()):>12,}" for _, counts in tables))


if __name__ == "__main__":
    main()
