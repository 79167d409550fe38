#!/usr/bin/env python3
# ============================================================================
# hold_endpoints.py : worst hold or setup endpoints by mode
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODES   = ["func", "shift", "bist"]
CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}

SRAM_OUTPUT = re.compile(r"g_macro\.u_macro/[AB]_(BIST_)?DOUT\[")
CODER       = re.compile(r"^u_core\.u_coder\.(range|low)")
MIXER       = re.compile(r"^u_core\.(u_mixer|u_weight[01])\.")
UNIT        = re.compile(r"^u_core\.(?:g_\w+\.)?(\w+)")
LOOP        = "mixer loop"
PRODUCT_SUM = re.compile(r"^u_core\.u_mixer\.dot\[")
UPDATE      = re.compile(r"^u_core\.(u_bank\.write_pin|u_weight[01]\.a_din_q)\[")
BIST        = re.compile(r"^u_core\.u_mbist\.|bist_")


def arguments():
    parser = argparse.ArgumentParser(description="Worst hold or setup endpoints of each mode, with their class.")
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--check", choices=["hold", "setup"], default="hold")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--by-class", action="store_true", help="with setup: the worst endpoint of each class instead")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def stop(message):
    sys.exit(f"hold_endpoints: {message}")


# ============================================================================
# Reports
# ============================================================================

def paths(report):
    text = report.read_text()
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    if not blocks:
        stop(f"{report} holds no path")
    for block in blocks:
        start = block.split("\n", 1)[0].strip()
        start_kind = re.search(r"\(([^)]*)\)", block)
        ending = re.search(r"(?m)^Endpoint: (\S+)[ \t]*\n?\s*\(([^)]*)\)", block)
        slack = re.search(r"(?m)^\s*(-?[\d.]+)\s+slack", block)
        arrival = re.search(r"(?m)^\s*([-\d.]+\s+){4}[v^] (\S+) \(\S+\)\n\s*[-\d.]+\s+data arrival time", block)
        if not arrival:
            arrival = re.search(r"(?m)^.*[v^] (\S+) \(\S+\)\n\s*[-\d.]+\s+data arrival time", block)
        if not start_kind or not ending or not slack or not arrival:
            stop(f"unparsed path from {start[:60]} in {report}")
        pin = arrival.group(arrival.lastindex)
        yield start, start_kind.group(1), ending.group(1), ending.group(2), pin, float(slack.group(1))


def clock_of(kind):
    found = re.search(r"clock(?:ed by)? (\w+)", kind)
    return found.group(1) if found else "-"


# ============================================================================
# Hold
# ============================================================================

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


def worst_hold(timing, mode, count):
    worst = {}
    for folder, corner in CORNERS.items():
        report = timing / mode / folder / "hold.rpt"
        if not report.exists():
            stop(f"{report} is missing")
        for start, start_kind, end, end_kind, pin, slack in paths(report):
            launch, capture = clock_of(start_kind), clock_of(end_kind)
            entry = (slack, corner, start, pin, launch, capture,
                     classify(start_kind, end_kind, pin, launch, capture))
            if pin not in worst or slack < worst[pin][0]:
                worst[pin] = entry
    return sorted(worst.values())[:count]


# ============================================================================
# Setup
# ============================================================================

# The reports hold five paths of each path group, fewer than the worst
# endpoints of one group, so the endpoints are ranked on sign-off's table of
# every endpoint (sta.tsv beside each report). The report must agree with
# that table on each of its paths, and gives the clocks where it holds the
# endpoint; elsewhere they come from the clock sinks, the SRAM port's pin
# registers and the constraints' port delays.
class Corner:
    def __init__(self, folder):
        self.slacks = defaultdict(list)
        self.register_clocks = defaultdict(set)
        table = folder / "sta.tsv"
        if not table.exists():
            stop(f"{table} is missing")
        lines = table.read_text().splitlines()
        if not lines or lines[-1] != "end":
            stop(f"{table} is cut short, with no end line")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) > 1 and fields[1] == "max":
                try:
                    self.slacks[fields[5]].append((float(fields[4]), fields[6], fields[2]))
                except (IndexError, ValueError):
                    stop(f"{table}:{number}: unparsed slack '{line[:80]}'")
            elif fields[0] == "sink":
                if len(fields) != 4:
                    stop(f"{table}:{number}: unparsed sink '{line[:80]}'")
                self.register_clocks[fields[2].rsplit("/", 1)[0]].add(fields[1])
        if not self.slacks or not self.register_clocks:
            stop(f"{table} holds no setup slack or no clock sink")

        # An SRAM port runs on the clock of the registers at its inputs
        self.port_clocks = defaultdict(set)
        for end, rows in self.slacks.items():
            if "g_macro.u_macro/" in end:
                macro, pin = end.rsplit("/", 1)
                for _, start, _ in rows:
                    self.port_clocks[(macro, pin[0])] |= self.register_clocks.get(start.rsplit("/", 1)[0], set())

        self.delay_clocks = defaultdict(set)
        sdc = folder / "effective.sdc"
        if not sdc.exists():
            stop(f"{sdc} is missing")
        for clock, port in re.findall(r"(?m)^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]"
                                      r".*\[get_ports \{(\S+)\}\]", sdc.read_text()):
            self.delay_clocks[port].add(clock)

        self.reported = defaultdict(list)
        report = folder / "setup.rpt"
        if not report.exists():
            stop(f"{report} is missing")
        for start, start_kind, end, end_kind, pin, slack in paths(report):
            if not any(abs(value - slack) < 1e-4 for value, _, _ in self.slacks.get(pin, [])):
                stop(f"{report}: the path to {pin} at {slack:+.4f} ns is not in {table}")
            self.reported[pin].append((slack, clock_of(start_kind), clock_of(end_kind)))

    def clock(self, pin):
        if "/" not in pin:
            found = self.delay_clocks.get(pin, set())
        else:
            instance, name = pin.rsplit("/", 1)
            found = self.register_clocks.get(instance) or self.port_clocks.get((instance, name[0]), set())
        return "/".join(sorted(found)) or "-"

    # An output port can be timed against several clocks at the same slack
    def clocks(self, start, end, slack):
        reported = [entry for entry in self.reported.get(end, []) if abs(entry[0] - slack) < 1e-4]
        if reported:
            return tuple("/".join(sorted({entry[side] for entry in reported})) for side in (1, 2))
        return self.clock(start), self.clock(end)


def classify_setup(role, start, end, launch, capture):
    if role == "recovery":
        return "reset release"
    if "/" not in start or "/" not in end:
        return "port"
    if launch != capture:
        return "crossing"
    if SRAM_OUTPUT.search(start):
        return "SRAM read"
    if BIST.search(start) or BIST.search(end):
        return "BIST"
    if CODER.search(start) or CODER.search(end):
        return "coder range update"
    if MIXER.search(start) or MIXER.search(end):
        # Stage 3 ends in the product sum, stage 5 in the write registers
        if PRODUCT_SUM.search(end):
            return "product sum"
        if UPDATE.search(end):
            return "update"
        return LOOP
    return "register"


def worst_setup(timing, mode, count):
    worst = {}
    for folder, corner in CORNERS.items():
        facts = Corner(timing / mode / folder)
        for end, rows in facts.slacks.items():
            slack, start, role = min(rows)
            if end not in worst or slack < worst[end][0]:
                launch, capture = facts.clocks(start, end, slack)
                worst[end] = (slack, corner, start, end, launch, capture,
                              classify_setup(role, start, end, launch, capture))
    return sorted(worst.values())[:count]


# The worst endpoint of each class, and how many endpoints of it lie under
# each slack of the bounds
def by_class(timing, mode, bounds):
    ranked = worst_setup(timing, mode, None)
    classes = {}
    for entry in ranked:
        kind = entry[6]
        if kind not in classes:
            classes[kind] = [entry] + [0] * len(bounds)
        for index, bound in enumerate(bounds):
            if entry[0] < bound:
                classes[kind][index + 1] += 1
    return classes


def unit(pin):
    if "/" not in pin:
        return "port"
    found = UNIT.match(pin)
    return found.group(1) if found else pin.split(".")[0].split("/")[0]


def tally(counter):
    return ", ".join(f"{name} {number}" for name, number in counter.most_common())


# The mixer loop, product sum and update included, is the critical region
# when it holds more than half of the worst endpoints
def verdict(ranked):
    classes = Counter(entry[6] for entry in ranked)
    launched = Counter(unit(entry[2]) for entry in ranked)
    captured = Counter(unit(entry[3]) for entry in ranked)
    at_corner = Counter(entry[1] for entry in ranked)
    corners = ", ".join(f"{number} at the {name} corner" for name, number in at_corner.most_common())
    leading, number = classes.most_common(1)[0]
    in_loop = classes[LOOP] + classes["product sum"] + classes["update"]
    where = (f"the critical region is the {LOOP}, where the floorplan expects it"
             if in_loop * 2 > len(ranked) else
             f"the critical region lies elsewhere, in the {leading} class ({number} of {len(ranked)}), "
             f"not in the {LOOP} that the floorplan expects")
    return (f"verdict: the {len(ranked)} worst func setup endpoints ({ranked[0][0]:+.3f} to {ranked[-1][0]:+.3f} ns, "
            f"{corners}) are {tally(classes)}, launched in {tally(launched)} and captured in {tally(captured)}: "
            f"{where}")


# ============================================================================
# Tables
# ============================================================================

def main():
    args = arguments()
    timing = Path(args.timing)
    lines = []
    if args.by_class:
        bounds = [0.2, 0.5]
        for mode in MODES:
            classes = by_class(timing, mode, bounds)
            lines.append(f"Mode ``{mode}``, the worst setup endpoint of each class over the three corners, and the "
                         f"endpoints of the class under {bounds[0]:+.3f} and {bounds[1]:+.3f} ns:")
            lines.append("")
            rule = f"{'=' * 18}  ========  ======  {'=' * 58}  {'=' * 58}  =====  ====="
            lines.append(rule)
            lines.append(f"{'Class':18s}  {'Slack':8s}  {'Corner':6s}  {'Launch':58s}  {'Capture pin':58s}  "
                         f"{'<0.2':5s}  {'<0.5':5s}")
            lines.append(rule)
            for kind, (entry, *under) in sorted(classes.items(), key=lambda item: item[1][0][0]):
                slack, corner, start, pin = entry[:4]
                lines.append(f"{kind:18s}  {slack:+8.3f}  {corner:6s}  {start[:58]:58s}  {pin[:58]:58s}  "
                             f"{under[0]:5d}  {under[1]:5d}")
            lines.append(rule)
            lines.append("")
        Path(args.out).write_text("\n".join(lines))
        print("\n".join(lines))
        return
    worst = worst_setup if args.check == "setup" else worst_hold
    func = None
    for mode in MODES:
        ranked = worst(timing, mode, args.count)
        if mode == "func":
            func = ranked
        kind_width = max([14] + [len(entry[6]) for entry in ranked])
        clock_width = max([8] + [len(entry[side]) for entry in ranked for side in (4, 5)])
        lines.append(f"Mode ``{mode}``, the {len(ranked)} worst {args.check} endpoints over the three corners:")
        lines.append("")
        rule = f"========  ======  {'=' * kind_width}  {'=' * 58}  {'=' * 58}  {'=' * clock_width}  {'=' * clock_width}"
        lines.append(rule)
        lines.append(f"{'Slack':8s}  {'Corner':6s}  {'Class':{kind_width}s}  {'Launch':58s}  {'Capture pin':58s}  "
                     f"{'From':{clock_width}s}  {'To':{clock_width}s}")
        lines.append(rule)
        for slack, corner, start, pin, launch, capture, kind in ranked:
            lines.append(f"{slack:+8.3f}  {corner:6s}  {kind:{kind_width}s}  {start[:58]:58s}  {pin[:58]:58s}  "
                         f"{launch:{clock_width}s}  {capture:{clock_width}s}")
        lines.append(rule)
        lines.append("")
    if args.check == "setup":
        lines.append(verdict(func))
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
