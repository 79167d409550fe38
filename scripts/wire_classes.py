#!/usr/bin/env python3
# ============================================================================
# wire_classes.py : wire length, power and overflow by class
# ============================================================================

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# ---- cells and pins -----------------------------------------------------------

PAD       = re.compile(r"^(sg13g2_IOPad|bondpad_)")
SRAM      = re.compile(r"^RM_IHPSG13_")
PROCMON   = re.compile(r"^aubisque_procmon")
FILL      = re.compile(r"^(sg13g2_(fill|decap)_|sg13g2_Corner|sg13g2_Filler)")
FLOP      = re.compile(r"^sg13g2_s?df")
BUFFER    = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE       = re.compile(r"^sg13g2_tie(hi|lo)")
DIODE     = re.compile(r"^sg13g2_antenna")
CLOCK     = re.compile(r"^(clkbuf_|clkload|clknet|cts_)|_branch|_sram_root|_sram_tap")
BRANCH    = re.compile(r"_branch|_sram_root|_sram_tap")
REPAIR    = re.compile(r"^(rebuffer|load_slew|max_cap|fanout|split|wire|max_length|input|output)\d")
UNIT      = re.compile(r"^\\?u_core\.(?:g_\w+\.)?(u_[a-z0-9_]+)")
OUTPUT    = re.compile(r"^(X|Y|Q|Q_N|Z|GCLK|L_HI|L_LO|p2c|osc_out|[AB]_DOUT\[\d+\])$")
SCAN_PINS = {"SCD", "SCE"}
ENABLE_PAD = "u_pad_scan_en"

# Unnamed cells take the unit of the nearest named cell, over nets of at
# most this many pins, so that reset, enable and test nets do not carry one
# unit across the chip.
UNIT_FANOUT = 16

WIRE_CLASSES  = ["clock tree", "scan chain", "SRAM pins", "spare and tie", "pads", "signal"]
POWER_CLASSES = ["clock tree", "flops", "lockup latches", "logic", "repair buffers", "hold buffers",
                 "scan-enable tree", "tie cells", "spare cells", "antenna diodes", "SRAMs", "placeholder",
                 "pads", "fill and decap"]


class ReadError(Exception):
    pass


# ============================================================================
# DEF reader
# ============================================================================

class Net:
    def __init__(self, name, special=False):
        self.name = name
        self.special = special
        self.pins = []
        self.use = "SIGNAL"
        self.length = 0


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        raise ReadError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


def read_point(tokens, index, previous, path, net):
    if tokens[index] != "(":
        raise ReadError(f"{path}: net {net}: '(' expected, found '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise ReadError(f"{path}: net {net}: bad point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ReadError(f"{path}: net {net}: '*' with no point before it")
            point.append(previous[axis])
        else:
            try:
                point.append(int(value))
            except ValueError:
                raise ReadError(f"{path}: net {net}: bad coordinate '{value}'") from None
    return tuple(point), end + 1


# One routing statement, from its layer name to the next NEW, '+' or ';'
def read_route(tokens, index, net, path, special):
    index += 1
    if special and re.fullmatch(r"\d+", tokens[index]):
        index += 1
    previous = None
    while tokens[index] not in ("NEW", "+", ";") or tokens[index:index + 2] == ["+", "SHAPE"]:
        token = tokens[index]
        if token == "+":
            index += 3
        elif token == "(":
            point, index = read_point(tokens, index, previous, path, net.name)
            if previous is not None:
                net.length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ReadError(f"{path}: net {net.name}: bad RECT")
            index += 7
        elif token == "VIRTUAL":
            previous, index = read_point(tokens, index + 1, previous, path, net.name)
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w$.\[\]-]*", token) and previous is not None:
            index += 1
        else:
            raise ReadError(f"{path}: net {net.name}: cannot read '{token}' in its routing")
    return index


def read_nets(body, declared, path, special):
    tokens = body.replace(";", " ; ").split()
    nets = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            raise ReadError(f"{path}: '-' expected before a net, found '{tokens[index]}'")
        net = Net(tokens[index + 1], special)
        index += 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            if end - index < 3:
                raise ReadError(f"{path}: net {net.name}: bad connection")
            net.pins.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        end = tokens.index(";", index)
        if special and re.search(r"\bUSE (POWER|GROUND)\b", " ".join(tokens[index:end])):
            net.use = "POWER"
            nets.append(net)
            index = end + 1
            continue
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ReadError(f"{path}: net {net.name}: cannot read '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "USE":
                net.use = tokens[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_route(tokens, index, net, path, special)
                while tokens[index] == "NEW":
                    index = read_route(tokens, index + 1, net, path, special)
            elif keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "SHIELDNET",
                             "VOLTAGE", "FIXEDBUMP", "FREQUENCY"):
                index += 1
            elif keyword == "PROPERTY":
                index += 3
            else:
                raise ReadError(f"{path}: net {net.name}: unknown keyword '+ {keyword}'")
        index += 1
        nets.append(net)
    if len(nets) != declared:
        raise ReadError(f"{path}: {declared} nets declared, {len(nets)} read")
    return nets


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line")

    declared, body = section(text, "COMPONENTS", path)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", body, re.M))
    if len(masters) != declared:
        raise ReadError(f"{path}: {declared} components declared, {len(masters)} read")

    nets = []
    for name, special in (("NETS", False), ("SPECIALNETS", True)):
        declared, body = section(text, name, path)
        try:
            nets += read_nets(body, declared, path, special)
        except (IndexError, ValueError):
            raise ReadError(f"{path}: {name} ends inside a net") from None
    for net in nets:
        if net.length and net.use in ("POWER", "GROUND"):
            raise ReadError(f"{path}: supply net {net.name} was measured")
    return int(units.group(1)), masters, nets


# ============================================================================
# Cell and net classes
# ============================================================================

def unit_of(name):
    found = UNIT.match(name)
    return found.group(1) if found else None


def shares(counter):
    total = sum(counter.values())
    return {name: count / total for name, count in counter.items()}


def cell_class(inst, master, enable):
    if PAD.match(master):
        return "pads"
    if SRAM.match(master):
        return "SRAMs"
    if PROCMON.match(master):
        return "placeholder"
    if inst.startswith("spare_"):
        return "spare cells"
    if inst.startswith("scan_lockup_"):
        return "lockup latches"
    if DIODE.match(master):
        return "antenna diodes"
    if TIE.match(master):
        return "tie cells"
    if CLOCK.search(inst):
        return "clock tree"
    if inst.startswith("hold"):
        return "hold buffers"
    if inst in enable:
        return "scan-enable tree"
    if REPAIR.match(inst):
        return "repair buffers"
    if FLOP.match(master):
        return "flops"
    return "logic"


class Design:
    def __init__(self, path):
        self.path = path
        self.units, self.masters, self.nets = read_def(path)
        self.by_inst = collections.defaultdict(list)
        for net in self.nets:
            for inst, pin in net.pins:
                self.by_inst[inst].append((net, pin))
        self.enable = self.enable_tree()
        self.cells = {inst: cell_class(inst, master, self.enable) for inst, master in self.masters.items()
                      if not FILL.match(master)}
        self.unit = self.propagate_units()

    # Buffers and inverters reached from the scan-enable pad through buffers
    def enable_tree(self):
        queue = [net for net, pin in self.by_inst.get(ENABLE_PAD, []) if pin == "p2c"]
        if not queue:
            raise ReadError(f"{self.path}: {ENABLE_PAD} drives no net")
        tree, seen = set(), set()
        while queue:
            net = queue.pop()
            if net.name in seen:
                continue
            seen.add(net.name)
            for inst, pin in net.pins:
                if pin == "A" and BUFFER.match(self.masters.get(inst, "")):
                    tree.add(inst)
                    queue.extend(other for other, other_pin in self.by_inst[inst] if OUTPUT.match(other_pin))
        return tree

    # Breadth first from the named cells, one ring of unnamed cells at a
    # time. A cell between units takes a share of each, so that ties do
    # not lean on the order of the names.
    def propagate_units(self):
        unit = {inst: {unit_of(inst): 1.0} for inst in self.cells if unit_of(inst)}
        frontier = list(unit)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for inst in frontier:
                for net, _ in self.by_inst[inst]:
                    if net.special or len(net.pins) > UNIT_FANOUT or net.use != "SIGNAL":
                        continue
                    for other, _ in net.pins:
                        if other in self.cells and other not in unit and self.cells[other] != "clock tree":
                            votes[other].update(unit[inst])
            for inst, counter in votes.items():
                unit[inst] = shares(counter)
            frontier = list(votes)
        return unit

    def driver(self, net):
        for inst, pin in net.pins:
            if inst != "PIN" and OUTPUT.match(pin):
                return inst
        return None

    def net_units(self, net):
        named = unit_of(net.name)
        if named:
            return {named: 1.0}
        driver = self.driver(net)
        if driver in self.unit:
            return self.unit[driver]
        loads = collections.Counter()
        for inst, _ in net.pins:
            loads.update(self.unit.get(inst, {}))
        return shares(loads) if loads else {"no unit": 1.0}

    def net_class(self, net):
        if net.use in ("POWER", "GROUND"):
            return None
        insts = [inst for inst, _ in net.pins]
        kinds = {self.cells.get(inst) for inst in insts}
        if "PIN" in insts or "pads" in kinds:
            return "pads"
        if net.use == "CLOCK" or CLOCK.search(net.name) or "clock tree" in kinds:
            return "clock tree"
        if "spare cells" in kinds or "tie cells" in kinds:
            return "spare and tie"
        if "SRAMs" in kinds:
            return "SRAM pins"
        driver = self.driver(net)
        loads = [(inst, pin) for inst, pin in net.pins if inst != driver]
        if self.cells.get(driver) in ("scan-enable tree", "lockup latches") or (loads and all(
                pin in SCAN_PINS or self.cells.get(inst) in ("lockup latches", "scan-enable tree")
                for inst, pin in loads)):
            return "scan chain"
        return "signal"

    # Net classes, then the units of the signal nets
    def wire_table(self):
        lengths = collections.Counter()
        for net in self.nets:
            kind = self.net_class(net)
            if kind is None:
                continue
            microns = net.length / self.units
            insts = [inst for inst, _ in net.pins]
            lengths[kind] += microns
            if kind == "signal":
                for name, share in self.net_units(net).items():
                    lengths["signal " + name] += microns * share
            if kind == "clock tree" and any(BRANCH.search(name) for name in [net.name] + insts):
                lengths["clock tree, SRAM branches"] += microns
            if kind == "scan chain" and self.cells.get(self.driver(net)) in ("scan-enable tree", "pads"):
                lengths["scan chain, enable tree"] += microns
            if net.special:
                lengths["pads, special wiring"] += microns
            kinds = {self.cells.get(inst) for inst in insts}
            for tagged in ("hold buffers", "antenna diodes", "repair buffers"):
                if tagged in kinds:
                    lengths["nets with " + tagged] += microns
        lengths["total"] = sum(lengths[kind] for kind in WIRE_CLASSES)
        lengths["router total"] = sum(net.length for net in self.nets if not net.special) / self.units
        return lengths


# ============================================================================
# Power by class and unit
# ============================================================================

def read_power(path, design):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such file")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ReadError(f"{path}: no instances")
    if not {"instance", "total_w"} <= rows[0].keys():
        raise ReadError(f"{path}: no instance or total_w column")

    plain = {name.replace("\\", ""): name for name in design.masters}
    power = collections.Counter()
    for row in rows:
        inst = plain.get(row["instance"], row["instance"])
        watts = float(row["total_w"]) * 1e3
        if inst in design.cells:
            kind = design.cells[inst]
        elif FILL.match(design.masters.get(inst, "")):
            kind = "fill and decap"
        else:
            raise ReadError(f"{path}: {row['instance']} is not in {design.path}")
        power[kind] += watts
        if kind == "clock tree" and BRANCH.search(inst):
            power["clock tree, SRAM branches"] += watts
        if kind in ("logic", "flops", "repair buffers", "hold buffers"):
            for name, share in design.unit.get(inst, {"no unit": 1.0}).items():
                power["unit " + name] += watts * share
        power["total"] += watts
    return power


# ============================================================================
# Overflow of the global router
# ============================================================================

# The last line that the global router (GRT) writes with an overflow in tracks
def overflow(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: no such log")
    found = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        tracks = re.search(r"GRT-\d+\].*?\b(\d+) tracks\b", line)
        if tracks and re.search(r"overflow|exceed", line, re.I):
            found = (number, int(tracks.group(1)), line.strip())
    if found is None:
        raise ReadError(f"{path}: no overflow line of the global router")
    return found


# ============================================================================
# Main
# ============================================================================

def table(rows, columns, decimals):
    width = max(len(row) for row in rows + ["Class"])
    rule = "=" * width + "".join("  " + "=" * 12 for _ in columns)
    lines = [rule, f"{'Class':{width}s}" + "".join(f"  {label:>12s}" for label, _ in columns), rule]
    for row in rows:
        lines.append(f"{row:{width}s}" + "".join(f"  {values.get(row, 0):>12,.{decimals}f}"
                                               for _, values in columns))
    lines.append(rule)
    return "\n".join(lines)


def arguments():
    parser = argparse.ArgumentParser(description="Wire length, power and overflow by class.")
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--out", help="file to write the table to")
    commands = parser.add_subparsers(dest="command", required=True)
    wires = commands.add_parser("wires", parents=[common], help="wire length by net class")
    wires.add_argument("defs", nargs="+", help="LABEL=FILE.def")
    power = commands.add_parser("power", parents=[common], help="power by cell class and unit")
    power.add_argument("runs", nargs="+", help="LABEL=FILE.def,instances.tsv")
    routed = commands.add_parser("overflow", parents=[common], help="the global router's last overflow line")
    routed.add_argument("log")
    return parser.parse_args()


def main():
    args = arguments()
    try:
        if args.command == "overflow":
            number, tracks, line = overflow(args.log)
            text = f"overflow: {tracks} tracks, {args.log} line {number}\n    {line}"
        elif args.command == "wires":
            columns = []
            for item in args.defs:
                label, _, path = item.partition("=")
                columns.append((label, Design(path).wire_table()))
            rows = []
            for _, lengths in columns:
                rows += [row for row in lengths if row not in rows]
            order = WIRE_CLASSES + sorted(row for row in rows if row.startswith("signal "))
            order += ["clock tree, SRAM branches", "scan chain, enable tree", "pads, special wiring", "nets with hold buffers",
                      "nets with antenna diodes", "nets with repair buffers", "total", "router total"]
            text = table(order, columns, "0")
        else:
            columns = []
            for item in args.runs:
                label, _, paths = item.partition("=")
                def_path, _, power_path = paths.partition(",")
                columns.append((label, read_power(power_path, Design(def_path))))
            rows = []
            for _, power in columns:
                rows += [row for row in power if row not in rows and row != "total"]
            order = POWER_CLASSES + ["clock tree, SRAM branches"] + sorted(row for row in rows if row.startswith("unit ")) + ["total"]
            text = table(order, columns, "3")
    except ReadError as error:
        sys.exit(f"wire_classes: {error}")
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")


if __name__ == "__main__":
    main()
