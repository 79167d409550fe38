#!/usr/bin/env python3
# ============================================================================
# order_routes.py : routed wires of each net written from a known point
# ============================================================================

# The router writes a net's wires in an order of its own, in which a wire
# may end where an earlier one starts. Sign-off's extraction then leaves
# the earlier wire apart from the net (release 1.4 record, section 2). Each
# net's wires are written again so that every wire starts at a point of the
# wires before it, reversed where needed. Nets whose wires carry anything
# but two points are left as written, and nothing else in the file changes.

import argparse
import re
import sys
from pathlib import Path

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
WIRE  = re.compile(rf"^(\S+)\s+{POINT}\s+{POINT}\s*$")


def arguments():
    parser = argparse.ArgumentParser(description="Writes each routed net's wires from a point already reached.")
    parser.add_argument("def_file", help="DEF, rewritten in place")
    return parser.parse_args()


def wire_points(match):
    layer, x1, y1, x2, y2 = match.groups()
    start = (int(x1), int(y1))
    end = (start[0] if x2 == "*" else int(x2), start[1] if y2 == "*" else int(y2))
    return layer, start, end


def ordered(statements):
    wires = []
    others = []
    for statement in statements:
        match = WIRE.match(statement)
        if match:
            wires.append(wire_points(match))
        elif re.match(r"^\S+\s+(TAPER\s+)?\(\s*-?\d+\s+-?\d+\s*\)\s+\S+", statement) and "(" not in statement.split(")", 1)[1]:
            others.append(statement)
        elif re.match(r"^\S+\s+(TAPER\s+)?\(\s*-?\d+\s+-?\d+\s*\)\s+RECT\s+\(", statement):
            others.append(statement)
        else:
            return None
    if len(wires) < 2:
        return None

    # Kept as written where every wire already starts at a known point
    known = {wires[0][1], wires[0][2]}
    for _, start, end in wires[1:]:
        if start not in known:
            break
        known.update((start, end))
    else:
        return None

    order = [wires[0]]
    known = {wires[0][1], wires[0][2]}
    rest = wires[1:]
    while rest:
        for index, (layer, start, end) in enumerate(rest):
            if start in known or end in known:
                wire = (layer, start, end) if start in known else (layer, end, start)
                break
        else:
            index, wire = 0, rest[0]
        rest.pop(index)
        order.append(wire)
        known.update(wire[1:])
    text = [f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )" for layer, start, end in order]
    return text + others


def main():
    args = arguments()
    path = Path(args.def_file)
    if not path.is_file():
        sys.exit(f"order_routes: missing {path}")
    text = path.read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"order_routes: {path} has no NETS section")

    rewritten = 0
    nets = []
    for net in re.split(r"(?<=;)\n", match.group(1)):
        head, routed, tail = net.partition("+ ROUTED ")
        if not routed:
            nets.append(net)
            continue
        body = tail.rstrip()
        if not body.endswith(";"):
            sys.exit(f"order_routes: unparsed net '{net[:60]}'")
        body = body[:-1]
        statements = [part.strip() for part in re.split(r"\s+(?:NEW|\+ ROUTED)\s+", body) if part.strip()]
        new = ordered(statements)
        if new is None:
            nets.append(net)
            continue
        indent = re.match(r"\s*", head.splitlines()[-1]).group(0) if head.strip() else "      "
        lines = [f"{head}+ ROUTED {new[0]}"] + [f"{indent}NEW {statement}" for statement in new[1:]]
        rebuilt = "\n".join(lines) + " ;"
        if rebuilt != net:
            rewritten += 1
        nets.append(rebuilt)

    out = text[:match.start(1)] + "\n".join(nets) + text[match.end(1):]
    path.write_text(out)
    print(f"order_routes: {rewritten} nets written again, {path}")


if __name__ == "__main__":
    main()
