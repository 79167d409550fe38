#!/usr/bin/env python3
# ============================================================================
# testability.py : SCOAP measures of the final netlist in test mode
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

INF = float("inf")

# Kinds of source (controllability) and of observation point
SCAN, PAD, BIST, CONSTANT, MONITOR = 1, 2, 4, 8, 16
KIND_NAMES = ((SCAN, "scan chain"), (PAD, "pads"), (BIST, "BIST pass"), (CONSTANT, "constant"),
              (MONITOR, "process monitor"))

# An SRAM output is set by one write and one read of its word (BIST or a
# functional write), and an SRAM input is seen after the same two cycles in
# the register that captures the output.
SRAM_COST = 2


class Failure(Exception):
    pass


def kinds(mask):
    names = [name for bit, name in KIND_NAMES if mask & bit]
    return " + ".join(names) if names else "nothing"


def need(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return Path(path)


# ============================================================================
# Liberty
# ============================================================================

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = tokens[position + 2] if position + 2 < count else ""
            stack[-1]["attrs"][token] = value.strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            position += 1
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


# ---- Boolean functions -----------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", [node, parse_and()])
        return node

    def parse_and():
        factors = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_not())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise ValueError(f"unexpected '{token}'")

    node = parse_or()
    if index[0] != len(tokens):
        raise ValueError(f"trailing '{' '.join(tokens[index[0]:])}'")
    return node


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        variables(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for child in node[1]:
            variables(child, found)
    return found


# ---- cell library ----------------------------------------------------------

class Cell:
    def __init__(self, name, role):
        self.name = name
        self.role = role            # logic, flop, latch, pad, sram, monitor
        self.directions = {}        # pin: input or output
        self.buses = {}             # bus: bit names, most significant first
        self.functions = {}         # output pin: expression tree
        self.state = {}             # output pin: True for IQ, False for IQN
        self.next_state = None      # expression tree of the stored value
        self.clock = None           # clock or enable expression tree


def read_cells(path, role, cells, unparsed):
    root = liberty_groups(path)
    library = root["groups"][0] if root["groups"] else None
    if library is None or library["kind"] != "library":
        raise Failure(f"{path}: no library group")
    widths = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            low, high = sorted(int(group["attrs"][key]) for key in ("bit_from", "bit_to"))
            widths[group["args"][0]] = (low, high)
    for group in library["groups"]:
        if group["kind"] != "cell":
            continue
        cell = Cell(group["args"][0], role)
        problems = []
        for item in group["groups"]:
            if item["kind"] == "pin":
                for name in item["args"]:
                    if "[" in name:
                        continue
                    cell.directions[name] = item["attrs"].get("direction", "")
                    if "function" in item["attrs"]:
                        try:
                            cell.functions[name] = parse_function(item["attrs"]["function"])
                        except ValueError as error:
                            problems.append(f"pin {name} function: {error}")
            elif item["kind"] == "bus":
                bus = item["args"][0]
                type_name = item["attrs"].get("bus_type")
                if type_name not in widths:
                    problems.append(f"bus {bus} of unknown type {type_name}")
                    continue
                low, high = widths[type_name]
                cell.buses[bus] = [f"{bus}[{bit}]" for bit in range(high, low - 1, -1)]
                for bit in cell.buses[bus]:
                    cell.directions[bit] = item["attrs"].get("direction", "")
            elif item["kind"] in ("ff", "latch"):
                try:
                    read_storage(cell, item)
                except ValueError as error:
                    problems.append(f"{item['kind']}: {error}")
        if role == "logic":
            settle_logic(cell, problems)
        if problems:
            unparsed[cell.name] = "; ".join(problems)
        cells[cell.name] = cell


def read_storage(cell, group):
    attrs = group["attrs"]
    if group["kind"] == "ff":
        cell.role = "flop"
        data = parse_function(attrs["next_state"])
        cell.clock = parse_function(attrs["clocked_on"])
    else:
        cell.role = "latch"
        data = parse_function(attrs["data_in"])
        cell.clock = parse_function(attrs["enable"])
    if "preset" in attrs:
        data = ("or", [parse_function(attrs["preset"]), data])
    if "clear" in attrs:
        data = ("and", [("not", parse_function(attrs["clear"])), data])
    cell.next_state = data
    cell.storage_names = tuple(group["args"])


def settle_logic(cell, problems):
    for pin, direction in cell.directions.items():
        if direction != "output":
            continue
        tree = cell.functions.get(pin)
        if tree is None:
            problems.append(f"output {pin} has no function")
        elif cell.role in ("flop", "latch") and tree[0] in ("var", "not") and \
                variables(tree) & set(cell.storage_names):
            cell.state[pin] = tree[0] == "var"
            if tree[0] == "not" and tree[1][0] != "var":
                problems.append(f"output {pin} function {tree}")
        elif variables(tree) - {name for name, kind in cell.directions.items() if kind == "input"}:
            problems.append(f"output {pin} reads internal state")


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:]")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def read_netlist(path):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise Failure(f"{path}: empty netlist, no module")
    if len(modules) > 1:
        raise Failure(f"{path}: {len(modules)} modules, a flat netlist has one")
    ranges = {}
    ports = {}
    instances = []
    for statement in modules[0].split(";")[1:]:
        tokens = NETLIST_TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            declared_range = None
            names = tokens[1:]
            if names and names[0] == "[":
                declared_range = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if declared_range:
                    ranges[name] = declared_range
                if keyword in ("input", "output", "inout"):
                    for bit in expand(name, ranges):
                        ports[bit] = keyword
        elif keyword == "assign":
            raise Failure(f"{path}: assign statements are not read: {' '.join(tokens)[:80]}")
        elif len(tokens) > 2 and tokens[2] == "(":
            instances.append((tokens[0], tokens[1].lstrip("\\"), tokens[3:-1]))
        else:
            raise Failure(f"{path}: cannot read statement '{' '.join(tokens)[:80]}'")
    if not instances:
        raise Failure(f"{path}: empty netlist, no cell instances")
    return ranges, ports, instances


def expand(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def connection_bits(tokens, ranges):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", token):
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()])
            bits.extend(f"@const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1))
            position += 1
            continue
        name = token.lstrip("\\")
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            bits.append(f"{name}[{tokens[position + 2]}]")
            position += 4
        else:
            bits.extend(expand(name, ranges))
            position += 1
    return bits


def connect(instances, ranges, cells, unparsed):
    placed = []
    unknown = defaultdict(int)
    for master, name, tokens in instances:
        cell = cells.get(master)
        if cell is None:
            unknown[master] += 1
            continue
        if master in unparsed:
            raise Failure(f"cell {master} of {name} was not parsed: {unparsed[master]}")
        instance = Instance(name, cell)
        position = 0
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = connection_bits(tokens[position + 3:end], ranges)
            position = end + 1
            if not bits:
                continue
            pin_bits = cell.buses.get(pin, [pin])
            if pin_bits[0] not in cell.directions:
                raise Failure(f"{name}: cell {master} has no pin {pin}")
            if len(bits) != len(pin_bits):
                raise Failure(f"{name}: pin {pin} of {len(pin_bits)} bits gets {len(bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                instance.pins[pin_bit] = net
        placed.append(instance)
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        raise Failure(f"unparsed cell: no Liberty view of {listed}")
    return placed


# ============================================================================
# SCOAP arithmetic
# ============================================================================

# A measure is (value, mask); a sum adds values and joins masks, a minimum
# keeps the cheaper side with its mask.

ZERO = (0, 0)
NEVER = (INF, 0)


def plus(*terms):
    value = 0
    mask = 0
    for term_value, term_mask in terms:
        value += term_value
        mask |= term_mask
    return (value, mask)


def cheaper(first, second):
    return second if second[0] < first[0] else first


def control(node, inputs):
    """(zero, one) of an expression tree from its inputs' (zero, one)."""
    kind = node[0]
    if kind == "var":
        return inputs[node[1]]
    if kind == "const":
        return (NEVER, ZERO) if node[1] else (ZERO, NEVER)
    if kind == "not":
        zero, one = control(node[1], inputs)
        return one, zero
    children = [control(child, inputs) for child in node[1]]
    if kind == "and":
        zero = NEVER
        for child_zero, _ in children:
            zero = cheaper(zero, child_zero)
        return zero, plus(*(one for _, one in children))
    if kind == "or":
        one = NEVER
        for _, child_one in children:
            one = cheaper(one, child_one)
        return plus(*(zero for zero, _ in children)), one
    (a0, a1), (b0, b1) = children
    return cheaper(plus(a0, b0), plus(a1, b1)), cheaper(plus(a1, b0), plus(a0, b1))


def observe(node, inputs, seen, result):
    """Observability of each input of a tree, given that of the tree."""
    kind = node[0]
    if kind == "var":
        name = node[1]
        result[name] = cheaper(result.get(name, NEVER), seen)
        return
    if kind == "const":
        return
    if kind == "not":
        observe(node[1], inputs, seen, result)
        return
    children = node[1]
    values = [control(child, inputs) for child in children]
    for index, child in enumerate(children):
        others = [values[other] for other in range(len(children)) if other != index]
        if kind == "and":
            cost = plus(*(one for _, one in others))
        elif kind == "or":
            cost = plus(*(zero for zero, _ in others))
        else:
            cost = plus(*(cheaper(zero, one) for zero, one in others))
        observe(child, inputs, (seen[0] + cost[0], seen[1]), result)


def bump(pair, step):
    zero, one = pair
    return (zero[0] + step, zero[1]), (one[0] + step, one[1])


# ============================================================================
# Analysis
# ============================================================================

class Design:
    def __init__(self, instances, ports, spares):
        self.instances = [instance for instance in instances if instance.name not in spares]
        self.spares = [instance for instance in instances if instance.name in spares]
        self.ports = ports
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance in self.instances:
            for pin, net in instance.pins.items():
                direction = instance.cell.directions[pin]
                if direction == "output":
                    if net in self.drivers:
                        other = self.drivers[net][0].name
                        raise Failure(f"net {net} has two drivers, {other} and {instance.name}")
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        self.nets = set(self.drivers) | set(self.loads)

    def pad_net(self, port, pin):
        for instance, _ in self.loads.get(port, []) + ([self.drivers[port]] if port in self.drivers else []):
            if instance.cell.role == "pad" and instance.pins.get(pin):
                return instance.pins[pin]
        raise Failure(f"port {port} reaches no pad with a {pin} pin")


def single_input(instance):
    cell = instance.cell
    inputs = [pin for pin, kind in cell.directions.items() if kind == "input"]
    outputs = [pin for pin, kind in cell.directions.items() if kind == "output"]
    if cell.role != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return None
    tree = cell.functions[outputs[0]]
    if tree == ("var", inputs[0]):
        return inputs[0], outputs[0], False
    if tree == ("not", ("var", inputs[0])):
        return inputs[0], outputs[0], True
    return None


def through_buffers(design, net, limit=64):
    """Loads of a net, passing forward through buffers and inverters."""
    found = []
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        current, depth = queue.popleft()
        for instance, pin in design.loads.get(current, []):
            single = single_input(instance)
            if single and depth < limit:
                output = instance.pins.get(single[1])
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, depth + 1))
            else:
                found.append((instance, pin))
    return found


def source_of(design, net, limit=64):
    """Driver of a net, passing back through buffers and inverters."""
    path = []
    for _ in range(limit):
        if net not in design.drivers:
            return None, None, path
        instance, pin = design.drivers[net]
        single = single_input(instance)
        if not single:
            return instance, pin, path
        path.append(instance)
        net = instance.pins.get(single[0])
    return None, None, path


def find_chains(design, scan_in, scan_out, enable_net):
    """Scan chains followed through SCD pins from each scan-in pad net."""
    chains = []
    for index, head_net in enumerate(scan_in):
        members = []
        net = head_net
        while True:
            steps = [(instance, pin) for instance, pin in through_buffers(design, net)
                     if (instance.cell.role == "flop" and pin == "SCD")
                     or (instance.cell.role == "latch" and pin == "D" and members)]
            if not steps:
                break
            if len(steps) > 1:
                names = ", ".join(instance.name for instance, _ in steps)
                raise Failure(f"scan chain {index} branches after {net}: {names}")
            instance = steps[0][0]
            if any(member is instance for member in members):
                raise Failure(f"scan chain {index} loops at {instance.name}")
            if instance.cell.role == "flop":
                source, _, _ = source_of(design, instance.pins.get("SCE", ""))
                if source is None or source.cell.role != "pad" or source.pins.get("p2c") != enable_net:
                    raise Failure(f"scan flop {instance.name} of chain {index} is not enabled by scan_en")
            members.append(instance)
            outputs = [pin for pin, kind in instance.cell.directions.items()
                       if kind == "output" and instance.pins.get(pin)]
            if len(outputs) != 1:
                raise Failure(f"scan chain {index}: {instance.name} has {len(outputs)} connected outputs")
            net = instance.pins[outputs[0]]
        if not members:
            raise Failure(f"scan chain {index} holds no flop")
        if not reaches(design, net, scan_out[index]):
            raise Failure(f"scan chain {index} ends on {members[-1].name}, which reaches no scan-out pad")
        chains.append(members)
    return chains


def reaches(design, net, target, depth=6):
    frontier = {net}
    for _ in range(depth):
        if target in frontier:
            return True
        following = set()
        for current in frontier:
            for instance, _ in design.loads.get(current, []):
                if instance.cell.role != "logic":
                    continue
                following.update(net for pin, net in instance.pins.items()
                                 if instance.cell.directions[pin] == "output")
        frontier = following
    return target in frontier


def order_logic(design):
    logic = [instance for instance in design.instances if instance.cell.role == "logic"]
    driven_by = {}
    for instance in logic:
        for pin, net in instance.pins.items():
            if instance.cell.directions[pin] == "output":
                driven_by[net] = instance
    waiting = {}
    users = defaultdict(list)
    for instance in logic:
        count = 0
        for pin, net in instance.pins.items():
            if instance.cell.directions[pin] == "input" and net in driven_by:
                count += 1
                users[driven_by[net]].append(instance)
        waiting[id(instance)] = count
    ready = deque(instance for instance in logic if waiting[id(instance)] == 0)
    order = []
    while ready:
        instance = ready.popleft()
        order.append(instance)
        for user in users[instance]:
            waiting[id(user)] -= 1
            if waiting[id(user)] == 0:
                ready.append(user)
    if len(order) != len(logic):
        stuck = [instance.name for instance in logic if waiting[id(instance)] > 0][:5]
        raise Failure(f"combinational loop through {', '.join(stuck)}")
    return order


class Measures:
    def __init__(self, design, chains, constants, captured_macros):
        self.design = design
        self.constants = constants
        self.captured = captured_macros
        self.position = {}
        for chain in chains:
            for index, instance in enumerate(chain):
                self.position[id(instance)] = (index + 1, len(chain) - index)
        self.order = order_logic(design)
        self.storage = [instance for instance in design.instances
                        if instance.cell.role in ("flop", "latch", "sram", "monitor")]
        self.cc = {}
        self.sc = {}
        self.co = {}
        self.so = {}

    # ---- controllability ---------------------------------------------------

    def net_pair(self, table, net):
        if net.startswith("@const"):
            return (NEVER, ZERO) if net.endswith("1") else (ZERO, NEVER)
        return table.get(net, (NEVER, NEVER))

    def inputs_of(self, table, instance):
        return {pin: self.net_pair(table, net) for pin, net in instance.pins.items()
                if instance.cell.directions[pin] == "input"}

    def storage_controls(self, table, instance, step):
        cell = instance.cell
        outputs = {}
        if cell.role in ("flop", "latch"):
            if id(instance) in self.position:
                shifts = self.position[id(instance)][0]
                value = ((1, SCAN), (1, SCAN)) if step else ((shifts, SCAN), (shifts, SCAN))
            else:
                value = bump(control(cell.next_state, self.inputs_of(table, instance)), 1)
            for pin, true_state in cell.state.items():
                if instance.pins.get(pin):
                    outputs[instance.pins[pin]] = value if true_state else (value[1], value[0])
        elif cell.role == "sram":
            cost = (SRAM_COST, BIST)
            for pin, kind in cell.directions.items():
                if kind == "output" and instance.pins.get(pin):
                    outputs[instance.pins[pin]] = (cost, cost)
        elif cell.role == "monitor":
            zero, one = self.inputs_of(table, instance).get("enable", (NEVER, NEVER))
            stepped = ((zero[0] + 1, zero[1] | MONITOR), (one[0] + 1, one[1] | MONITOR))
            if instance.pins.get("osc_out"):
                outputs[instance.pins["osc_out"]] = stepped
        return outputs

    def controllability(self, step):
        table = {}
        for net in self.constants:
            table[net] = (NEVER, (step, CONSTANT))
        for instance in self.design.instances:
            if instance.cell.role == "pad" and instance.pins.get("p2c"):
                net = instance.pins["p2c"]
                if net not in table:
                    table[net] = ((step, PAD), (step, PAD))
        for iteration in range(200):
            for instance in self.order:
                inputs = self.inputs_of(table, instance)
                for pin, tree in instance.cell.functions.items():
                    net = instance.pins.get(pin)
                    if net:
                        table[net] = bump(control(tree, inputs), step)
            changed = False
            for instance in self.storage:
                for net, value in self.storage_controls(table, instance, step).items():
                    if table.get(net) != value:
                        table[net] = value
                        changed = True
            if not changed:
                return table, iteration + 1
        raise Failure("controllability did not settle in 200 passes")

    # ---- observability -----------------------------------------------------

    def storage_observes(self, instance, cc, co_table, step, result):
        cell = instance.cell
        inputs = self.inputs_of(cc, instance)
        if cell.role in ("flop", "latch"):
            if id(instance) in self.position:
                state = (0, SCAN) if step else (self.position[id(instance)][1], SCAN)
                held = ((1, SCAN), (1, SCAN))
            else:
                seen = NEVER
                for pin, true_state in cell.state.items():
                    net = instance.pins.get(pin)
                    if net:
                        seen = cheaper(seen, co_table.get(net, NEVER))
                state = (seen[0] + (0 if step else 1), seen[1])
                held = None
            found = {}
            observe(cell.next_state, inputs, (state[0] + step, state[1]), found)
            # A clock or enable is seen by loading the opposite of the held value
            data_zero, data_one = control(cell.next_state, inputs)
            held_zero, held_one = held if held else (data_zero, data_one)
            clock_cost = cheaper(plus(held_one, data_zero), plus(held_zero, data_one))
            clock_seen = (state[0] + clock_cost[0] + step, state[1])
            for name in variables(cell.clock):
                found[name] = cheaper(found.get(name, NEVER), clock_seen)
            for pin, seen in found.items():
                result[(id(instance), pin)] = seen
        elif cell.role == "sram":
            if instance.name in self.captured:
                for pin, kind in cell.directions.items():
                    if kind == "input" and instance.pins.get(pin):
                        result[(id(instance), pin)] = (SRAM_COST, BIST)
        elif cell.role == "monitor":
            net = instance.pins.get("osc_out")
            seen = co_table.get(net, NEVER) if net else NEVER
            result[(id(instance), "enable")] = (seen[0] + 1, seen[1] | MONITOR)
        elif cell.role == "pad" and instance.pins.get("c2p"):
            result[(id(instance), "c2p")] = (0, PAD)

    def observability(self, cc, step):
        table = {}
        pins = {}
        for iteration in range(200):
            for instance in self.design.instances:
                if instance.cell.role != "logic":
                    self.storage_observes(instance, cc, table, step, pins)
            for instance in reversed(self.order):
                for pin in instance.cell.functions:
                    net = instance.pins.get(pin)
                    if net:
                        table[net] = self.net_seen(net, pins)
                inputs = self.inputs_of(cc, instance)
                found = {}
                for pin, tree in instance.cell.functions.items():
                    net = instance.pins.get(pin)
                    if net:
                        out = table[net]
                        observe(tree, inputs, (out[0] + step, out[1]), found)
                for pin, seen in found.items():
                    pins[(id(instance), pin)] = seen
            changed = False
            for net in self.design.nets:
                value = self.net_seen(net, pins)
                if table.get(net) != value:
                    table[net] = value
                    changed = True
            if not changed:
                return table, pins, iteration + 1
        raise Failure("observability did not settle in 200 passes")

    def net_seen(self, net, pins):
        seen = NEVER
        for instance, pin in self.design.loads.get(net, []):
            seen = cheaper(seen, pins.get((id(instance), pin), NEVER))
        return seen

    def run(self):
        self.cc, self.cc_passes = self.controllability(1)
        self.sc, _ = self.controllability(0)
        self.co, _, self.co_passes = self.observability(self.cc, 1)
        self.so, _, _ = self.observability(self.sc, 0)


# ============================================================================
# Report
# ============================================================================

def number(value):
    return "inf" if value == INF else str(int(value))


def sram_pins(design, measures, chain_of):
    rows = []
    for instance in design.instances:
        if instance.cell.role != "sram":
            continue
        for pin in sorted(instance.pins, key=pin_key):
            net = instance.pins[pin]
            kind = instance.cell.directions[pin]
            zero, one = measures.cc.get(net, (NEVER, NEVER))
            seen = measures.co.get(net, NEVER)
            if kind == "input":
                source, _, path = source_of(design, net)
                register, how = describe_source(design, source, path)
                chain = chain_of.get(register, "")
                cover = "scan chain + BIST pass" if chain else kinds(seen[1])
            else:
                captures = [load for load, load_pin in through_buffers(design, net)
                            if load.cell.role == "flop" and load_pin == "D"]
                register = captures[0].name if captures else "none"
                how = f"captured, {len(captures)} registers" if captures else "not captured"
                chain = chain_of.get(register, "")
                cover = "BIST pass + scan chain" if chain else kinds(seen[1])
            rows.append((instance.name, pin, kind, number(zero[0]), number(one[0]), number(seen[0]),
                         register, how, chain, cover))
    return rows


def pin_key(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def describe_source(design, source, path):
    if source is None:
        return "none", "undriven"
    role = source.cell.role
    if role in ("flop", "latch"):
        return source.name, f"{len(path)} buffers" if path else "direct"
    if role == "pad":
        port = source.pins.get("pad", "?")
        return f"pad {port}", "clock or pad net"
    if source.cell.name.endswith(("tiehi", "tielo")):
        return "tie", source.cell.name
    registers = []
    for pin, net in source.pins.items():
        if source.cell.directions[pin] != "input":
            continue
        upstream, _, _ = source_of(design, net)
        if upstream is not None and upstream.cell.role in ("flop", "latch"):
            registers.append(upstream.name)
    if registers:
        return registers[0], f"gated by {source.cell.name}"
    return source.name, source.cell.name


def write_report(path, args, design, chains, measures, rows, waived, unloaded_ties, findings, elapsed):
    lines = []
    add = lines.append

    def title(text):
        add("")
        add("# " + "-" * 76)
        add(f"# {text}")
        add("# " + "-" * 76)

    add("# " + "=" * 76)
    add("# report.txt : testability measures in test mode, written by testability.py")
    add("# " + "=" * 76)
    add("")
    add(f"netlist          {args.netlist}")
    add(f"liberty          {args.liberty}")
    add(f"cells            {len(design.instances)} analysed, {len(design.spares)} spare cells left out")
    add(f"nets             {len(design.nets)}, {len(unloaded_ties)} unloaded tie nets left out")
    flops = [sum(1 for member in chain if member.cell.role == "flop") for chain in chains]
    latches = sum(1 for chain in chains for member in chain if member.cell.role == "latch")
    add(f"scan chains      {len(chains)}, flops {' '.join(str(count) for count in flops)}, "
        f"{latches} lockup latches")
    unchained = [instance.name for instance in design.instances
                 if instance.cell.role == "flop" and id(instance) not in measures.position]
    add(f"unchained flops  {len(unchained)} {' '.join(unchained[:8])}")
    add(f"passes           controllability {measures.cc_passes}, observability {measures.co_passes}")
    add(f"CO bound         {args.co_max}")
    add(f"runtime          {elapsed:.1f} s")

    inside = [net for net in design.nets if net not in design.ports and not net.startswith("@const")
              and net not in unloaded_ties]
    observed = [(measures.co.get(net, NEVER), net) for net in inside]
    finite = [item for item in observed if item[0][0] < INF]
    worst = max(finite, key=lambda item: item[0][0]) if finite else (NEVER, "")
    by_kind = defaultdict(int)
    for seen, _ in finite:
        by_kind[kinds(seen[1])] += 1
    constant = sum(1 for net in inside if INF in (measures.cc.get(net, (NEVER, NEVER))[0][0],
                                                  measures.cc.get(net, (NEVER, NEVER))[1][0]))
    values = sorted(item[0][0] for item in finite)
    title("Summary")
    add(f"observable nets  {len(finite)} of {len(observed)}")
    for name, count in sorted(by_kind.items()):
        add(f"  seen through {name:18s} {count}")
    if values:
        add(f"CO median        {number(values[len(values) // 2])}")
        add(f"CO 99th pct      {number(values[len(values) * 99 // 100])}")
    add(f"worst finite CO  {number(worst[0][0])} ({worst[1]})")
    add(f"constant in test {constant} nets hold one value with test_mode = 1")
    add(f"waived nets      {len(waived)}")

    title("Waived nets: net, waiver, reason, CO, covered by")
    for net, (target, reason) in sorted(waived.items(), key=lambda item: item[1]):
        seen = measures.co.get(net, NEVER)
        add(f"{net:12s} {target:20s} {reason:16s} {number(seen[0]):>6s}  {kinds(seen[1])}")

    title("SRAM pins: macro, pin, direction, CC0 CC1 CO of the pin net, register, chain, covered by")
    for row in rows:
        macro, pin, kind, zero, one, seen, register, how, chain, cover = row
        add(f"{macro:44s} {pin:16s} {kind:6s} {zero:>3s} {one:>3s} {seen:>4s}  {register} ({how})"
            f"  {chain or '-'}  {cover}")

    title("Least observable nets: CO, SO, net, driver, covered by, first register")
    ranked = sorted((item for item in observed if item[1] not in waived),
                    key=lambda item: (-item[0][0], item[1]))[:args.top]
    for seen, net in ranked:
        sequential = measures.so.get(net, NEVER)[0]
        add(f"{number(seen[0]):>6s} {number(sequential):>6s}  {net:12s} {driver_name(design, net):20s} "
            f"{kinds(seen[1]):12s} {first_register(design, net)}")

    title("Least controllable nets not constant in test mode: CC0 CC1 SC0 SC1, net, covered by, "
          "first register")
    varying = []
    for net in inside:
        zero, one = measures.cc.get(net, (NEVER, NEVER))
        if zero[0] < INF and one[0] < INF:
            varying.append((max(zero[0], one[0]), net, zero, one))
    for _, net, zero, one in sorted(varying, key=lambda item: (-item[0], item[1]))[:args.top]:
        sequential_zero, sequential_one = measures.sc.get(net, (NEVER, NEVER))
        add(f"{number(zero[0]):>6s} {number(one[0]):>6s} {number(sequential_zero[0]):>7s} "
            f"{number(sequential_one[0]):>7s}  {net:12s} {kinds(zero[1] | one[1]):12s} "
            f"{first_register(design, net)}")

    title("Verdict")
    for finding in findings[:50]:
        add(f"FAIL  {finding}")
    if len(findings) > 50:
        add(f"FAIL  ... {len(findings) - 50} more")
    add("TESTABILITY FAIL" if findings else "TESTABILITY PASS")
    Path(path).write_text("\n".join(lines) + "\n")


def first_register(design, net, limit=2000):
    """Name of the first register met going forward from a net."""
    queue = deque([net])
    seen = {net}
    while queue and len(seen) < limit:
        current = queue.popleft()
        for instance, _ in design.loads.get(current, []):
            if instance.cell.role in ("flop", "latch"):
                return instance.name
            if instance.cell.role != "logic":
                return instance.name
            for pin, following in instance.pins.items():
                if instance.cell.directions[pin] == "output" and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return "-"


def driver_name(design, net):
    if net not in design.drivers:
        return "(undriven)"
    instance, pin = design.drivers[net]
    if instance.cell.role == "pad":
        return f"pad {instance.pins.get('pad', '?')}"
    return f"{instance.cell.name}/{pin}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="SCOAP testability measures of the final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--pads", nargs="+", required=True, help="I/O cell Liberty files")
    parser.add_argument("--sram", nargs="+", required=True, help="SRAM Liberty files")
    parser.add_argument("--monitor", required=True, help="process-monitor Liberty")
    parser.add_argument("--spares", required=True, help="spare clusters CSV of the layout")
    parser.add_argument("--co-max", type=int, required=True)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--waive", nargs="*", default=[], metavar="TARGET=REASON",
                        help="input port, or instance/pin glob, whose nets may stay unobservable in test mode")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()

    cells = {}
    unparsed = {}
    read_cells(args.liberty, "logic", cells, unparsed)
    for path in args.pads:
        read_cells(path, "pad", cells, unparsed)
    for path in args.sram:
        read_cells(path, "sram", cells, unparsed)
    read_cells(args.monitor, "monitor", cells, unparsed)
    for name, cell in cells.items():
        if cell.role == "pad":
            unparsed.pop(name, None)

    spares = set()
    with open(need(args.spares)) as handle:
        for row in csv.DictReader(handle):
            spares.update(row["cells"].split())
    if not spares:
        raise Failure(f"{args.spares} lists no spare cell")

    ranges, ports, instances = read_netlist(args.netlist)
    design = Design(connect(instances, ranges, cells, unparsed), ports, spares)

    # test_mode is held at 1; scan_en and the clocks are free pins
    constants = {design.pad_net("test_mode", "p2c")}
    scan_in = [design.pad_net(f"in_data[{bit}]", "p2c") for bit in range(8)]
    scan_out = [design.pad_net(f"out_data[{bit}]", "c2p") for bit in range(8)]
    chains = find_chains(design, scan_in, scan_out, design.pad_net("scan_en", "p2c"))
    chain_of = {member.name: f"chain {index}" for index, chain in enumerate(chains) for member in chain}

    # An SRAM's inputs count as observed only when a register captures
    # every bit of its outputs
    captured = set()
    findings = []
    for instance in design.instances:
        if instance.cell.role != "sram":
            continue
        loose = [pin for pin, kind in instance.cell.directions.items() if kind == "output"
                 and not any(load.cell.role == "flop" for load, _ in
                             through_buffers(design, instance.pins.get(pin, "")))]
        if loose:
            findings.append(f"{instance.name}: outputs {', '.join(sorted(loose, key=pin_key)[:4])} "
                            f"reach no register, so its inputs are not observed")
        else:
            captured.add(instance.name)

    measures = Measures(design, chains, constants, captured)
    measures.run()

    # A waiver names an input port, whose pad net and its buffer tree may stay
    # unobservable, or an instance pin (glob/PIN), whose nets may when they
    # feed nothing else
    waived = {}
    for item in args.waive:
        target, _, reason = item.partition("=")
        if not reason:
            raise Failure(f"waiver {item} gives no reason (TARGET=REASON)")
        if "/" in target:
            pattern, _, pin = target.rpartition("/")
            tree = [net for net in design.nets if design.loads.get(net) and all(
                load_pin == pin and fnmatch.fnmatchcase(load.name, pattern)
                for load, load_pin in design.loads[net])]
            if not tree:
                raise Failure(f"waiver {target} matches no net")
        else:
            tree = [design.pad_net(target, "p2c")]
            for net in tree:
                for instance, _ in design.loads.get(net, []):
                    single = single_input(instance)
                    if single and instance.pins.get(single[1]):
                        tree.append(instance.pins[single[1]])
        for net in tree:
            waived[net] = (target, reason)
        if all(measures.co.get(net, NEVER)[0] < INF for net in tree):
            findings.append(f"waived {target} is observable, so its waiver must go")

    unloaded_ties = set()
    for net in design.nets:
        if net in design.drivers and not design.loads.get(net):
            instance = design.drivers[net][0]
            if instance.cell.role == "logic" and not any(kind == "input" for kind in
                                                         instance.cell.directions.values()):
                unloaded_ties.add(net)

    # Nets that feed only spare cells, through buffers and inverters at most:
    # the clock leaves that the tree builds for the spare flops. The spares
    # are left out of the measures, so such nets look unobservable.
    spare_loaded = {net for instance in design.spares for pin, net in instance.pins.items()
                    if instance.cell.directions.get(pin) == "input"}
    spare_only = {net for net in spare_loaded if not design.loads.get(net)}
    grown = True
    while grown:
        grown = False
        for net in design.nets - spare_only:
            loads = design.loads.get(net, [])
            if not loads:
                continue
            outputs = []
            for instance, _ in loads:
                driven = [other for pin, other in instance.pins.items()
                          if instance.cell.directions.get(pin) == "output"]
                if single_input(instance) is None or len(driven) != 1:
                    break
                outputs.extend(driven)
            else:
                if all(other in spare_only for other in outputs):
                    spare_only.add(net)
                    grown = True

    for net in sorted(design.nets):
        if net in design.ports or net.startswith("@const") or net in waived or net in unloaded_ties:
            continue
        if net in spare_only and measures.co.get(net, NEVER)[0] == INF:
            continue
        seen = measures.co.get(net, NEVER)[0]
        if net not in design.drivers:
            findings.append(f"net {net} is undriven")
        elif seen == INF:
            findings.append(f"net {net} is unobservable in test mode (driver {driver_name(design, net)})")
        elif seen > args.co_max:
            findings.append(f"net {net} has CO {number(seen)}, above the bound {args.co_max}")

    rows = sram_pins(design, measures, chain_of)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    write_report(args.report, args, design, chains, measures, rows, waived, unloaded_ties, findings,
                 time.time() - start)

    print(f"testability: {len(design.instances)} cells, {len(design.nets)} nets, {len(chains)} chains, "
          f"{len(rows)} SRAM pins, report {args.report}")
    for finding in findings[:20]:
        print(f"testability: FAIL {finding}")
    if findings:
        print(f"testability: FAIL {len(findings)} findings")
        return 1
    print("testability: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        sys.exit(f"testability: FAIL {error}")
