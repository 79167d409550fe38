#!/usr/bin/env python3
# ============================================================================
# views_readback.py : hand-off view checks and read-back record
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path


def stop(message):
    sys.exit(f"views_readback: {message}")


def need(path):
    if not Path(path).is_file():
        stop(f"missing file {path}")
    if Path(path).stat().st_size == 0:
        stop(f"empty file {path}")
    return Path(path)


# ============================================================================
# GDS
# ============================================================================

def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(need(args.gds)))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"readback: top_cells {' '.join(tops)}")
    if tops != [args.top]:
        stop(f"{args.gds}: top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)
    names = {layout.cell(index).name for index in top.called_cells()}
    box = top.dbbox()
    instances = sum(1 for _ in top.each_inst())
    print(f"readback: cells {len(names) + 1}")
    print(f"readback: layers {layout.layers()}")
    print(f"readback: top_instances {instances}")
    print(f"readback: extent_um {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}")
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    missing = []
    for pattern in args.expect:
        matched = sorted(name for name in names if re.fullmatch(pattern, name))
        print(f"readback: {pattern}: {len(matched)} cells, {sum(placed[name] for name in matched)} placed in the top")
        if not matched:
            missing.append(pattern)
    if missing:
        stop(f"{args.gds}: no cell matches {', '.join(missing)}")
    print("readback: done")


# ============================================================================
# Parasitics
# ============================================================================

def net_totals(path):
    names = {}
    totals = {}
    scale = 1.0
    in_map = False
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, net, total = line.split()[:3]
                totals[names.get(net, net)] = float(total) * scale
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name.replace("\\", "")
    if not totals:
        stop(f"{path}: no nets")
    return totals


def check_spef(args):
    nominal = net_totals(args.nom)
    print(f"readback: nets {len(nominal)} in {args.nom}")
    for path, factor in ((args.max, args.max_factor), (args.min, args.min_factor)):
        corner = net_totals(path)
        if set(corner) != set(nominal):
            stop(f"{path}: {len(set(corner) ^ set(nominal))} nets differ from {args.nom}")
        worst = max(abs(corner[net] - factor * nominal[net]) / max(nominal[net], 1e-6) for net in nominal)
        print(f"readback: {Path(path).name} is {factor} times nominal, largest deviation {worst:.2e}")
        if worst > 1e-4:
            stop(f"{path}: capacitance is not {factor} times nominal")
    if args.reference:
        reference = net_totals(args.reference)
        common = sorted((net for net in nominal if net in reference), key=lambda net: -reference[net])
        print(f"readback: {len(common)} nets shared with {args.reference}, "
              f"{len(set(nominal) - set(reference))} only here, {len(set(reference) - set(nominal))} only there")
        total = sum(nominal[net] for net in common) / sum(reference[net] for net in common)
        print(f"readback: total capacitance of the shared nets {total:.3f} times the reference")
        for net in common[:args.largest]:
            print(f"readback: net {net} {nominal[net]:.4f} pF against {reference[net]:.4f} pF "
                  f"({nominal[net] / reference[net]:.3f})")
    print("readback: done")


# ============================================================================
# Constraints
# ============================================================================

def check_endpoints(args):
    written = need(args.written).read_text().split()
    source = need(args.source).read_text().split() if Path(args.source).stat().st_size else []
    extra = sorted(set(written) - set(source))
    print(f"readback: unconstrained endpoints {len(written)} with the written file, {len(source)} with the source")
    for endpoint in written:
        print(f"readback: unconstrained {endpoint}")
    if extra:
        stop(f"{args.written}: {len(extra)} endpoints unconstrained beyond the source: {' '.join(extra[:10])}")
    print("readback: done")


# ============================================================================
# Pinout
# ============================================================================

def read_table(path):
    lines = [line for line in need(path).read_text().splitlines() if line and not line.startswith("#")]
    return list(csv.DictReader(lines))


def check_pinout(args):
    pinout = read_table(args.pinout)
    pads = read_table(args.pads)
    print(f"readback: {len(pinout)} pads in {args.pinout}, {len(pads)} in {args.pads}")
    faults = []
    if len(pinout) != args.count or len(pads) != args.count:
        faults.append(f"{len(pinout)} and {len(pads)} pads, expected {args.count}")
    plan = {row["instance"]: row for row in pads}
    built = {row["instance"]: row for row in pinout}
    for instance in sorted(set(plan) ^ set(built)):
        faults.append(f"{instance} only in {'the plan' if instance in plan else 'the layout'}")
    for instance in sorted(set(plan) & set(built)):
        for ours, theirs in (("signal", "signal"), ("side", "side"), ("cell", "cell")):
            if built[instance][ours] != plan[instance][theirs]:
                faults.append(f"{instance}: {ours} {built[instance][ours]} against {plan[instance][theirs]}")
    numbers = [int(row["pad"]) for row in pinout]
    if numbers != list(range(1, len(pinout) + 1)):
        faults.append("pad numbers are not 1 to N in order")

    # The plan counts each side's order in one direction; the layout must
    # keep that order along the side.
    for side in sorted({row["side"] for row in pads}):
        planned = [row["instance"] for row in sorted((row for row in pads if row["side"] == side),
                                                     key=lambda row: int(row["order"]))]
        placed = [row["instance"] for row in pinout if row["side"] == side]
        if placed != planned and placed != planned[::-1]:
            faults.append(f"{side} side: pads out of the planned order")
        print(f"readback: {side} {len(placed)} pads, {'in' if placed == planned or placed == planned[::-1] else 'out of'}"
              " the planned order")
    for domain, count in sorted(Counter(row["domain"] for row in pinout).items()):
        print(f"readback: domain {domain} {count} pads")
    for fault in faults:
        print(f"readback: FAULT {fault}")
    if faults:
        stop(f"{args.pinout}: {len(faults)} differences from {args.pads}")
    print("readback: done")


# ============================================================================
# Scan chains
# ============================================================================

def read_listed_chains(path):
    chains = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"scan_in": words[5], "length": int(words[3]), "elements": [], "tail": None})
        elif words[0] == "lockup" and chains:
            chains[-1]["elements"].append(words[1].replace("\\", ""))
        elif words[0] == "out" and chains:
            chains[-1]["tail"] = words[1].replace("\\", "")
        elif line.startswith("  ") and chains:
            chains[-1]["elements"].append(words[0].replace("\\", ""))
        else:
            stop(f"{path} line {number}: unread line")
    return chains


def read_description(path):
    chains = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"scan_in": words[3], "scan_out": words[5], "length": int(words[7]),
                           "elements": [], "tail": None})
        elif words[0] == "tail" and chains:
            chains[-1]["tail"] = words[1]
        elif len(words) == 5 and chains:
            chains[-1]["elements"].append(words[4])
        else:
            stop(f"{path} line {number}: unread line")
    return chains


def check_scan(args):
    traced = read_description(args.description)
    listed = read_listed_chains(args.chains)
    print(f"readback: {len(traced)} chains traced, {len(listed)} listed")
    faults = []
    if len(traced) != len(listed):
        faults.append("chain counts differ")
    for number, (ours, theirs) in enumerate(zip(traced, listed)):
        same = ours["elements"] == theirs["elements"]
        print(f"readback: chain {number} {ours['scan_in']} to {ours['scan_out']}, {ours['length']} flops, "
              f"listed {theirs['length']}, order {'equal' if same else 'differs'}")
        if ours["scan_in"] != theirs["scan_in"]:
            faults.append(f"chain {number}: scan-in {ours['scan_in']} against {theirs['scan_in']}")
        if ours["length"] != theirs["length"]:
            faults.append(f"chain {number}: length {ours['length']} against {theirs['length']}")
        if ours["tail"] != theirs["tail"]:
            faults.append(f"chain {number}: tail {ours['tail']} against {theirs['tail']}")
        if not same:
            first = next((index for index, (a, b) in enumerate(zip(ours["elements"], theirs["elements"])) if a != b),
                         min(len(ours["elements"]), len(theirs["elements"])))
            faults.append(f"chain {number}: order differs from element {first + 1}")
        if ours["scan_out"] != f"out_data[{number}]":
            faults.append(f"chain {number}: scan-out {ours['scan_out']}")
    for fault in faults:
        print(f"readback: FAULT {fault}")
    if faults:
        stop(f"{args.description}: {len(faults)} differences from {args.chains}")
    print("readback: done")


# ============================================================================
# LVS netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name.replace("\\", "").strip()


# One net of a connection: a name, a bit of a bus, or a concatenation of
# those, most significant first
def connection_bits(tokens, where):
    if not tokens:
        return []
    if tokens[0] == "{" and tokens[-1] == "}":
        bits = []
        part = []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                bits.extend(connection_bits(part, where))
                part = []
            else:
                part.append(token)
        return bits
    if len(tokens) == 1 and not tokens[0][0].isdigit():
        return [plain(tokens[0])]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return [f"{plain(tokens[0])}[{tokens[2]}]"]
    stop(f"{where}: unread connection {' '.join(tokens)}")


def read_verilog_instances(path, top):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances = {}
    buses = set()
    module = None
    statement = []
    for token in tokens:
        if token != ";":
            if token == "endmodule" and not statement:
                module = None
            else:
                statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
            continue
        if module != top:
            stop(f"{path}: statement outside module {top}: {' '.join(words[:6])}")
        if words[0] in ("input", "output", "inout", "wire"):
            if len(words) > 1 and words[1] == "[":
                buses.update(plain(word) for word in words[6:] if word != ",")
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            stop(f"{path}: unread statement {' '.join(words[:6])}")
        master, name = words[0], plain(words[1])
        pins = {}
        body = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                stop(f"{path}: unread pin of {name}")
            pin = plain(body[index + 1])
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            bits = connection_bits(body[index + 3:end], f"{path} {name}.{pin}")
            if len(bits) == 1 and bits[0] in buses:
                stop(f"{path}: {name}.{pin} takes the whole bus {bits[0]}")
            if len(bits) == 1 and "{" not in body[index + 3:end]:
                pins[pin] = bits[0]
            else:
                for bit, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = net
            index = end + 1
        if name in instances:
            stop(f"{path}: instance {name} appears twice")
        instances[name] = (master, pins)
    if not instances:
        stop(f"{path}: no instances in module {top}")
    return instances


# Instances of the sign-off's deck database. A net that carries a port
# takes the port's name, as in a netlist.
def read_database_instances(path):
    instances = {}
    ports = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "PORT":
            if len(fields) < 3:
                stop(f"{path} line {number}: unread port")
            if fields[2]:
                ports[plain(fields[2])] = plain(fields[1])
        elif fields[0] == "INSTANCE":
            if len(fields) < 6 or len(fields) % 2:
                stop(f"{path} line {number}: unread instance")
            pins = {plain(pin): plain(net) for pin, net in zip(fields[6::2], fields[7::2]) if net}
            instances[plain(fields[1])] = (fields[2], pins)
    if not instances:
        stop(f"{path}: no instances")
    for master, pins in instances.values():
        for pin, net in pins.items():
            pins[pin] = ports.get(net, net)
    return instances


def connections(instances, skipped):
    kept = {name: entry for name, entry in instances.items() if not re.fullmatch(skipped, entry[0])}
    links = {(name, master, pin, net) for name, (master, pins) in kept.items() for pin, net in pins.items()}
    return kept, links


def check_lvs(args):
    ours, ours_links = connections(read_verilog_instances(args.netlist, args.top), args.skip)
    theirs, theirs_links = connections(read_database_instances(args.database), args.skip)
    print(f"readback: {len(ours)} instances, {len(ours_links)} connections in {args.netlist}")
    print(f"readback: {len(theirs)} instances, {len(theirs_links)} connections in {args.database}")
    print(f"readback: cells left out on both sides {args.skip}")
    faults = [f"instance {name} only in {'the view' if name in ours else 'the database'}"
              for name in sorted(set(ours) ^ set(theirs))]
    faults += [f"instance {name}: {ours[name][0]} in the view, {theirs[name][0]} in the database"
               for name in sorted(set(ours) & set(theirs)) if ours[name][0] != theirs[name][0]]
    only_ours = sorted(ours_links - theirs_links)
    only_theirs = sorted(theirs_links - ours_links)
    print(f"readback: connections only in the view {len(only_ours)}, only in the database {len(only_theirs)}")
    faults += [f"{name}/{pin} ({master}) on {net} in the view only" for name, master, pin, net in only_ours]
    faults += [f"{name}/{pin} ({master}) on {net} in the database only" for name, master, pin, net in only_theirs]
    for fault in faults[:args.shown]:
        print(f"readback: FAULT {fault}")
    if faults:
        stop(f"{args.netlist}: {len(faults)} differences from {args.database}")
    print("readback: done")


# ============================================================================
# Record
# ============================================================================

# Tool messages: OpenROAD's tagged ones, OpenSTA's numbered ones and the
# compiler style "file:line: warning:" of the simulator
WARNING = re.compile(r"^(?:\[WARNING ([A-Z]+-\d+)\]|Warning(?::\s*(\d+)?|\s+(\d+))|\S+:\d+: (warning):)", re.I)
ERROR   = re.compile(r"^(?:\[ERROR ([A-Z]+-\d+)\]|Error(?::\s*(\d+)?|\s+(\d+))|\S+:\d+: (error):)", re.I)


def message_kind(match):
    codes = [group for group in match.groups() if group]
    return codes[0] if codes else "untagged"


def summarize(args):
    steps = []
    for line in need(args.status).read_text().splitlines():
        words = line.split(maxsplit=4)
        if len(words) != 5:
            stop(f"{args.status}: unread line '{line}'")
        steps.append(dict(zip(("name", "tool", "status", "seconds", "log"), words)))

    faults = []
    for view in args.views:
        path = Path(view)
        if not path.is_file():
            faults.append(f"view {view} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"view {view} is empty")

    lines = []
    for step in steps:
        log = Path(step["log"])
        text = log.read_text(errors="replace").splitlines() if log.is_file() else []
        warnings = Counter()
        errors = Counter()
        for line in text:
            match = WARNING.match(line.strip())
            if match:
                warnings[message_kind(match)] += 1
                continue
            match = ERROR.match(line.strip())
            if match:
                errors[message_kind(match)] += 1
        figures = [line[len("readback: "):] for line in text if line.startswith("readback: ")]
        finished = "done" in figures
        verdict = "pass"
        if step["status"] != "0":
            verdict = f"FAIL (exit {step['status']})"
        elif not log.is_file():
            verdict = "FAIL (no log)"
        elif sum(errors.values()):
            verdict = "FAIL (errors)"
        elif not finished and step["name"] not in args.plain:
            verdict = "FAIL (unfinished)"
        if verdict != "pass":
            faults.append(f"{step['name']}: {verdict}")
        kinds = ", ".join(f"{kind} x{count}" for kind, count in warnings.most_common(4))
        lines.append(f"{step['name']:<16} {step['tool']:<10} {verdict:<20} {step['seconds']:>4} s  "
                     f"errors {sum(errors.values())}, warnings {sum(warnings.values())}{' (' + kinds + ')' if kinds else ''}")
        for figure in figures:
            if figure != "done" and not figure.startswith("unconstrained "):
                lines.append(f"    {figure}")
        for kind, count in errors.items():
            lines.append(f"    error {kind} x{count}")

    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append(f"views: {len(steps)} read-backs, {len(args.views)} views, "
                 f"{'FAIL' if faults else 'PASS'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks and record of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", default="aubisque")
    gds.add_argument("--expect", nargs="+", default=[])
    gds.set_defaults(run=check_gds)

    spef = commands.add_parser("spef")
    spef.add_argument("--nom", required=True)
    spef.add_argument("--max", required=True)
    spef.add_argument("--min", required=True)
    spef.add_argument("--max-factor", type=float, default=1.12)
    spef.add_argument("--min-factor", type=float, default=0.88)
    spef.add_argument("--reference")
    spef.add_argument("--largest", type=int, default=5)
    spef.set_defaults(run=check_spef)

    endpoints = commands.add_parser("endpoints")
    endpoints.add_argument("--written", required=True)
    endpoints.add_argument("--source", required=True)
    endpoints.set_defaults(run=check_endpoints)

    pinout = commands.add_parser("pinout")
    pinout.add_argument("--pinout", required=True)
    pinout.add_argument("--pads", required=True)
    pinout.add_argument("--count", type=int, default=77)
    pinout.set_defaults(run=check_pinout)

    scan = commands.add_parser("scan")
    scan.add_argument("--description", required=True)
    scan.add_argument("--chains", required=True)
    scan.set_defaults(run=check_scan)

    lvs = commands.add_parser("lvs")
    lvs.add_argument("--netlist", required=True)
    lvs.add_argument("--database", required=True)
    lvs.add_argument("--top", default="aubisque")
    lvs.add_argument("--skip", default="", help="masters left out on both sides, as one regular expression")
    lvs.add_argument("--shown", type=int, default=10)
    lvs.set_defaults(run=check_lvs)

    summary = commands.add_parser("summary")
    summary.add_argument("--status", required=True)
    summary.add_argument("--views", nargs="+", required=True)
    summary.add_argument("--plain", nargs="*", default=[], help="read-backs whose tool prints no figures")
    summary.add_argument("--out", required=True)
    summary.set_defaults(run=summarize)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
