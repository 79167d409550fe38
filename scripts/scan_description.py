#!/usr/bin/env python3
# ============================================================================
# scan_description.py : scan chains traced from the routed netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP  = re.compile(r"sg13g2_sdf\w+")
LOCKUP     = re.compile(r"sg13g2_dl\w+")
PASSING    = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTING  = re.compile(r"sg13g2_inv\w*")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|lgcp|slgcp)\w*")
TAIL       = re.compile(r"(^|[./])u_scan_tail(\d+)$")
INSTANCE   = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN        = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
PORT       = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", re.M)

# Cells searched behind a chain's tail for its output pad
TAIL_REACH = 8


def stop(message):
    sys.exit(f"scan_description: {message}")


def need(path):
    if not Path(path).is_file():
        stop(f"missing input {path}")
    return Path(path)


def plain(name):
    return name.replace("\\", "").strip()


# ---- pin directions from Liberty ---------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        cell = pin = None
        for line in need(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                pin = None
    if not directions:
        stop("no cells in the Liberty files")
    return directions


# ---- netlist -------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        text = need(path).read_text()
        body = text[text.find(";") + 1:]
        self.ports = {}
        for direction, width, name in PORT.findall(body):
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{plain(name)}[{bit}]"] = direction
            else:
                self.ports[plain(name)] = direction
        if not self.ports:
            stop(f"{path}: no ports")
        self.masters = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            if master not in directions:
                stop(f"{path}: no Liberty cell {master} for {name}")
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in PIN.findall(connections):
                net = plain(net)
                self.pins[name][pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    stop(f"{path}: {master} has no pin {pin} ({name})")
                if direction == "input":
                    self.sinks[net].append((name, pin))
                elif direction == "output":
                    self.driver[net] = (name, pin)
        if not self.masters:
            stop(f"{path}: no instances")

    def net(self, name, pin):
        return self.pins[name].get(pin)

    def outputs(self, name, directions):
        master = self.masters[name]
        return [net for pin, net in self.pins[name].items() if directions[master].get(pin) == "output"]


# ---- clocks --------------------------------------------------------------------

def clock_port(netlist, net):
    seen = set()
    while net not in netlist.ports:
        if net in seen or net not in netlist.driver:
            stop(f"clock net {net} reaches no clock port")
        seen.add(net)
        name, pin = netlist.driver[net]
        master = netlist.masters[name]
        if master.startswith("sg13g2_IOPad"):
            net = netlist.net(name, "pad")
        elif CLOCK_CELL.fullmatch(master):
            net = netlist.net(name, "CLK") or netlist.net(name, "A")
        else:
            stop(f"clock net {net} is driven by {master} {name}")
    return net


# ---- chains --------------------------------------------------------------------

def next_stop(netlist, net):
    """Scan inputs and tails reached from a net through buffers, inverters,
    input pads and lockup latches."""
    found = []
    queue = [(net, [], 0)]
    seen = set()
    while queue:
        net, lockups, inversions = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.sinks.get(net, []):
            master = netlist.masters[name]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append(("flop", name, lockups, inversions))
            elif TAIL.search(name) and pin == "A":
                found.append(("tail", name, lockups, inversions))
            elif LOCKUP.fullmatch(master) and pin == "D":
                queue.append((netlist.net(name, "Q"), lockups + [name], inversions))
            elif master.startswith("sg13g2_IOPadIn") and pin == "pad":
                queue.append((netlist.net(name, "p2c"), lockups, inversions))
            elif PASSING.fullmatch(master) and pin == "A":
                queue.append((netlist.net(name, "X"), lockups, inversions))
            elif INVERTING.fullmatch(master) and pin == "A":
                queue.append((netlist.net(name, "Y"), lockups, inversions + 1))
    return found


def scan_out_port(netlist, tail, directions):
    """The output port that a chain's tail reaches within a few cells."""
    reached = set()
    frontier = netlist.outputs(tail, directions)
    for _ in range(TAIL_REACH):
        following = []
        for net in frontier:
            if netlist.ports.get(net) == "output":
                reached.add(net)
            for name, pin in netlist.sinks.get(net, []):
                master = netlist.masters[name]
                if SCAN_FLOP.fullmatch(master) or LOCKUP.fullmatch(master):
                    continue
                following.extend(netlist.outputs(name, directions))
        frontier = following
    if len(reached) != 1:
        stop(f"tail {tail} reaches {len(reached)} output ports ({', '.join(sorted(reached)) or 'none'})")
    return reached.pop()


def trace(netlist, scan_in, directions):
    chain = {"scan_in": scan_in, "elements": []}
    net = scan_in
    visited = set()
    while True:
        found = next_stop(netlist, net)
        if len(found) != 1:
            names = ", ".join(name for _, name, _, _ in found) or "nothing"
            stop(f"chain from {scan_in}: net {net} reaches {names}")
        kind, name, lockups, inversions = found[0]
        for lockup in lockups:
            chain["elements"].append(("lockup", lockup, clock_port(netlist, netlist.net(lockup, "GATE_N")), 0))
        if kind == "tail":
            chain["tail"] = name
            chain["scan_out"] = scan_out_port(netlist, name, directions)
            chain["tail_inversions"] = inversions
            return chain
        if name in visited:
            stop(f"chain from {scan_in} loops at {name}")
        visited.add(name)
        chain["elements"].append(("flop", name, clock_port(netlist, netlist.net(name, "CLK")), inversions))
        net = netlist.net(name, "Q")
        if net is None:
            stop(f"{name} has no Q net")


# ---- description ---------------------------------------------------------------

HEADER = """\
# ============================================================================
# {name} : scan chains of the routed chip, traced
# ============================================================================
#
# Written by scripts/scan_description.py from {netlist}.
#
# Shift: test_mode = 1 and scan_en = 1, with all three clock pads (clk_core,
# clk_if, pclk) driven in phase at 50 ns (20 MHz). Scan-in is on in_data[7:0]
# and scan-out on out_data[7:0]; test_mode selects the chain tails onto the
# output pads. Capture: test_mode = 1, scan_en = 0. In test_mode the resets
# come straight from their pads.
#
# Element 1 of a chain is the one next to its scan-in pin, so the first bit
# shifted in reaches the last flop, and the last flop's bit is on the
# scan-out pin before the first shift edge. Where the chain changes clock,
# a lockup latch (transparent while the clock of the flop before it is low)
# holds that flop's bit for half a cycle. Lockups are not counted in the
# length. Polarity counts inverters between an element and the one before.
#
# chain  scan_in      scan_out      length  lockups  first clock  last clock
{summary}
"""


def describe(chains, netlist_path, out_path, spares):
    rows = []
    for number, chain in enumerate(chains):
        flops = [element for element in chain["elements"] if element[0] == "flop"]
        lockups = len(chain["elements"]) - len(flops)
        rows.append(f"# {number:<6} {chain['scan_in']:<12} {chain['scan_out']:<13} {len(flops):<7} "
                    f"{lockups:<8} {flops[0][2]:<12} {flops[-1][2]}")
    lines = [HEADER.format(name=out_path.name, netlist=netlist_path, summary="\n".join(rows)).rstrip()]
    lines.append(f"# scan flops outside the chains (spare cells): {spares}")
    for number, chain in enumerate(chains):
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        lines.append("")
        lines.append(f"chain {number} scan_in {chain['scan_in']} scan_out {chain['scan_out']} length {flops}")
        position = 0
        for kind, name, clock, inversions in chain["elements"]:
            if kind == "flop":
                position += 1
                label = str(position)
            else:
                label = "-"
            polarity = "inverted" if inversions % 2 else "true"
            lines.append(f"  {label:<7} {kind:<7} {clock:<9} {polarity:<9} {name}")
        polarity = "inverted" if chain["tail_inversions"] % 2 else "true"
        lines.append(f"  tail    {chain['tail']} ({polarity}) to {chain['scan_out']}")
    out_path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-in", nargs="+", default=[f"in_data[{bit}]" for bit in range(8)])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    netlist = Netlist(args.netlist, directions)
    chains = []
    for port in args.scan_in:
        if netlist.ports.get(port) != "input":
            stop(f"no input port {port}")
        chains.append(trace(netlist, port, directions))

    outs = [chain["scan_out"] for chain in chains]
    if len(set(outs)) != len(outs):
        stop(f"chains share scan-out pins: {outs}")
    chained = {name for chain in chains for kind, name, _, _ in chain["elements"] if kind == "flop"}
    loose = [name for name, master in netlist.masters.items() if SCAN_FLOP.fullmatch(master) and name not in chained]
    spares = [name for name in loose if re.search(r"(^|[./])spare_\d+_", name)]
    if len(spares) != len(loose):
        stop(f"scan flops in no chain: {', '.join(sorted(set(loose) - set(spares))[:10])}")

    describe(chains, args.netlist, Path(args.out), len(spares))
    for number, chain in enumerate(chains):
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        print(f"scan_description: chain {number} {chain['scan_in']} to {chain['scan_out']}, {flops} flops, "
              f"{len(chain['elements']) - flops} lockups")
    print(f"scan_description: {len(chained)} flops in {len(chains)} chains, {len(spares)} spare flops outside")


if __name__ == "__main__":
    main()
