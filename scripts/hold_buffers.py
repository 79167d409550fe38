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


def sram_of(inst):
    """The wrapper an SRAM instance sits in, such as u_model0"""
    parts = [part for part in inst.replace("\\", "").split(".") if part.startswith("u_")]
    return parts[1] if len(parts) > 1 else parts[0] if parts else inst


def leaf_cells(path):
    """Delay cells on the pin registers' clock leaves of each SRAM's branches,
    by master, such as {"u_model0": {"dlygate4sd1_1": 81}}"""
    masters, _ = read_def(path)
    cells = collections.defaultdict(collections.Counter)
    for inst, master in masters.items():
        found = re.match(r"(u_[a-z0-9_]+?)_clk_[a-z]+_branch_late", inst)
        if found:
            cells[found.group(1)][master.replace("sg13g2_", "")] += 1
    return cells


def unit_of(inst):
    """The unit below u_core that a cell sits in, such as u_model3"""
    parts = [part for part in inst.replace("\\", "").split(".") if part.startswith("u_")]
    return parts[1] if len(parts) > 1 else "top"


def count(path, by_sram=False, by_unit=False):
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
        srams = set()
        loads = []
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
                    loads.append((place_of(masters, (load, pin)), load))
                    if place_of(masters, (load, pin)) == "SRAM input":
                        srams.add(sram_of(load))
        if not places:
            sys.exit(f"hold_buffers: {path}: {inst} drives nothing")
        place = min(places, key=PLACES.index)
        if by_unit:
            counts[(place, unit_of(min(load for where, load in loads if where == place)))] += 1
        elif not by_sram:
            counts[place] += 1
        elif place == "SRAM input":
            counts[min(srams)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the pin that they protect.")
    parser.add_argument("--by-sram", action="store_true",
                        help="count the buffers at SRAM inputs by the SRAM's wrapper")
    parser.add_argument("--by-unit", action="store_true",
                        help="count the buffers at flop data and scan inputs by the unit of the flop")
    parser.add_argument("--leaves", action="store_true",
                        help="with --by-sram, list the delay cells on the pin registers' clock leaves")
    parser.add_argument("defs", nargs="+", help="LABEL=FILE.def")
    args = parser.parse_args()
    if args.leaves:
        if not args.by_sram:
            sys.exit("hold_buffers: --leaves needs --by-sram")
        for label, path in (item.split("=", 1) for item in args.defs):
            print(f"Leaf delay cells, {label}")
            for sram, masters in sorted(leaf_cells(path).items()):
                print(f"  {sram:<12} " + ", ".join(f"{n} {m}" for m, n in sorted(masters.items())))
    if args.by_unit:
        tables = [(label, count(path, by_unit=True)) for label, path in (item.split("=", 1) for item in args.defs)]
        units = sorted({unit for _, counts in tables for place, unit in counts if place in ("flop data", "scan input")})
        print(f"{'Unit':<14}" + "".join(f"{label + ' data':>12}{label + ' scan':>12}" for label, _ in tables))
        for unit in units:
            print(f"{unit:<14}" + "".join(f"{counts[('flop data', unit)]:>12,}{counts[('scan input', unit)]:>12,}"
                                          for _, counts in tables))
        return
    tables = [(label, count(path, args.by_sram)) for label, path in (item.split("=", 1) for item in args.defs)]
    rows = sorted(set().union(*(counts for _, counts in tables))) if args.by_sram else PLACES
    print(f"{'SRAM' if args.by_sram else 'Place':<14}" + "".join(f"{label:>12}" for label, _ in tables))
    for place in rows:
        print(f"{place:<14}" + "".join(f"{counts[place]:>12,}" for _, counts in tables))
    print(f"{'total':<14}" + "".join(f"{sum(counts.values()):>12,}" for _, counts in tables))


if __name__ == "__main__":
    main()
