#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : standard-cell count by class from a DEF
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

# ---- classes ------------------------------------------------------------------

CLASSES = [
    "logic", "flops", "clock tree", "hold buffers", "repair buffers", "tie cells",
    "antenna diodes", "spare cells", "lockup latches", "scan-enable tree",
]

PHYSICAL  = re.compile(r"^(sg13g2_(fill|decap)_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_|RM_IHPSG13_|aubisque_procmon)")
FLOP      = re.compile(r"^sg13g2_s?df")
BUFFER    = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE       = re.compile(r"^sg13g2_tie(hi|lo)")
DIODE     = re.compile(r"^sg13g2_antenna")
CLOCK     = re.compile(r"^(clkbuf_|clkload|clknet|cts_)|_branch|_sram_root|_sram_tap")
REPAIR    = re.compile(r"^(rebuffer|load_slew|max_cap|fanout|split|wire|max_length|input|output)\d")
ENABLE_PAD = "u_pad_scan_en"


def arguments():
    parser = argparse.ArgumentParser(description="Count the standard cells of a DEF by class.")
    parser.add_argument("defs", nargs="+", help="LABEL=FILE.def")
    parser.add_argument("--out", help="reStructuredText table to write")
    return parser.parse_args()


def read_def(path):
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"cell_classes: {path} has no COMPONENTS or NETS section")

    masters = {}
    for line in components.group(2).splitlines():
        found = re.match(r"\s*- (\S+) (\S+)", line)
        if found:
            masters[found.group(1)] = found.group(2)
    if len(masters) != int(components.group(1)):
        sys.exit(f"cell_classes: {path} declares {components.group(1)} components, {len(masters)} were read")

    pins = collections.defaultdict(list)
    for block in re.split(r"^\s*- ", nets.group(2), flags=re.M)[1:]:
        head = block.split("+", 1)[0]
        name = head.split()[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins[name].append((inst, pin))
    return masters, pins


# Buffers and inverters reached from the scan-enable pad through buffers
def enable_tree(masters, pins):
    driven = collections.defaultdict(list)
    for net, members in pins.items():
        for inst, pin in members:
            driven[inst].append((net, pin))
    outputs = {"X", "Y", "p2c"}
    tree = set()
    queue = [net for net, pin in driven.get(ENABLE_PAD, []) if pin == "p2c"]
    if not queue:
        sys.exit(f"cell_classes: {ENABLE_PAD} drives no net")
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins.get(net, []):
            if inst in masters and BUFFER.match(masters[inst]) and pin == "A":
                tree.add(inst)
                queue.extend(other for other, other_pin in driven[inst] if other_pin in outputs)
    return tree


def classify(path):
    masters, pins = read_def(path)
    enable = enable_tree(masters, pins)
    counts = collections.Counter()
    for inst, master in masters.items():
        if PHYSICAL.match(master):
            continue
        if inst.startswith("spare_"):
            kind = "spare cells"
        elif inst.startswith("scan_lockup_"):
            kind = "lockup latches"
        elif DIODE.match(master):
            kind = "antenna diodes"
        elif TIE.match(master):
            kind = "tie cells"
        elif CLOCK.search(inst):
            kind = "clock tree"
        elif inst.startswith("hold"):
            kind = "hold buffers"
        elif inst in enable:
            kind = "scan-enable tree"
        elif REPAIR.match(inst):
            kind = "repair buffers"
        elif FLOP.match(master):
            kind = "flops"
        else:
            kind = "logic"
        counts[kind] += 1
    return counts


def main():
    args = arguments()
    columns = []
    for item in args.defs:
        label, _, path = item.partition("=")
        if not path or not Path(path).exists():
            sys.exit(f"cell_classes: no DEF for '{item}'")
        columns.append((label, classify(path)))

    width = max(len(name) for name in CLASSES + ["total"])
    header = f"{'Class':{width}s}" + "".join(f"  {label:>12s}" for label, _ in columns)
    rule = "=" * width + "".join("  " + "=" * 12 for _ in columns)
    lines = [rule, header, rule]
    for name in CLASSES:
        lines.append(f"{name:{width}s}" + "".join(f"  {counts[name]:>12,d}" for _, counts in columns))
    lines.append(f"{'total':{width}s}" + "".join(f"  {sum(counts.values()):>12,d}" for _, counts in columns))
    lines.append(rule)
    table = "\n".join(lines)
    print(table)
    if args.out:
        Path(args.out).write_text(table + "\n")


if __name__ == "__main__":
    main()
