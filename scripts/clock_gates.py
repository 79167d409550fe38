#!/usr/bin/env python3
# ============================================================================
# clock_gates.py : clock gates, their registers and quiet flops
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import def_sections, fail, failures, passed, read_components, read_nets

GATE      = re.compile(r"sg13g2_slgcp_\d+$")
FLOP      = re.compile(r"sg13g2_s?df\w+$")
PASSING   = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
ACTIVITY  = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CORE_RATE = 1.5e8

def stop(message):
    sys.exit(f"clock_gates: {message}")


def arguments():
    parser = argparse.ArgumentParser(description="Checks the clock gates of a final layout and counts quiet flops.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--activity", required=True, help="sign-off's workload activity of the same layout")
    parser.add_argument("--gates", type=int, required=True, help="number of gates the design must have")
    parser.add_argument("--reach-max", type=float, required=True, help="farthest register from its gate, um")
    parser.add_argument("--quiet-max", type=int, required=True, help="most quiet clk_core flops on a free clock")
    parser.add_argument("--quiet-share", type=float, default=1e-4,
                        help="a quiet flop's output changes in at most this share of its clock cycles")
    parser.add_argument("--scan-enable", default="scan_en", help="port whose pad drives every gate's test enable")
    return parser.parse_args()


# ---- connections -------------------------------------------------------------

def drivers(pins_of, components):
    found = {}
    for net, pins in pins_of.items():
        for comp, pin in pins:
            master = components.get(comp, ("",))[0]
            if pin in ("X", "Y", "Q", "GCLK", "p2c", "L_HI", "L_LO"):
                found[net] = (comp, master, pin)
    return found


# Net upstream of buffers, inverters and delay cells
def source(net, driver_of, net_of):
    seen = set()
    while net in driver_of and net not in seen:
        seen.add(net)
        comp, master, _ = driver_of[net]
        if not PASSING.match(master):
            return net, comp, master
        net = net_of.get((comp, "A"))
    return net, None, None


# Flops below each gate, through the tree that the layout built behind it
def gate_registers(gate, pins_of, components, net_of):
    registers = []
    queue = [net_of.get((gate, "GCLK"))]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for comp, pin in pins_of.get(net, []):
            master = components.get(comp, ("",))[0]
            if pin == "CLK" and FLOP.match(master):
                registers.append(comp)
            elif pin == "A" and PASSING.match(master):
                queue.append(net_of.get((comp, "X")) or net_of.get((comp, "Y")))
    return registers


def read_activity(path):
    rates = {}
    if not Path(path).is_file():
        stop(f"missing activity {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            stop(f"{path} line {number}: cannot read '{line[:60]}'")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        stop(f"{path} holds no activity")
    return rates


def group_of(flop):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", flop))


def main():
    args = arguments()
    sections, dbu, _, _ = def_sections(args.def_file)
    components = read_components(sections["COMPONENTS"], dbu)
    pins_of, net_of, _ = read_nets(sections["NETS"], dbu)
    driver_of = drivers(pins_of, components)

    gates = sorted(name for name, (master, _) in components.items() if GATE.match(master))
    if len(gates) != args.gates:
        fail(f"clock gates: {len(gates)} in the layout, {args.gates} in the design")
    else:
        passed(f"clock gates: {len(gates)}")

    # ---- test enable ------------------------------------------------------------

    pad = next((comp for comp, (master, _) in components.items()
                if master.startswith("sg13g2_IOPadIn") and re.search(rf"u_pad_{args.scan_enable}$", comp)), None)
    if pad is None:
        stop(f"no input pad of {args.scan_enable}")
    scan_net = net_of.get((pad, "p2c"))
    closed = [gate for gate in gates if source(net_of.get((gate, "SCE")), driver_of, net_of)[0] != scan_net]
    if closed:
        fail(f"test enable: {len(closed)} gates not driven from {args.scan_enable}, such as {closed[0]}")
    else:
        passed(f"test enable: every gate's SCE is driven from the {args.scan_enable} pad through buffers, "
               "so every gate is open in shift")

    # ---- registers with their gates ---------------------------------------------

    gated = {}
    worst = (0.0, "", "")
    for gate in gates:
        registers = gate_registers(gate, pins_of, components, net_of)
        if not registers:
            fail(f"gate {gate} clocks no flop")
            continue
        gate_x, gate_y, _ = components[gate][1]
        reach = 0.0
        for register in registers:
            gated[register] = gate
            x, y, _ = components[register][1]
            distance = math.hypot(x - gate_x, y - gate_y)
            reach = max(reach, distance)
            if distance > worst[0]:
                worst = (distance, gate, register)
        print(f"gate  {gate:58s} {len(registers):4d} flops, farthest {reach:6.1f} um")
    if worst[0] > args.reach_max:
        fail(f"gate reach: {worst[2]} lies {worst[0]:.1f} um from its gate {worst[1]} (at most {args.reach_max:.0f} um)")
    else:
        passed(f"gate reach: {len(gated)} flops behind gates, the farthest {worst[0]:.1f} um from its gate "
               f"({worst[2]}; at most {args.reach_max:.0f} um)")

    # ---- quiet flops on a free clock ----------------------------------------------

    rates = read_activity(args.activity)
    quiet = Counter()
    core_flops = 0
    for name, (master, _) in components.items():
        if not FLOP.match(master) or name.startswith("spare_"):
            continue
        clock = rates.get(f"{name}.CLK")
        output = rates.get(f"{name}.Q")
        if clock is None or output is None:
            stop(f"no activity of {name}")
        # A gated flop's clock pin toggles with its gate, so it counts as gated
        if name in gated or clock < CORE_RATE:
            continue
        core_flops += 1
        if output <= args.quiet_share * clock / 2:
            quiet[group_of(name)] += 1
    for group, count in sorted(quiet.items(), key=lambda item: (-item[1], item[0])):
        print(f"quiet {group:58s} {count:4d}")
    total = sum(quiet.values())
    if total > args.quiet_max:
        fail(f"quiet flops: {total} of the {core_flops} clk_core flops on a free clock hold still "
             f"(at most {args.quiet_max})")
    else:
        passed(f"quiet flops: {total} of the {core_flops} clk_core flops on a free clock hold still, in "
               f"{len(quiet)} groups (at most {args.quiet_max})")

    print(f"clock_gates: {len(failures)} failed" if failures else "clock_gates: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
