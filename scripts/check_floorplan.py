#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, scan and keep-out checks of the layout
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SOUTH_ROW    = ("u_model0", "u_model1", "u_model2")
SRAMS        = SOUTH_ROW + ("u_model3", "u_model4", "u_weight0", "u_weight1", "u_fifo_in", "u_fifo_out")
PAD_COUNT    = 77
CHAINS       = 8
CHAIN_SPREAD = 0.10
TOP_LAYER    = 5
LAYERS       = [f"Metal{level}" for level in range(1, TOP_LAYER + 1)]
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
NOT_COUNTED  = re.compile(r"sg13g2_(fill|decap)_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"ok    {message}")


def need(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: missing input {path}")
    return Path(path)


# ---- readers ---------------------------------------------------------------

def read_config(flow):
    values = {}
    for line in need(flow / "config.tcl").read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    for key in ("channel_min", "keepout_fraction", "models"):
        if key not in values:
            sys.exit(f"check_floorplan: config.tcl sets no {key}")
    return values


# Sizes of macros and sites, and the area that shapes of a macro (pins and
# obstructions) cover on each layer
def read_lef(path, sizes, obstructions):
    macro = None
    layer = None
    for line in need(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2:
            macro, layer = words[1], None
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif macro and words[0] == "RECT" and layer:
            x0, y0, x1, y1 = map(float, words[1:5])
            obstructions[macro][layer] += (x1 - x0) * (y1 - y0)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def unescape(name):
    return name.replace("\\", "")


def def_sections(path):
    text = need(path).read_text()
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = (int(match.group(1)), match.group(2)) if match else (0, "")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not (units and die and rows and sections["COMPONENTS"][1] and sections["NETS"][1]):
        sys.exit(f"check_floorplan: {path} lacks units, die, rows, components or nets")
    return sections, int(units.group(1)), [int(value) for value in die.groups()], rows


def read_components(section, dbu):
    declared, text = section
    components = {}
    for statement in text.split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            sys.exit(f"check_floorplan: unparsed component '{statement.strip()[:60]}'")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
        else:
            location = None
        components[name] = (master, location)
    if len(components) != declared:
        sys.exit(f"check_floorplan: read {len(components)} of {declared} components")
    return components


def read_nets(section, dbu):
    declared, text = section
    pins_of = {}
    net_of = {}
    segments = defaultdict(list)
    for statement in text.split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            sys.exit(f"check_floorplan: unparsed net '{statement.strip()[:60]}'")
        net, body = unescape(match.group(1)), match.group(2)
        connection_part = body.split("+")[0]
        pins = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_part)]
        pins_of[net] = pins
        for pin in pins:
            net_of[pin] = net
        for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", body)[1:]:
            segments[net] += path_pieces(net, path, dbu)
    if len(pins_of) != declared:
        sys.exit(f"check_floorplan: read {len(pins_of)} of {declared} nets")
    return pins_of, net_of, segments


# Wires, vias and patches of one routed path as (layer, corner, corner). A
# point's '*' repeats the coordinate before it, and a patch's RECT is
# offset from the point ahead of it.
def path_pieces(net, path, dbu):
    layer = path.split()[0]
    points = []
    pieces = []
    for match in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                             r"|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
        if match.group(1) is not None:
            if not points:
                sys.exit(f"check_floorplan: net {net} has a patch with no point")
            x, y = points[-1]
            left, bottom, right, top = (int(value) / dbu for value in match.group(1, 2, 3, 4))
            pieces.append((layer, (x + left, y + bottom), (x + right, y + top)))
            continue
        px, py = match.group(5, 6)
        if "*" in (px, py) and not points:
            sys.exit(f"check_floorplan: net {net} repeats a coordinate with no point before it")
        x = points[-1][0] if px == "*" else int(px) / dbu
        y = points[-1][1] if py == "*" else int(py) / dbu
        points.append((x, y))
    if not points:
        sys.exit(f"check_floorplan: unparsed routing of net {net} '{path.strip()[:60]}'")
    for start, end in zip(points, points[1:] or points):
        pieces.append((layer, start, end))
    return pieces


# ---- geometry --------------------------------------------------------------

def box_of(components, sizes, name):
    master, location = components[name]
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def find_one(components, label, predicate=None):
    pattern = re.compile(rf"(^|[./]){label}([./]|$)")
    found = [name for name, (master, _) in components.items()
             if pattern.search(name) and (predicate is None or predicate(master))]
    return found


# ============================================================================
# Checks
# ============================================================================

def check_settings(flow):
    found = 0
    for script in sorted(flow.glob("*.tcl")):
        for line in script.read_text().splitlines():
            if not line.strip().startswith("set_routing_layers"):
                continue
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
                found += 1
                if low not in LAYERS or high not in LAYERS:
                    fail(f"{script.name}: {kind} routing on {low}-{high}, outside Metal1-Metal{TOP_LAYER}")
                else:
                    passed(f"{script.name}: {kind} routing on {low}-{high}")
    if not found:
        fail("no set_routing_layers in the flow")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pads", default="doc/pads.csv")
    parser.add_argument("--platform")
    parser.add_argument("--sram")
    parser.add_argument("--procmon")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--plant-fault", nargs=2, metavar=("GOOD", "BROKEN"))
    parser.add_argument("--routed", action="store_true",
                        help="check only the keep-out, on a routed DEF whose every net must be wired")
    args = parser.parse_args()

    if args.plant_fault:
        plant_fault(*args.plant_fault)
        return 0
    for option in ("def_file", "platform", "sram", "procmon"):
        if getattr(args, option) is None:
            sys.exit(f"check_floorplan: --{option.replace('_file', '')} is required")

    flow = Path(args.flow)
    config = read_config(flow)
    channel = float(config["channel_min"])
    fraction = float(config["keepout_fraction"])
    models = int(config["models"])

    sizes = {}
    obstructions = defaultdict(lambda: defaultdict(float))
    platform = Path(args.platform)
    for lef in (platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", platform / "lef/sg13g2_io.lef",
                platform / "lef/bondpad_70x70.lef", Path(args.procmon) / "aubisque_procmon.lef"):
        read_lef(lef, sizes, obstructions)
    for words in ("1024x32", "512x32", "256x32"):
        read_lef(Path(args.sram) / f"lef/RM_IHPSG13_2P_{words}_c2_bm_bist.lef", sizes, obstructions)

    sections, dbu, die, rows = def_sections(args.def_file)
    components = read_components(sections["COMPONENTS"], dbu)
    pins_of, net_of, segments = read_nets(sections["NETS"], dbu)
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    if unknown:
        sys.exit(f"check_floorplan: no LEF size for {', '.join(unknown[:5])}")
    unplaced = [name for name, (_, location) in components.items() if location is None]
    if unplaced:
        fail(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    # ---- core and keep-out -------------------------------------------------

    if "CoreSite" not in sizes:
        sys.exit("check_floorplan: the technology LEF has no CoreSite")
    row_height = sizes["CoreSite"][1]
    row_boxes = []
    for x, y, _, count_x, _, step_x, _ in rows:
        x, y = int(x) / dbu, int(y) / dbu
        row_boxes.append((x, y, x + int(count_x) * int(step_x) / dbu, y + row_height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    side = core[2] - core[0]
    keepout_side = side * math.sqrt(fraction)
    keepout = (core[2] - keepout_side, core[3] - keepout_side, core[2], core[3])
    print(f"core {side:.2f} x {core[3] - core[1]:.2f} um, keep-out side {keepout_side:.1f} um")

    # ---- utilization -------------------------------------------------------

    cell_area = 0.0
    sram_area = 0.0
    std_cells = []
    for name, (master, location) in components.items():
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            sram_area += width * height
        elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            std_cells.append(name)
            if not NOT_COUNTED.match(master):
                cell_area += width * height
    free = side * (core[3] - core[1]) - keepout_side ** 2
    utilization = 100.0 * (cell_area + sram_area) / free
    text = (f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {sram_area:.0f} um2, "
            f"core less keep-out {free:.0f} um2)")
    if args.routed:
        print(text)
    elif abs(utilization - args.utilization) > args.tolerance:
        fail(f"{text}, target {args.utilization:.0f} +- {args.tolerance:.0f}%")
    else:
        passed(text)

    # ---- keep-out ----------------------------------------------------------

    inside = [name for name in std_cells if components[name][1] and overlaps(box_of(components, sizes, name), keepout)]
    if inside:
        fail(f"{len(inside)} standard cells in the keep-out, such as {inside[0]}")
    else:
        passed("no standard cell in the keep-out")

    procmon = find_one(components, "u_procmon")
    if len(procmon) != 1:
        fail("no single u_procmon")
        procmon_nets = set()
    else:
        box = box_of(components, sizes, procmon[0])
        if box[0] < keepout[0] - 1 or box[1] < keepout[1] - 1 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"u_procmon at {box} is not in the keep-out")
        else:
            passed("u_procmon sits in the keep-out")
        master = components[procmon[0]][0]
        width, height = sizes[master]
        for layer in LAYERS:
            if obstructions[master][layer] < 0.9 * width * height:
                fail(f"u_procmon leaves {layer} open to routing over the keep-out")
        procmon_nets = {net_of[pin] for pin in net_of if pin[0] == procmon[0]}
    crossing = [net for net, pieces in segments.items() if net not in procmon_nets and any(
        overlaps((min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]) + 1e-3, max(a[1], b[1]) + 1e-3), keepout)
        for _, a, b in pieces)]
    routed = sum(1 for pieces in segments.values() if pieces)
    if crossing:
        fail(f"{len(crossing)} signal nets routed in the keep-out, such as {crossing[0]}")
    else:
        passed(f"no signal routing in the keep-out ({routed} nets routed in this DEF)")
    high = [net for net, pieces in segments.items() if any(layer not in LAYERS for layer, _, _ in pieces)]
    if high:
        fail(f"{len(high)} signal nets routed above Metal{TOP_LAYER}, such as {high[0]}")

    # A net without wires would pass the keep-out unseen
    if args.routed:
        bare = [net for net, pins in pins_of.items() if len(pins) > 1 and not segments.get(net)]
        connected = sum(1 for pins in pins_of.values() if len(pins) > 1)
        if bare:
            fail(f"{len(bare)} of {connected} nets of two or more pins carry no wiring, such as {bare[0]}")
        else:
            passed(f"all {connected} nets of two or more pins are wired")
        return finish()

    # ---- macros ------------------------------------------------------------

    macro_failures = len(failures)
    macro_boxes = {}
    for label in SRAMS:
        if label == "u_model4" and models < 5:
            continue
        found = find_one(components, label, lambda master: master.startswith("RM_IHPSG13"))
        if len(found) != 1:
            fail(f"{len(found)} SRAMs match {label}")
            continue
        name = found[0]
        orient = components[name][1][2] if components[name][1] else None
        wanted = "FS" if label in SOUTH_ROW else "N"
        if orient != wanted:
            fail(f"{label} is {orient}, not {wanted} ({'MX' if wanted == 'FS' else 'R0'})")
        box = box_of(components, sizes, name)
        macro_boxes[label] = box
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"{label} leaves the core")
    macro_boxes["keep-out"] = keepout
    labels = sorted(macro_boxes)
    closest = None
    for index, first in enumerate(labels):
        for second in labels[index + 1:]:
            distance = gap(macro_boxes[first], macro_boxes[second])
            if closest is None or distance < closest[0]:
                closest = (distance, first, second)
            if distance < 0:
                fail(f"{first} and {second} overlap")
            elif distance < channel - 1e-3:
                fail(f"{first} and {second} are {distance:.1f} um apart, under {channel:.0f}")
    if len(failures) == macro_failures and closest:
        passed(f"{len(macro_boxes) - 1} SRAMs in the core as planned, "
               f"closest pair {closest[1]}/{closest[2]} at {closest[0]:.1f} um")

    # ---- pads --------------------------------------------------------------

    pad_names = [name for name, (master, _) in components.items()
                 if master.startswith("sg13g2_IOPad")]
    if len(pad_names) != PAD_COUNT:
        fail(f"{len(pad_names)} pads, not {PAD_COUNT}")
    else:
        passed(f"{PAD_COUNT} pads")
    pad_failures = len(failures)
    listed = defaultdict(list)
    pad_signals = []
    with open(need(args.pads), newline="") as handle:
        for row in csv.DictReader(handle):
            instance, pad_side = row["instance"], row["side"][:1].upper()
            pad_signals.append((row["signal"], instance))
            if instance not in components or components[instance][1] is None:
                fail(f"pad {instance} is not placed")
                continue
            box = box_of(components, sizes, instance)
            distances = {"S": box[1] - die[1] / dbu, "N": die[3] / dbu - box[3],
                         "W": box[0] - die[0] / dbu, "E": die[2] / dbu - box[2]}
            actual = min(distances, key=distances.get)
            if actual != pad_side:
                fail(f"pad {instance} is on side {actual}, listed on {pad_side}")
            listed[pad_side].append((int(row["order"]), instance, box))
    if sum(len(entries) for entries in listed.values()) != PAD_COUNT:
        fail(f"the pad list has {sum(len(entries) for entries in listed.values())} pads")
    for pad_side, entries in listed.items():
        entries.sort()
        axis = 0 if pad_side in "NS" else 1
        for (_, first, first_box), (_, second, second_box) in zip(entries, entries[1:]):
            if second_box[axis] <= first_box[axis]:
                fail(f"pads {first} and {second} are out of the listed order")
            if second_box[axis] - first_box[axis + 2] < 1.0:
                fail(f"pads {first} and {second} abut without a filler")
    if len(failures) == pad_failures:
        passed("pads on their listed sides, in the listed order, none abutting")

    # ---- scan chains -------------------------------------------------------

    scan_in = {row_signal: instance for row_signal, instance in pad_signals}
    check_chains(components, pins_of, net_of, scan_in)

    # ---- flow settings -----------------------------------------------------

    check_settings(flow)
    return finish()


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


def check_chains(components, pins_of, net_of, scan_in):
    def element_after(net, seen):
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in pins_of.get(current, []):
                master = components.get(comp, ("", None))[0]
                if pin == "SCD" or (master.startswith("sg13g2_dll") and pin == "D") or \
                   (re.search(r"(^|[./])u_scan_tail\d$", comp) and pin == "A"):
                    found.append((comp, pin))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = net_of.get((comp, "X")) or net_of.get((comp, "Y"))
                    if output:
                        queue.append(output)
        return found

    # A flop behind a clock gate is on the clock above the gate
    gate_input = {}
    for comp, (master, *_rest) in components.items():
        if master.startswith("sg13g2_slgcp") and (comp, "GCLK") in net_of:
            gate_input[net_of[(comp, "GCLK")]] = net_of.get((comp, "CLK"))

    def ungated(net):
        while net in gate_input:
            net = gate_input[net]
        return net

    lengths = []
    for chain in range(CHAINS):
        pad = scan_in.get(f"in_data[{chain}]")
        if (pad, "p2c") not in net_of:
            fail(f"chain {chain}: no in_data[{chain}] pad output")
            continue
        net = net_of[(pad, "p2c")]
        flops = []
        previous_clock = None
        latch_since = False
        seen = set()
        while True:
            after = element_after(net, seen)
            if len(after) != 1:
                fail(f"chain {chain}: {len(after)} scan elements after {flops[-1] if flops else 'the pad'}")
                break
            comp, pin = after[0]
            if pin == "A":
                if not re.search(rf"u_scan_tail{chain}$", comp):
                    fail(f"chain {chain} ends on {comp}")
                break
            master = components[comp][0]
            if master.startswith("sg13g2_dll"):
                latch_since = True
                net = net_of.get((comp, "Q"))
            else:
                clock = ungated(net_of.get((comp, "CLK")))
                if previous_clock and clock != previous_clock and not latch_since:
                    fail(f"chain {chain}: clock changes at {comp} without a lockup latch")
                previous_clock, latch_since = clock, False
                flops.append(comp)
                net = net_of.get((comp, "Q"))
            if net is None:
                fail(f"chain {chain}: {comp} drives no net")
                break
        if flops and "meta" in flops[-1]:
            fail(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        lengths.append(len(flops))
    if len(lengths) == CHAINS and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        text = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops"
        if spread > CHAIN_SPREAD:
            fail(f"{text}, {100 * spread:.1f}% apart")
        else:
            passed(text)
    scan_flops = sum(1 for master, _ in components.values() if master.startswith("sg13g2_sdf"))
    plain_flops = [name for name, (master, _) in components.items() if re.match(r"sg13g2_df", master)]
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if sum(lengths) != scan_flops:
        fail(f"chains hold {sum(lengths)} of {scan_flops} scan flops")


def plant_fault(good, broken):
    """Writes a copy of the DEF with u_fifo_out moved into the keep-out."""
    text = need(good).read_text()
    pattern = re.compile(r"(-\s+\S*u_fifo_out[./]\S*\s+RM_IHPSG13\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")
    match = pattern.search(text)
    if not match:
        sys.exit("check_floorplan: no u_fifo_out in the DEF to move")
    moved = int(match.group(4)) + 400000
    text = text[:match.start()] + f"{match.group(1)}{match.group(2)}{match.group(3)}{moved}" + text[match.end():]
    Path(broken).write_text(text)
    print(f"check_floorplan: wrote {broken} with u_fifo_out 400 um north, into the keep-out")


if __name__ == "__main__":
    sys.exit(main())
