#!/usr/bin/env python3
# ============================================================================
# gating_analysis.py : clock gate savings on release 1.2's workload
# ============================================================================

import argparse
import collections
import csv
import json
import re
import statistics
import sys
from pathlib import Path

# ---- cells and pins ----------------------------------------------------------

SRAM      = re.compile(r"^RM_IHPSG13_")
PROCMON   = re.compile(r"^aubisque_procmon")
PAD       = re.compile(r"^sg13g2_IOPad")
FLOP      = re.compile(r"^sg13g2_s?df")
LATCH     = re.compile(r"^sg13g2_dl[lh]")
BUFFER    = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUTS   = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "osc_out", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
KEYWORDS  = {"module", "input", "output", "inout", "wire", "endmodule"}

# ---- clocks and thresholds ---------------------------------------------------

# Lower bound of each clock's toggle rate at a clock pin (two toggles a cycle)
CLOCKS = (("clk_core", 1.5e8), ("clk_if", 7e7), ("pclk", 0.0))

QUIET_SHARE = 1e-4
GATE_MIN_FLOPS = 8
STAY_TARGET = 170
GATE_CELL = "sg13g2_slgcp_1"

# Power of one gate where no cell of its clock gives a figure
GATE_FALLBACK_W = 6e-6

GROUPS = ("macros", "sequential", "clock tree", "combinational", "pads")
RECORD_KEYS = {"macros": "macro_power_mw", "sequential": "sequential_power_mw",
               "clock tree": "clock_power_mw", "combinational": "combinational_power_mw",
               "pads": "pad_power_mw"}

# ============================================================================
# Release 1.4 gates
# ============================================================================

WRAPPERS = ("u_core.u_fifo_in", "u_core.u_fifo_out", "u_core.u_model0", "u_core.u_model1",
            "u_core.u_model2", "u_core.u_model3", "u_core.g_model4.u_model4",
            "u_core.u_weight0", "u_core.u_weight1")
FIFOS = ("u_core.u_fifo_in", "u_core.u_fifo_out")

BIST_REGISTERS = ("bist_en_q", "bist_men_a_q", "bist_men_b_q", "bist_wen_q", "bist_ren_q",
                  "bist_addr_q", "bist_data_q", "range_pipe", "fail_q")
FIFO_BIST_REGISTERS = ("g_if_seq.bist_dout", "g_if_seq.done_q")

MBIST = "u_core.u_mbist"
MBIST_KEPT = "u_core.u_mbist.u_mbist_en_sync."
# hold is the most significant field of the 84-bit BIST bus (mbist_pkg)
MBIST_HOLD = "u_core.u_mbist.mbist_bus[83]"
MBIST_STATE = "u_core.u_mbist.state"
MBIST_EN_SYNC = "u_core.u_mbist.u_mbist_en_sync.q"

SNAPSHOT = "u_core.u_apb.snapshot"
SNAPSHOT_TAKE = "u_core.u_apb.acknowledge"


class Failure(Exception):
    pass


class Gate:
    def __init__(self, name, kind, clock, enable, registers, share):
        self.name = name
        self.kind = kind
        self.clock = clock
        self.enable = enable
        self.registers = registers
        self.share = share
        self.flops = []
        self.flop_saving = 0.0
        self.tree_saving = 0.0
        self.own_power = 0.0


class Removal:
    def __init__(self, unit, registers):
        self.unit = unit
        self.registers = registers
        self.flops = []
        self.flop_saving = 0.0
        self.tree_saving = 0.0


def wrapper_name(unit):
    return unit.split(".")[-1]


# ============================================================================
# Readers
# ============================================================================

def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


def read_instances(path):
    instances = {}
    with need(path, "power table").open() as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise Failure(f"{path} line {number}: {len(row)} columns, 6 expected")
            try:
                internal, switching, leakage, total = map(float, row[2:])
            except ValueError:
                raise Failure(f"{path} line {number}: a power column is not a number") from None
            instances[row[0]] = (row[1], internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_record(path):
    try:
        figures = json.loads(need(path, "sign-off record").read_text())["figures"]
        record = {group: float(figures[key]) for group, key in RECORD_KEYS.items()}
        record["total"] = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figures ({error})") from None
    return record


ACTIVITY = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}')


# The data ends where the power check's own code that applies it begins. A
# file without that code was cut short.
def read_activity(path):
    activity = {}
    applied = False
    with need(path, "activity file").open() as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                applied = True
                break
            found = ACTIVITY.fullmatch(line)
            if not found:
                raise Failure(f"{path} line {number}: cannot read '{line[:80]}'")
            try:
                rate, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise Failure(f"{path} line {number}: cannot read '{line[:80]}'") from None
            if rate < 0 or not 0 <= duty <= 1:
                raise Failure(f"{path} line {number}: rate {rate} or duty {duty} out of range")
            activity[found.group(1).replace("\\", "")] = (rate, duty)
    if not applied:
        raise Failure(f"{path}: ends before the code that applies the activity, so it was cut short")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def plain(name):
    return name.strip().lstrip("\\").strip()


def connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(item) for item in expression[1:-1].split(",") if item.strip()]
    return [plain(expression)] if expression else []


STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        text = need(path, "netlist").read_text()
        self.path = path
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        header, _, body = text.partition(");")
        if not header.lstrip().startswith("module"):
            raise Failure(f"{path}: no module header")
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS:
                continue
            if words[0] == "assign":
                raise Failure(f"{path}: assign statements are not read ({statement.strip()[:60]})")
            found = STATEMENT.fullmatch(statement)
            if not found:
                raise Failure(f"{path}: cannot read '{statement.strip()[:80]}'")
            cell, name = found.group(1), plain(found.group(2))
            pins = {pin: connection(nets) for pin, nets in PIN.findall(found.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                for net in nets:
                    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        continue
                    if pin in OUTPUTS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        if not self.cells:
            raise Failure(f"{path}: no cell instances")

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# ============================================================================
# Flops, registers and clocks
# ============================================================================

def clock_of(rate):
    for clock, lowest in CLOCKS:
        if rate > lowest:
            return clock
    return "pclk"


def register_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+$", "", name))


class Flop:
    def __init__(self, name, power, clock_rate, q_rate, q_duty):
        self.name = name
        self.bit = re.sub(r"\$_\w+$", "", name)
        self.register = register_of(name)
        self.internal = power[1]
        self.total = power[4]
        self.clock = clock_of(clock_rate)
        self.share = q_rate / (clock_rate / 2) if clock_rate else 0.0
        self.duty = q_duty
        self.quiet = self.share <= QUIET_SHARE
        self.feedback = False


def activity_of(activity, pin):
    if pin not in activity:
        raise Failure(f"no activity for {pin}")
    return activity[pin]


def read_flops(netlist, instances, activity):
    flops, spares = {}, []
    for name, cell in netlist.cells.items():
        if not FLOP.match(cell):
            continue
        if name.startswith("spare_"):
            spares.append(name)
            continue
        if name not in instances:
            raise Failure(f"flop {name} has no row in the power table")
        clock_rate, _ = activity_of(activity, f"{name}.CLK")
        q_rate, q_duty = activity_of(activity, f"{name}.Q")
        flops[name] = Flop(name, instances[name], clock_rate, q_rate, q_duty)
    return flops, spares


def registers_of(flops):
    registers = collections.defaultdict(list)
    for flop in flops.values():
        registers[flop.register].append(flop)
    return registers


# Nets that carry a flop's Q or its complement, through buffers, inverters
# and delay cells
def copies(netlist, net):
    found, queue = {net}, [net]
    while queue:
        for name, pin in netlist.loads.get(queue.pop(), []):
            if pin == "A" and BUFFER.match(netlist.cells[name]):
                output = netlist.net(name, "X") or netlist.net(name, "Y")
                if output and output not in found:
                    found.add(output)
                    queue.append(output)
    return found


# The cell that drives D, past buffers, inverters and delay cells, reads the
# flop's own Q
def mark_feedback(netlist, flops):
    for flop in flops.values():
        q_net = netlist.net(flop.name, "Q")
        net = netlist.net(flop.name, "D")
        if q_net is None or net is None:
            continue
        outputs = copies(netlist, q_net)
        driver = netlist.driver.get(net)
        while driver and BUFFER.match(netlist.cells[driver[0]]):
            driver = netlist.driver.get(netlist.net(driver[0], "A"))
        if driver is None or FLOP.match(netlist.cells[driver[0]]) or LATCH.match(netlist.cells[driver[0]]):
            continue
        inputs = {item for pin, nets in netlist.pins[driver[0]].items() if pin not in OUTPUTS for item in nets}
        flop.feedback = bool(inputs & outputs)


# ============================================================================
# Clock tree
# ============================================================================

class ClockTree:
    def __init__(self, netlist, instances, activity):
        self.cells = {}
        self.sinks = collections.Counter()
        self.power = collections.Counter()
        for name, pins in netlist.pins.items():
            for pin in CLOCK_PINS & pins.keys():
                net = netlist.net(name, pin)
                if net is None:
                    continue
                self.sinks[clock_of(activity_of(activity, f"{name}.{pin}")[0])] += 1
                self.trace(netlist, net, activity)
        for name, clock in self.cells.items():
            if name not in instances:
                raise Failure(f"clock cell {name} has no row in the power table")
            self.power[clock] += instances[name][4]

    # Back from a clock pin through buffers, inverters and delay cells
    def trace(self, netlist, net, activity):
        while net in netlist.driver:
            name, pin = netlist.driver[net]
            if name in self.cells or not BUFFER.match(netlist.cells[name]):
                return
            self.cells[name] = clock_of(activity_of(activity, f"{name}.{pin}")[0])
            net = netlist.net(name, "A")

    def per_sink(self, clock):
        return self.power[clock] / self.sinks[clock] if self.sinks[clock] else 0.0


def power_groups(instances, tree):
    groups = collections.Counter()
    for name, (cell, _, _, _, total) in instances.items():
        if SRAM.match(cell) or PROCMON.match(cell):
            group = "macros"
        elif FLOP.match(cell) or LATCH.match(cell):
            group = "sequential"
        elif name in tree.cells:
            group = "clock tree"
        elif PAD.match(cell):
            group = "pads"
        else:
            group = "combinational"
        groups[group] += total
    return groups


# ============================================================================
# Gates and their enables
# ============================================================================

def pin_duty(activity, pin):
    return activity_of(activity, pin)[1]


def port_clock(activity, unit, port):
    return clock_of(activity_of(activity, f"{unit}.g_macro.u_macro.{port}_CLK")[0])


def single_flop(flops, bit):
    found = [flop for flop in flops.values() if flop.bit == bit]
    if len(found) != 1:
        raise Failure(f"no single flop {bit} in the netlist")
    return found[0]


# The macro's WEN pin, else the pin register that drives it
def write_duty(activity, flops, unit, port):
    pin = f"{unit}.g_macro.u_macro.{port}_WEN"
    if pin in activity:
        return activity[pin][1]
    return single_flop(flops, f"{unit}.{port.lower()}_wen_q").duty


# Either pin's duty bounds the cycles with both
def read_duty(activity, unit, port):
    macro = f"{unit}.g_macro.u_macro.{port}"
    return min(pin_duty(activity, f"{macro}_MEN"), pin_duty(activity, f"{macro}_REN"))


def plan(activity, flops, registers):
    removals, gates, kept = [], [], {}
    hold = single_flop(flops, MBIST_HOLD).duty

    for unit in WRAPPERS:
        name = wrapper_name(unit)
        clock_a, clock_b = port_clock(activity, unit, "A"), port_clock(activity, unit, "B")
        removals.append(Removal(unit, [f"{unit}.a_bm_q", f"{unit}.b_bm_q"]))

        bist = [f"{unit}.{register}" for register in BIST_REGISTERS]
        if unit in FIFOS:
            bist += [f"{unit}.{register}" for register in FIFO_BIST_REGISTERS]
        gates.append(Gate(f"{name} BIST", "BIST", "clk_core", "mbist_bus.hold", bist, hold))

        # A gate's branch would delay the clk_if tree, whose input port
        # registers must stay under 1.8 ns of insertion, so clk_if ports
        # keep their clock
        free_port = "clk_if port, kept free for the input registers' clock insertion"

        write_a = write_duty(activity, flops, unit, "A")
        if unit not in FIFOS:
            kept[f"{unit}.a_din_q"] = f"port A writes in {write_a:.2%} of cycles"
        elif clock_a != "clk_core":
            kept[f"{unit}.a_din_q"] = free_port
        else:
            gates.append(Gate(f"{name} A data", "data", clock_a, "A_WEN", [f"{unit}.a_din_q"], write_a))
        if clock_b != "clk_core":
            kept[f"{unit}.b_din_q"] = free_port
        else:
            gates.append(Gate(f"{name} B data", "data", clock_b, "B_WEN", [f"{unit}.b_din_q"],
                              write_duty(activity, flops, unit, "B")))

        if clock_a != "clk_core":
            kept[f"{unit}.a_dout"] = free_port
        else:
            gates.append(Gate(f"{name} A capture", "capture", clock_a, "A_MEN and A_REN", [f"{unit}.a_dout"],
                              read_duty(activity, unit, "A")))
        read_b = read_duty(activity, unit, "B")
        if unit not in FIFOS:
            kept[f"{unit}.b_dout"] = f"port B reads in {read_b:.2%} of cycles"
        elif clock_b != "clk_core":
            kept[f"{unit}.b_dout"] = free_port
        else:
            gates.append(Gate(f"{name} B capture", "capture", clock_b, "B_MEN and B_REN", [f"{unit}.b_dout"],
                              read_b))

    # The OR of the two terms is open at most for the sum of their duties
    state = [flop.duty for flop in registers.get(MBIST_STATE, [])]
    if not state:
        raise Failure(f"planned register {MBIST_STATE} is not in the netlist")
    share = min(1.0, single_flop(flops, MBIST_EN_SYNC).duty + sum(state))
    controller = sorted(register for register in registers
                        if register.startswith(MBIST + ".") and not register.startswith(MBIST_KEPT))
    gates.append(Gate("u_mbist controller", "BIST", "clk_core", "mbist_en_sync or state not IDLE",
                      controller, share))

    # Every take toggles acknowledge exactly once
    take = single_flop(flops, SNAPSHOT_TAKE)
    gates.append(Gate("u_apb snapshot", "snapshot", "clk_core", "snapshot take", [SNAPSHOT], take.share))
    return removals, gates, kept


def apply_plan(removals, gates, kept, registers, tree):
    fate = {}
    for register in kept:
        if register not in registers:
            raise Failure(f"planned register {register} is not in the netlist")
    for item in removals + gates:
        for register in item.registers:
            if register not in registers:
                raise Failure(f"planned register {register} is not in the netlist")
            if register in fate:
                raise Failure(f"register {register} is planned twice")
            item.flops += registers[register]
            fate[register] = item
    for removal in removals:
        removal.flop_saving = sum(flop.total for flop in removal.flops)
        removal.tree_saving = sum(tree.per_sink(flop.clock) for flop in removal.flops)
    for gate in gates:
        clocks = {flop.clock for flop in gate.flops}
        if clocks != {gate.clock}:
            raise Failure(f"gate {gate.name} on {gate.clock} takes flops of {', '.join(sorted(clocks))}")
        gate.flop_saving = sum(flop.internal for flop in gate.flops) * (1 - gate.share)
        gate.tree_saving = tree.per_sink(gate.clock) * len(gate.flops) * (1 - gate.share)
    return fate


# ============================================================================
# Cost of a gate
# ============================================================================

# A lockup latch whose D holds still costs its clock pin alone, which stands
# for the latch of the gate. The 1x buffers of the tree stand for its output.
class GateCost:
    def __init__(self, netlist, instances, activity, tree):
        self.latch, self.buffer = {}, {}
        for name, cell in netlist.cells.items():
            if not LATCH.match(cell) or f"{name}.GATE_N" not in activity:
                continue
            rate = activity[f"{name}.GATE_N"][0]
            if activity_of(activity, f"{name}.D")[0] <= QUIET_SHARE * rate / 2:
                self.latch.setdefault(clock_of(rate), []).append(instances[name][1])
        for name, clock in tree.cells.items():
            if netlist.cells[name] == "sg13g2_buf_1":
                self.buffer.setdefault(clock, []).append(instances[name][1])

    def derived(self, clock):
        return clock in self.latch and clock in self.buffer

    def power(self, clock, share):
        if not self.derived(clock):
            return GATE_FALLBACK_W
        return statistics.median(self.latch[clock]) + statistics.median(self.buffer[clock]) * share


# ============================================================================
# Quiet groups in release 1.4
# ============================================================================

KINDS = ("removed", "gated", "stays")
SYNCHRONIZER = re.compile(r"\.u_\w*sync\.")
OFTEN_SHARE = 0.25


def busiest(flops):
    return max(flop.share for flop in flops)


def mean_share(flops):
    return sum(flop.share for flop in flops) / len(flops)


# Kind, summary line and the group's own line
def outcome(register, flops, fate, kept, tree):
    item = fate.get(register)
    if isinstance(item, Removal):
        return "removed", "removed", "removed"
    if isinstance(item, Gate):
        return "gated", f"gated, {item.name.split(' ', 1)[1]} gate", f"gate {item.name}"
    if SYNCHRONIZER.search(register):
        return "stays", "stays, synchronizer stage", "synchronizer stage, never gated"
    if register in kept:
        return "stays", "stays, port in use nearly every cycle", kept[register]
    if len(flops) < GATE_MIN_FLOPS:
        return ("stays", f"stays, under {GATE_MIN_FLOPS} flops",
                f"{len(flops)} flop{'s' if len(flops) > 1 else ''}, a gate takes at least {GATE_MIN_FLOPS}")
    share = busiest(flops)
    if share >= OFTEN_SHARE:
        return "stays", "stays, loads often", f"busiest bit changes in {share:.1%} of cycles"
    saving = sum(flop.internal + tree.per_sink(flop.clock) for flop in flops) * (1 - share)
    return "stays", "stays, a gate would save little", f"a gate would save at most {saving * 1e3:.3f} mW"


# ============================================================================
# Report
# ============================================================================

def short(register):
    return register.removeprefix("u_core.")


def mw(watts):
    return f"{watts * 1e3:,.3f}"


def change(watts):
    return f"{watts * 1e3:+,.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def percent(share):
    return f"{share:.2%}"


def table(headers, rows, right=()):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{cell:>{width}}" if column in right else f"{cell:<{width}}"
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in cells[1:]] + [rule]


def heading(text, rule):
    return [text, rule * len(text), ""]


def paragraph(text):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


class Analysis:
    def __init__(self, args):
        self.args = args
        self.instances = read_instances(args.instances)
        self.activity = read_activity(args.activity)
        self.netlist = Netlist(args.netlist)
        self.record = read_record(args.record)
        missing = [name for name in self.netlist.cells if name not in self.instances]
        if missing:
            raise Failure(f"{len(missing)} cells of the netlist have no row in the power table, "
                          f"{missing[0]} the first")
        self.flops, self.spares = read_flops(self.netlist, self.instances, self.activity)
        mark_feedback(self.netlist, self.flops)
        self.registers = registers_of(self.flops)
        self.tree = ClockTree(self.netlist, self.instances, self.activity)
        self.groups = power_groups(self.instances, self.tree)
        self.removals, self.gates, self.kept = plan(self.activity, self.flops, self.registers)
        self.fate = apply_plan(self.removals, self.gates, self.kept, self.registers, self.tree)
        self.cost = GateCost(self.netlist, self.instances, self.activity, self.tree)
        for gate in self.gates:
            gate.own_power = self.cost.power(gate.clock, gate.share)

        self.quiet = {}
        for register, flops in self.registers.items():
            quiet = [flop for flop in flops if flop.clock == "clk_core" and flop.quiet]
            if quiet:
                self.quiet[register] = quiet
        self.outcomes = {register: outcome(register, self.registers[register], self.fate, self.kept, self.tree)
                         for register in self.quiet}

        flop_saving = sum(item.flop_saving for item in self.removals + self.gates)
        tree_saving = sum(item.tree_saving for item in self.removals + self.gates)
        self.gate_power = sum(gate.own_power for gate in self.gates)
        self.estimate = dict(self.groups)
        self.estimate["sequential"] -= flop_saving
        self.estimate["clock tree"] += self.gate_power - tree_saving
        self.flop_saving, self.tree_saving = flop_saving, tree_saving

    # ---- figures -------------------------------------------------------------

    def quiet_count(self, kind=None):
        return sum(len(flops) for register, flops in self.quiet.items()
                   if kind is None or self.outcomes[register][0] == kind)

    def core_flops(self):
        return sum(1 for flop in self.flops.values() if flop.clock == "clk_core")

    def largest_difference(self):
        return max(abs(self.groups[group] * 1e3 - self.record[group]) for group in GROUPS)

    # ---- tables --------------------------------------------------------------

    def power_table(self):
        rows = []
        for group in GROUPS + ("total",):
            if group == "total":
                signoff = self.record["total"]
                reproduced = sum(self.groups.values())
                estimate = sum(self.estimate.values())
            else:
                signoff, reproduced, estimate = self.record[group], self.groups[group], self.estimate[group]
            rows.append([group, f"{signoff:,.3f}", mw(reproduced), mw(estimate), change(estimate - reproduced)])
        return table(["Group", "Power check 1.2", "Reproduced 1.2", "Estimate 1.4", "Change"], rows,
                     right=(1, 2, 3, 4))

    def saving_table(self):
        rows = [["bit-mask registers removed", "", sum(len(removal.flops) for removal in self.removals),
                 change(-sum(removal.flop_saving for removal in self.removals)),
                 change(-sum(removal.tree_saving for removal in self.removals))]]
        for kind, label in (("BIST", "BIST gates"), ("data", "data gates"), ("capture", "capture gates"),
                            ("snapshot", "snapshot gate")):
            gates = [gate for gate in self.gates if gate.kind == kind]
            rows.append([label, len(gates), f"{sum(len(gate.flops) for gate in gates):,}",
                         change(-sum(gate.flop_saving for gate in gates)),
                         change(-sum(gate.tree_saving for gate in gates))])
        rows.append(["the gates' own power", "", "", "", change(self.gate_power)])
        rows.append(["total", len(self.gates), f"{sum(len(item.flops) for item in self.removals + self.gates):,}",
                     change(-self.flop_saving), change(self.gate_power - self.tree_saving)])
        return table(["Change", "Gates", "Flops", "Sequential", "Clock tree"], rows, right=(1, 2, 3, 4))

    def gate_table(self):
        rows = [[gate.name, gate.clock, gate.enable, len(gate.flops), percent(gate.share), mw(gate.flop_saving),
                 mw(gate.tree_saving), mw(gate.own_power)] for gate in self.gates]
        rows.append(["total", "", "", f"{sum(len(gate.flops) for gate in self.gates):,}", "",
                     mw(sum(gate.flop_saving for gate in self.gates)),
                     mw(sum(gate.tree_saving for gate in self.gates)), mw(self.gate_power)])
        return table(["Gate", "Clock", "Enable", "Flops", "Enable share", "Flop saving", "Tree saving",
                      "Gate power"], rows, right=(3, 4, 5, 6, 7))

    def removal_table(self):
        rows = []
        for removal in self.removals:
            clocks = sorted({flop.clock for flop in removal.flops})
            rows.append([short(removal.unit), ", ".join(clocks), len(removal.flops),
                         sum(flop.quiet for flop in removal.flops), mw(removal.flop_saving), mw(removal.tree_saving)])
        rows.append(["total", "", sum(len(removal.flops) for removal in self.removals),
                     sum(flop.quiet for removal in self.removals for flop in removal.flops),
                     mw(sum(removal.flop_saving for removal in self.removals)),
                     mw(sum(removal.tree_saving for removal in self.removals))])
        return table(["Wrapper", "Clocks", "Flops", "Quiet", "Flop saving", "Tree saving"], rows,
                     right=(2, 3, 4, 5))

    def kept_table(self):
        rows = [[short(register), len(self.registers[register]), percent(busiest(self.registers[register])),
                 mw(sum(flop.total for flop in self.registers[register])), reason]
                for register, reason in self.kept.items()]
        return table(["Group", "Flops", "Busiest", "Power (mW)", "Reason"], rows, right=(1, 2, 3))

    def outcome_summary(self):
        counts = collections.defaultdict(lambda: [0, 0])
        for register, flops in self.quiet.items():
            label = self.outcomes[register][1]
            counts[label][0] += 1
            counts[label][1] += len(flops)
        order = sorted(counts, key=lambda label: (KINDS.index(label.split(",")[0]), -counts[label][1]))
        rows = [[label, counts[label][0], counts[label][1]] for label in order]
        rows.append(["total", len(self.quiet), f"{self.quiet_count():,}"])
        return table(["Release 1.4", "Groups", "Quiet flops"], rows, right=(1, 2))

    def quiet_table(self):
        order = sorted(self.quiet, key=lambda register: (KINDS.index(self.outcomes[register][0]),
                                                         self.outcomes[register][1:], register))
        rows = []
        for register in order:
            flops = self.registers[register]
            text = self.outcomes[register][2]
            item = self.fate.get(register)
            if item is None:
                saving = "-"
            elif isinstance(item, Removal):
                saving = mw(sum(flop.total + self.tree.per_sink(flop.clock) for flop in flops))
            else:
                saving = mw(sum(flop.internal + self.tree.per_sink(flop.clock) for flop in flops) * (1 - item.share))
            rows.append([short(register), len(self.quiet[register]), len(flops), percent(busiest(flops)),
                         percent(mean_share(flops)), mw(sum(flop.total for flop in flops)), saving, text])
        return table(["Group", "Quiet", "Flops", "Busiest", "Mean", "Power (mW)", "Saving (mW)", "Release 1.4"],
                     rows, right=(1, 2, 3, 4, 5, 6))

    def port_rows(self):
        rows = []
        for unit in WRAPPERS:
            for port in "AB":
                macro = f"{unit}.g_macro.u_macro.{port}"
                enable = pin_duty(self.activity, f"{macro}_MEN")
                write = min(enable, pin_duty(self.activity, f"{macro}_WEN"))
                read = min(enable, pin_duty(self.activity, f"{macro}_REN"))
                if read == 0:
                    use = "BIST only, no read in the workload"
                elif port == "B" and unit not in FIFOS:
                    use = "used, less forwarding hits (not counted)"
                else:
                    use = "used"
                rows.append([short(unit), port, port_clock(self.activity, unit, port), percent(enable),
                             percent(write), percent(read), use])
        return rows

    def port_table(self):
        return table(["SRAM", "Port", "Clock", "MEN", "MEN and WEN", "MEN and REN", "Read data"],
                     self.port_rows(), right=(3, 4, 5))

    def feedback_groups(self):
        groups = {}
        for register, flops in sorted(self.registers.items()):
            marked = [flop for flop in flops if flop.feedback]
            if marked:
                groups[register] = marked
        return groups

    def feedback_table(self):
        rows = [[short(register), flops[0].clock, len(self.registers[register]), len(marked),
                 sum(flop.quiet for flop in marked), percent(mean_share(marked))]
                for register, marked in self.feedback_groups().items()
                for flops in [self.registers[register]]]
        return table(["Group", "Clock", "Flops", "Load enable", "Quiet", "Mean change"], rows, right=(2, 3, 4, 5))


def report(analysis):
    args = analysis.args
    tree, cost = analysis.tree, analysis.cost
    total_12 = sum(analysis.groups.values())
    total_14 = sum(analysis.estimate.values())
    quiet, stays = analysis.quiet_count(), analysis.quiet_count("stays")
    removed_flops = sum(len(removal.flops) for removal in analysis.removals)
    gated_flops = sum(len(gate.flops) for gate in analysis.gates)
    core = analysis.core_flops()
    snapshot = next(gate for gate in analysis.gates if gate.registers == [SNAPSHOT])
    take = single_flop(analysis.flops, SNAPSHOT_TAKE)
    take_rate = analysis.activity[f"{take.name}.Q"][0]
    feedback = analysis.feedback_groups()
    marked = [flop for flops in feedback.values() for flop in flops]
    enable_named = [flop for flop in analysis.flops.values() if "$_DFFE_" in flop.name]
    spare_clocks = collections.Counter(clock_of(analysis.activity[f"{name}.CLK"][0]) for name in analysis.spares)
    target = "meets" if stays <= STAY_TARGET else "misses"
    difference = analysis.largest_difference()
    if difference < 0.001:
        agreement = "The reproduced groups agree with the power check's to 0.001 mW."
    else:
        agreement = f"The reproduced groups differ from the power check's by up to {difference:.3f} mW."

    lines = [
        ".. " + "=" * 75,
        ".. clock_gating_analysis.rst : clock gate savings on release 1.2's workload",
        ".. " + "=" * 75,
        "",
        "=" * 40,
        "Clock gating of release 1.4",
        "=" * 40,
        "",
    ]
    lines += paragraph(
        f"This datasheet is generated by ``scripts/gating_analysis.py`` from release 1.2's power check and "
        f"workload activity, read from the power table ``{args.instances}``, the activity ``{args.activity}``, "
        f"the final netlist ``{args.netlist}`` and the sign-off record ``{args.record}``.")

    lines += heading("1. Summary", "=")
    lines += paragraph(
        f"Release 1.4 is release 1.1's logic on release 1.2's die with {len(analysis.gates)} clock gates "
        f"({GATE_CELL}) in front of registers that hold still on the workload, and without the bit-mask "
        f"pin registers of the nine SRAM wrappers. On release 1.2's workload {quiet:,} of the {core:,} clk_core "
        f"flops are quiet. The change removes {removed_flops} flops and puts {gated_flops:,} behind a gate, which "
        f"leaves {stays} quiet clk_core flops on an ungated clock. This {target} the target of at most "
        f"{STAY_TARGET}. The estimated power on the workload falls from {total_12 * 1e3:.1f} mW to "
        f"{total_14 * 1e3:.1f} mW, at the typical corner.")
    lines += paragraph("The main figures of the two releases follow.")
    lines += table(["Figure", "Release 1.2", "Release 1.4 (estimate)"], [
        ["Flops (spare flops left out)", f"{len(analysis.flops):,}", f"{len(analysis.flops) - removed_flops:,}"],
        ["Quiet clk_core flops on an ungated clock", f"{quiet:,}", f"{stays:,}"],
        ["Clock gates", "0", str(len(analysis.gates))],
        ["Sequential power", f"{mw(analysis.groups['sequential'])} mW",
         f"{mw(analysis.estimate['sequential'])} mW"],
        ["Clock tree power", f"{mw(analysis.groups['clock tree'])} mW",
         f"{mw(analysis.estimate['clock tree'])} mW"],
        ["Power on the workload", f"{mw(total_12)} mW", f"{mw(total_14)} mW"],
    ], right=(1, 2))
    lines += [""]
    lines += paragraph(
        "The BIST registers and the BIST controller hold still outside BIST, the data registers of a port that "
        "rarely writes and the capture registers of a port that rarely reads hold still between accesses, and "
        "the snapshot loads only at a take. The table gives the change of the sequential and clock tree power "
        "by kind, in mW.")
    lines += analysis.saving_table()
    lines += [""]

    lines += heading("2. Inputs and definitions", "=")
    lines += paragraph("The figures are those of release 1.2's sign-off at the typical corner on the workload.")
    lines += table(["Input", "File", "Contents"], [
        ["power table", f"``{args.instances}``", "internal, switching, leakage and total power per instance"],
        ["activity", f"``{args.activity}``", "toggle rate and duty of every annotated pin"],
        ["netlist", f"``{args.netlist}``", "release 1.2's final netlist, for cells and connections"],
        ["record", f"``{args.record}``", "the power check's group figures"],
    ])
    lines += [""]
    lines += paragraph(
        "A register group is a unit, the instance path up to the last dot, with the register name after it. "
        "Bit indexes and the synthesis suffix are stripped, so ``u_core.u_model0.a_bm_q[0]$_DFF_P_`` belongs to "
        "``u_core.u_model0.a_bm_q``, and struct members such as ``mbist_bus`` keep the register's name. The "
        "tables leave out the ``u_core.`` prefix.")
    lines += paragraph(
        f"The {len(analysis.spares)} spare flops (``spare_*_flop``, "
        + ", ".join(f"{count} on {clock}" for clock, count in sorted(spare_clocks.items()))
        + ") are left out of every count, because they take the clock only so that a metal-only change can use "
        "them. Their power stays in the sequential group.")
    lines += paragraph(
        "A flop's clock is read from the toggle rate of its CLK pin: clk_core above 1.5e8 toggles/s, clk_if from "
        "7e7 to 1.5e8 and pclk below. Its load share is the Q toggle rate over the clock's cycle rate (half the "
        "CLK toggle rate), the share of cycles in which its contents change. For a group, the busiest bit gives "
        "a lower bound of the share of cycles in which the group loads a new value, and the mean is given beside "
        f"it. A flop is quiet when its Q changes in at most one of {round(1 / QUIET_SHARE):,} of its clock "
        "cycles, so that its contents change at most in reset.")
    lines += paragraph(
        "The power of a group is the sum of its flops' total power. A removed register saves that total. A "
        "gated flop saves its internal power times 1 - s, where s is the enable share, the duty of the gate's "
        "enable in the workload. A quiet flop's internal power is almost all clock pin power. For a flop that "
        "loads often it also holds the power of its data, so the saving of a busy group is overstated.")
    lines += paragraph(
        f"The clock tree is traced back from every clock pin (flop CLK, latch GATE_N and the SRAMs' clock pins) "
        f"through buffers, inverters and delay cells to the clock pads. It holds {len(tree.cells):,} cells. The "
        "tree power behind a gated flop is estimated as its clock's tree power over the number of sinks on that "
        "clock, times 1 - s. This spreads each tree evenly over its sinks, while the buffers above a gate keep "
        "running, so it is an estimate.")
    lines += table(["Clock", "Tree cells", "Tree power (mW)", "Clock sinks", "Per sink (uW)"], [
        [clock, f"{sum(1 for cell_clock in tree.cells.values() if cell_clock == clock):,}", mw(tree.power[clock]),
         f"{tree.sinks[clock]:,}", uw(tree.per_sink(clock))] for clock, _ in CLOCKS], right=(1, 2, 3, 4))
    lines += [""]
    clocks = sorted({gate.clock for gate in analysis.gates})
    if all(cost.derived(clock) for clock in clocks):
        lines += paragraph(
            f"Each {GATE_CELL} is estimated from cells of the same clock in release 1.2. Its clock pin "
            "runs in every cycle and is taken at the internal power of a lockup latch (sg13g2_dllrq_1) whose D "
            "holds still. Its output is taken at the median internal power of the tree's 1x clock buffers "
            "(sg13g2_buf_1) times the enable share. That gives "
            + " and ".join(f"{uw(statistics.median(cost.latch[clock]))} uW plus "
                           f"{uw(statistics.median(cost.buffer[clock]))} uW times s on {clock}" for clock in clocks)
            + ". The cell's own Liberty power was not read.")
    else:
        lines += paragraph(
            f"No lockup latch with a still D or no 1x clock buffer was found on every gated clock, so each "
            f"{GATE_CELL} is taken at {uw(GATE_FALLBACK_W)} uW, an estimate that was not derived.")

    lines += heading("3. Power by group", "=")
    lines += paragraph(
        "The power check's groups are reproduced from the power table by cell. Macros are the SRAMs "
        "(RM_IHPSG13_*) and the process monitor, sequential cells the flops and latches (the lockup latches "
        "sg13g2_dllrq_1 too), the clock tree the traced cells and pads the sg13g2_IOPad* cells. Every other cell "
        f"is combinational. {agreement} Release 1.4 takes the savings of section 4 off the sequential "
        "group and the clock tree and adds the gates to the clock tree, as the table gives in mW.")
    lines += analysis.power_table()
    lines += [""]
    lines += paragraph(
        "The macros, the pads and the combinational logic are taken as unchanged. The synthesized load enables "
        "that a gate makes redundant and the enable logic of the gates are not counted.")

    lines += heading("4. Planned gates", "=")
    lines += paragraph(
        f"Each SRAM wrapper has a BIST gate, opened by the BIST controller's ``mbist_bus.hold`` from the start "
        f"of BIST until reset, in front of its BIST pin registers, range pipeline and fail flag (in the FIFOs "
        f"also ``g_if_seq.bist_dout`` and ``g_if_seq.done_q``). A data gate loads ``a_din_q`` or ``b_din_q`` "
        f"only with the port's write enable, and a capture gate loads ``a_dout`` or ``b_dout`` only in the cycle "
        f"after a read on its port. The controller's own registers, all but its ``mbist_en`` synchronizer, sit "
        f"behind one gate, and so does the APB status snapshot. The table gives the {len(analysis.gates)} gates "
        f"with their fanout, enable share and the estimated saving of flops and tree, and the gate's own power, "
        f"in mW.")
    lines += analysis.gate_table()
    lines += [""]
    lines += paragraph(
        "The enable share of a data gate is the duty of the macro's WEN pin. That of a capture gate is the lower "
        "of the MEN and REN duties, an upper bound of the cycles with both, so its saving is a lower bound. The "
        "BIST gates' share is the duty of ``mbist_bus.hold``, and the controller's is the sum of the duties of "
        "the synchronized ``mbist_en`` and the state bits, both 0 in the workload.")
    pclk_cycles = analysis.activity["pclk"][0] / 2 if "pclk" in analysis.activity else 0.0
    snapshot_text = (
        f"The snapshot is taken at every turn of the status handshake, not only for an APB status read, "
        f"because the handshake runs without pause. ``acknowledge`` toggles {take_rate / 1e6:.2f} M times/s, "
        f"once per take")
    if pclk_cycles:
        snapshot_text += f" (one take in {pclk_cycles / take_rate:.1f} pclk cycles)"
    snapshot_text += (f", so the snapshot loads in {percent(snapshot.share)} of clk_core cycles. Its gate holds "
                      f"{len(snapshot.flops)} flops.")
    if "u_core.u_apb.snapshot_clamp_seen" in analysis.registers:
        snapshot_text += (" Release 1.1's ``snapshot_clamp_seen`` is a register of its own outside the snapshot "
                          "struct and keeps the ungated clock.")
    lines += paragraph(snapshot_text)
    lines += paragraph(
        "The bit-mask pin registers ``a_bm_q`` and ``b_bm_q`` are removed, since every bit-mask input is tied "
        "high in function and in BIST. The macro's A_BM and B_BM pins are then tied high as its BIST_BM pins "
        "already are. The table gives their saving in mW.")
    lines += analysis.removal_table()
    lines += [""]
    lines += paragraph(
        "The models and weights keep ``a_din_q`` and ``b_dout`` on the ungated clock, because their port A "
        "writes and their port B reads in nearly every cycle.")
    lines += analysis.kept_table()
    lines += [""]

    lines += heading("5. Quiet clk_core flops", "=")
    lines += paragraph(
        f"Release 1.2 has {quiet:,} quiet clk_core flops in {len(analysis.quiet)} groups. The table sums them by "
        "what release 1.4 does with their group.")
    lines += analysis.outcome_summary()
    lines += [""]
    lines += paragraph(
        f"A group that no gate takes stays with the first reason that applies: a synchronizer stage is never "
        f"gated, a port register kept ungated in section 4, a group of fewer than {GATE_MIN_FLOPS} flops, a group "
        f"whose busiest bit changes in at least {OFTEN_SHARE:.0%} of cycles, and else the most that a gate could "
        f"save with the busiest bit's share as its enable share. The table gives every group with a quiet clk_core "
        f"flop, its power and the saving of release 1.4 in mW.")
    lines += analysis.quiet_table()
    lines += [""]

    lines += heading("6. SRAM ports", "=")
    lines += paragraph(
        "Each port's enables are given as a share of its clock's cycles. MEN is the duty of the macro pin, and "
        "MEN and WEN or MEN and REN is the lower of the two pins' duties, an upper bound of the cycles with both. "
        "The last column says whether the port's read data is used in the workload.")
    lines += analysis.port_table()
    lines += [""]
    lines += paragraph(
        "A read on port B of a model or weight SRAM is replaced by the forwarding path when a write of the same "
        "word is sampled on the same edge (``write_capture.valid`` and equal word addresses in the model bank). "
        "The activity holds no register of that comparison, and no simulation was run to count it, so the "
        "forwarding hits were not counted.")

    lines += heading("7. Groups with a load enable", "=")
    lines += paragraph(
        f"A flop has a load enable built by synthesis when the cell that drives its D pin, past buffers, "
        f"inverters and delay cells, reads the flop's own Q or its complement. {len(marked)} flops in "
        f"{len(feedback)} groups have one. {sum('$_DFFE_' in flop.name for flop in marked)} of them carry "
        f"synthesis's name of an enable flop (``$_DFFE_``), of {len(enable_named)} such flops in the netlist. "
        f"The others of those have the enable a cell further back, and the rule also takes counters whose next "
        f"state reads their own bit. The table gives the groups, with the mean change share of the flops that "
        f"have a load enable.")
    lines += analysis.feedback_table()
    lines += [""]

    lines += heading("8. Limits", "=")
    lines += paragraph(
        "Every release 1.4 figure is an estimate on release 1.2's netlist and workload. Synthesis and layout of "
        "release 1.4 will change the tree, the hold buffers and the logic, and its own power check gives the "
        "figures. The forwarding hits of section 6 were not counted, and the gates' power was not read from "
        "their Liberty view.")
    return "\n".join(lines).rstrip() + "\n"


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Clock gate savings of release 1.4 on release 1.2's workload.")
    parser.add_argument("--instances", default="build/signoff/aubisque-r12/power/instances.tsv")
    parser.add_argument("--activity", default="build/signoff/aubisque-r12/activity/activity.tcl")
    parser.add_argument("--netlist", default="build/r12/layout/final.v")
    parser.add_argument("--record", default="build/signoff/aubisque-r12/report.json")
    parser.add_argument("--report", default="runs/clock_gating_analysis.rst")
    return parser.parse_args()


def main():
    args = arguments()
    try:
        analysis = Analysis(args)
        text = report(analysis)
    except Failure as error:
        sys.exit(f"gating_analysis: {error}")

    print("\n".join(analysis.power_table()))
    print()
    print("\n".join(analysis.gate_table()))
    print()
    print("\n".join(analysis.removal_table()))
    print()
    print("\n".join(analysis.port_table()))
    print()
    print(f"quiet clk_core flops: {analysis.quiet_count():,} in release 1.2, "
          f"{analysis.quiet_count('stays')} on an ungated clock in release 1.4 (target {STAY_TARGET})")
    print(f"flops with a load enable: {sum(len(flops) for flops in analysis.feedback_groups().values())} "
          f"in {len(analysis.feedback_groups())} groups")
    if analysis.largest_difference() > 0.05:
        print(f"gating_analysis: reproduced groups differ from the power check by up to "
              f"{analysis.largest_difference():.3f} mW")
    Path(args.report).write_text(text)
    print(f"wrote {args.report}")


if __name__ == "__main__":
    main()
