#!/usr/bin/env python3
# ============================================================================
# plant_check_fault.py : broken netlists and layouts for the own checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def stop(message):
    sys.exit(f"plant_check_fault: {message}")


def need(path):
    if not Path(path).is_file():
        stop(f"missing input {path}")
    return Path(path).read_text()


# ---- netlist edits ---------------------------------------------------------

# One instance statement, its name escaped or plain
def statement(text, name):
    pattern = re.compile(r"(?<![\w$.\\\]])\\?" + re.escape(name) + r"\s+\(")
    found = [match.start() for match in pattern.finditer(text)]
    if len(found) != 1:
        stop(f"{len(found)} instances named {name}")
    start = text.rfind("\n", 0, found[0]) + 1
    end = text.index(";", found[0]) + 1
    return start, end


def pin_net(text, span, pin):
    match = re.compile(rf"\.{pin}\(\s*([^()]*?)\s*\)").search(text, *span)
    if not match:
        stop(f"no pin {pin} in '{text[span[0]:span[0] + 60].strip()}'")
    return match


def reconnect(text, name, pin, net):
    span = statement(text, name)
    match = pin_net(text, span, pin)
    return text[:match.start(1)] + net + text[match.end(1):], match.group(1)


def chain_members(chains_file):
    chains = []
    for line in need(chains_file).splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and not line.split()[0] == "lockup":
            chains[-1].append(line.strip().replace("\\", ""))
    return chains


def plant_scan_swap(text, chains):
    first, second = chains[2][len(chains[2]) // 7], chains[5][3 * len(chains[5]) // 7]
    text, first_net = reconnect(text, first, "SCD", "@SWAP@")
    text, second_net = reconnect(text, second, "SCD", first_net)
    text = text.replace("@SWAP@", second_net, 1)
    return text, f"scan-in of {first} (chain 2) and {second} (chain 5) swapped"


def plant_scan_cut(text, chains):
    flop = chains[3][len(chains[3]) // 2]
    text, _ = reconnect(text, flop, "SCD", "1'b0")
    return text, f"chain 3 cut at {flop}, its scan-in tied low"


def plant_lockup_phase(text, chains):
    latch = re.search(r"^\s*sg13g2_dll\w*\s+\\?(\S+)\s+\(", text, re.M)
    if not latch:
        stop("no lockup latch in the netlist")
    name = latch.group(1)
    text, clock = reconnect(text, name, "GATE_N", "fault_lockup_gate_n")
    inverter = f" sg13g2_inv_1 fault_lockup_inverter (.A({clock}), .Y(fault_lockup_gate_n));\n"
    end = text.rindex("endmodule")
    text = text[:end] + " wire fault_lockup_gate_n;\n" + inverter + text[end:]
    return text, f"lockup {name} opens in the high half of its clock"


def plant_reset_tie(text, _):
    flop = re.search(r"^\s*sg13g2_\w*df\w*\s+\\?(\S*u_in\.in_ready\S*)\s+\(", text, re.M)
    if not flop:
        stop("no in_ready flop in the netlist")
    text, _ = reconnect(text, flop.group(1), "RESET_B", "1'b1")
    return text, f"reset of {flop.group(1)} tied high"


def plant_gate_unknown(text, _):
    gate = re.search(r"^\s*sg13g2_slgcp_\d+\s+\\?(\S+)\s+\(", text, re.M)
    if not gate:
        stop("no clock gate in the netlist")
    text, _ = reconnect(text, gate.group(1), "GATE", "1'bx")
    return text, f"enable of {gate.group(1)} unknown"


# ---- DEF edits -------------------------------------------------------------

def components(text):
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        stop("no COMPONENTS section")
    return match


def rewrite_components(text, section, entries):
    body = ";".join(entries) + ";\n"
    return text[:section.start()] + f"COMPONENTS {len(entries)} ;" + body + text[section.end(1):]


def plant_spare_far(text, _):
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M)
    if not die:
        stop("no DIEAREA")
    middle = (int(die.group(1)) + int(die.group(2))) // 2
    section = components(text)
    entries = section.group(1).split(";")[:-1]
    kept = []
    for entry in entries:
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)", entry)
        if re.search(r"-\s+\S*spare", entry, re.I) and place and int(place.group(1)) < middle:
            continue
        kept.append(entry)
    if len(kept) == len(entries):
        stop("no spare cells in the west half of the DEF")
    return rewrite_components(text, section, kept), f"{len(entries) - len(kept)} spare cells of the west half removed"


def plant_decap_gap(text, _):
    section = components(text)
    entries = section.group(1).split(";")[:-1]
    removed = next((index for index, entry in enumerate(entries) if re.search(r"\ssg13g2_decap_8\s", entry)), None)
    swapped = next((index for index, entry in enumerate(entries) if re.search(r"\ssg13g2_decap_4\s", entry)), None)
    if removed is None or swapped is None:
        stop("no sg13g2_decap_8 and sg13g2_decap_4 in the DEF")
    names = entries[removed].split()[1], entries[swapped].split()[1]
    entries[swapped] = entries[swapped].replace(" sg13g2_decap_4 ", " sg13g2_fill_4 ")
    del entries[removed]
    return rewrite_components(text, section, entries), f"decap {names[0]} removed, decap {names[1]} made a filler"


def plant_layer_high(text, _):
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        stop("no NETS section")
    routed = re.compile(r"\+ ROUTED (\w+) (\(\s*-?\d+\s+-?\d+\s*\))")
    match = routed.search(text, nets.start(1), nets.end(1))
    if not match:
        stop("no routed signal net in the DEF")
    point = match.group(2)
    x, y = map(int, re.findall(r"-?\d+", point))
    extra = f" NEW TopMetal1 ( {x} {y} ) ( {x + 20000} * )\n"
    end = text.index(";", match.end())
    return text[:end] + extra + text[end:], "a signal net given a TopMetal1 segment"


def plant_keepout_wire(text, _):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        stop("no UNITS")
    dbu = int(units.group(1))
    monitor = re.search(r"^\s*-\s+u_procmon\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not monitor:
        stop("no placed u_procmon in the DEF")
    target = (int(monitor.group(1)) + 100 * dbu, int(monitor.group(2)) + 100 * dbu)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        stop("no NETS section")

    # The first straight wire of a signal net that the monitor does not join
    wire = re.compile(r"(ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    for statement in re.finditer(r"^\s*-\s+(\S+)[^;]*;", nets.group(1), re.M):
        body = statement.group(0)
        if "u_procmon" in body or "+ USE SIGNAL" not in body:
            continue
        match = wire.search(body)
        if match:
            break
    else:
        stop("no straight signal wire in the DEF")
    x, y = int(match.group(3)), int(match.group(4))
    shift_x, shift_y = target[0] - x, target[1] - y
    end_x = "*" if match.group(5) == "*" else str(int(match.group(5)) + shift_x)
    end_y = "*" if match.group(6) == "*" else str(int(match.group(6)) + shift_y)
    moved = f"{match.group(1)} {match.group(2)} ( {target[0]} {target[1]} ) ( {end_x} {end_y} )"
    start = nets.start(1) + statement.start() + match.start()
    end = nets.start(1) + statement.start() + match.end()
    what = (f"a {match.group(2)} wire of net {statement.group(1)} moved from ({x / dbu:.2f}, {y / dbu:.2f}) "
            f"to ({target[0] / dbu:.2f}, {target[1] / dbu:.2f}) um, over u_procmon")
    return text[:start] + moved + text[end:], what


PLANTERS = {
    "scan-swap":    plant_scan_swap,
    "scan-cut":     plant_scan_cut,
    "lockup-phase": plant_lockup_phase,
    "reset-tie":    plant_reset_tie,
    "gate-unknown": plant_gate_unknown,
    "spare-far":    plant_spare_far,
    "decap-gap":    plant_decap_gap,
    "layer-high":   plant_layer_high,
    "keepout-wire": plant_keepout_wire,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(PLANTERS))
    parser.add_argument("good")
    parser.add_argument("broken")
    parser.add_argument("--chains")
    args = parser.parse_args()

    text = need(args.good)
    chains = chain_members(args.chains) if args.chains else None
    if args.kind.startswith(("scan", "lockup")) and not chains:
        stop(f"{args.kind} needs --chains")
    text, what = PLANTERS[args.kind](text, chains)
    Path(args.broken).parent.mkdir(parents=True, exist_ok=True)
    Path(args.broken).write_text(text)
    print(f"plant_check_fault: {args.broken}: {what}")


if __name__ == "__main__":
    main()
