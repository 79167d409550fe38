#!/usr/bin/env python3
# ============================================================================
# check_final_layout.py : spare cells, decap fill and routing layers
# ============================================================================

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE_DISTANCE = 150.0
TOP_SIGNAL     = "Metal5"
FLOP           = re.compile(r"sg13g2_s?df\w+")
DECAP          = re.compile(r"sg13g2_decap_\w+")
FILLER         = re.compile(r"sg13g2_fill_\w+")
PAD_CELL       = re.compile(r"sg13g2_(IOPad|Filler|Corner)\w*|bondpad_\w+")
ORIENT_SWAP    = ("E", "W", "FE", "FW")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"ok    {message}")


def stop(message):
    sys.exit(f"check_final_layout: {message}")


def need(path):
    if path is None or not Path(path).is_file():
        stop(f"missing input {path}")
    return Path(path)


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================

class Library:
    def __init__(self):
        self.sizes = {}
        self.layers = []
        self.via_layers = {}

    def read(self, path):
        block = None
        for line in need(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()

            # Definitions have no ';' on their first line, references do
            opens = len(words) == 2 or (len(words) == 3 and words[2] == "DEFAULT")
            if keyword in ("MACRO", "SITE", "VIA", "LAYER") and opens and block is None:
                block = (keyword, words[1])
                if keyword == "LAYER" and words[1] not in self.layers:
                    self.layers.append(words[1])
                elif keyword == "VIA":
                    self.via_layers[words[1]] = set()
            elif block and keyword == "END" and len(words) > 1 and words[1] == block[1]:
                block = None
            elif block and block[0] in ("MACRO", "SITE") and keyword == "SIZE":
                self.sizes[block[1]] = (float(words[1]), float(words[3]))
            elif block and block[0] == "VIA" and keyword == "LAYER":
                self.via_layers[block[1]].add(words[1].rstrip(";"))


def read_library(args):
    library = Library()
    platform = Path(args.platform)
    paths = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef",
             platform / "lef/sg13g2_io.lef", platform / "lef/bondpad_70x70.lef",
             Path(args.procmon) / "aubisque_procmon.lef"]
    paths += sorted(Path(args.sram).glob("lef/RM_IHPSG13_2P_*_c2_bm_bist.lef"))
    for path in paths:
        library.read(path)
    return library


# ============================================================================
# DEF
# ============================================================================

class Layout:
    def __init__(self, path):
        self.text = need(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        if not units:
            stop(f"{path} has no UNITS")
        self.dbu = int(units.group(1))
        self.path = path

    def section(self, name, required=True):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", self.text, re.S | re.M)
        if not match:
            if required:
                stop(f"{self.path} has no {name} section")
            return 0, []
        statements = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
        if len(statements) != int(match.group(1)):
            stop(f"{self.path}: {name} declares {match.group(1)} and holds {len(statements)}")
        for statement in statements:
            if not statement.startswith("-"):
                stop(f"{self.path}: unparsed {name} entry '{statement[:60]}'")
        return int(match.group(1)), statements

    def rows(self):
        found = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", self.text, re.M)
        if not found:
            stop(f"{self.path} has no rows")
        rows = []
        for site, x, y, count_x, count_y, step_x, _ in found:
            if int(count_y) != 1:
                stop(f"{self.path}: a row of {count_y} sites upright")
            rows.append((site, int(x), int(y), int(count_x), int(step_x)))
        return rows

    def components(self, library):
        _, statements = self.section("COMPONENTS")
        components = {}
        for statement in statements:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                stop(f"unparsed component '{statement[:60]}'")
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            if master not in library.sizes:
                stop(f"no LEF size for {master}")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if not place:
                stop(f"component {name} is not placed")
            width, height = library.sizes[master]
            width, height = round(width * self.dbu), round(height * self.dbu)
            if place.group(4) in ORIENT_SWAP:
                width, height = height, width
            x, y = int(place.group(2)), int(place.group(3))
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            components[name] = {"master": master, "box": (x, y, x + width, y + height),
                                "halo": tuple(int(value) for value in halo.groups()) if halo else None}
        return components

    def connections(self):
        """Net of each component pin, from the signal nets."""
        _, statements = self.section("NETS")
        pins = {}
        for statement in statements:
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                stop(f"unparsed net '{statement[:60]}'")
            net, rest = unescape(match.group(1)), match.group(2)
            head = rest.split("+", 1)[0]
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[(unescape(component), pin)] = net
        return pins

    def placement_blockages(self):
        _, statements = self.section("BLOCKAGES", required=False)
        boxes = []
        for statement in statements:
            if not statement.startswith("- PLACEMENT"):
                continue
            if re.search(r"\+\s+(SOFT|PARTIAL)", statement):
                continue
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x0, y0, x1, y1 = map(int, rect)
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return boxes


# ============================================================================
# Spare cells
# ============================================================================

def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_positions(path):
    positions = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split(",") != ["cluster", "x_um", "y_um", "cells"]:
        stop(f"{path} lacks the header cluster,x_um,y_um,cells")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            positions[fields[0]] = (float(fields[1]), float(fields[2]), set(fields[3].split()))
        except (IndexError, ValueError):
            stop(f"{path}:{number}: unparsed line '{line[:60]}'")
    return positions


def check_spares(layout, library, args):
    components = layout.components(library)
    pattern = re.compile(args.spare_pattern)
    dbu = layout.dbu
    members = defaultdict(list)
    flops = {}
    for name, item in components.items():
        spare = pattern.search(name)
        if spare:
            members[spare.group(1)].append((name, centre(item["box"])))
        elif FLOP.fullmatch(item["master"]):
            flops[name] = centre(item["box"])
    if not flops:
        stop("no flops in the layout")
    if not members:
        fail(f"no spare cells in {layout.path} (names matching '{args.spare_pattern}')")
        return

    # Cluster centre: the mean of its cells' centres
    clusters = {}
    for cluster, cells in members.items():
        clusters[cluster] = (sum(x for _, (x, _) in cells) / len(cells) / dbu,
                             sum(y for _, (_, y) in cells) / len(cells) / dbu)
    sizes = sorted(len(cells) for cells in members.values())
    print(f"{sum(sizes)} spare cells in {len(clusters)} clusters of {sizes[0]} to {sizes[-1]} cells, "
          f"{len(flops)} flops")

    positions = read_positions(args.positions)
    unlisted = sorted(set(clusters) - set(positions))
    missing = sorted(set(positions) - set(clusters))
    moved = sorted(cluster for cluster in set(clusters) & set(positions)
                   if math.dist(clusters[cluster], positions[cluster][:2]) > 0.01 + 1 / dbu
                   or positions[cluster][2] != {name for name, _ in members[cluster]})
    if unlisted or missing or moved:
        fail(f"{args.positions} disagrees with the layout: {len(unlisted)} clusters unlisted, "
             f"{len(missing)} listed and absent, {len(moved)} with other cells or centre, "
             f"such as {(unlisted + missing + moved)[0]}")
    else:
        passed(f"{len(positions)} clusters of {args.positions} as in the layout")

    # A spare logic cell is unused while its inputs sit on its cluster's tie
    # nets and its output drives nothing
    pins = layout.connections()
    unused = defaultdict(list)
    used = defaultdict(list)
    for cluster, cells in members.items():
        for name, _ in cells:
            master = components[name]["master"]
            if master.startswith("sg13g2_tie"):
                continue
            nets = {pin: net for (component, pin), net in pins.items() if component == name}
            inputs = [net for pin, net in nets.items() if pin not in ("Y", "Q", "CLK")]
            if not inputs:
                stop(f"spare cell {name} has no connected input in the NETS section")
            if all(re.fullmatch(r"spare_\d+_tie_\w+_net", net) for net in inputs) and not {"Y", "Q"} & set(nets):
                unused[cluster].append(name)
            else:
                used[cluster].append(name)
    for cluster in sorted(used, key=lambda name: int(re.sub(r"\D", "", name))):
        print(f"cluster {cluster} used: {' '.join(sorted(used[cluster]))}; "
              f"unused: {' '.join(sorted(unused[cluster])) or 'none'}")
    print(f"{sum(len(cells) for cells in used.values())} spare cells used in {len(used)} clusters, "
          f"{sum(len(cells) for cells in unused.values())} unused")

    for what, candidates in (("a spare cluster", clusters),
                             ("a cluster with unused cells", {name: clusters[name] for name in unused})):
        if not candidates:
            fail(f"no {what[2:]}")
            continue
        distances = []
        for name, (x, y) in flops.items():
            x, y = x / dbu, y / dbu
            nearest = min(candidates, key=lambda cluster: math.dist((x, y), candidates[cluster]))
            distances.append((math.dist((x, y), candidates[nearest]), name, nearest))
        distances.sort(reverse=True)
        worst, name, cluster = distances[0]
        print(f"worst flop {name} at {worst:.1f} um from {what} ({cluster} at "
              f"{candidates[cluster][0]:.1f}, {candidates[cluster][1]:.1f})")
        over = [entry for entry in distances if entry[0] > args.limit]
        if over:
            fail(f"{len(over)} flops farther than {args.limit:.0f} um from {what}, worst {worst:.1f} um")
            for distance, flop, _ in over[:10]:
                print(f"      {flop} {distance:.1f} um")
        else:
            passed(f"every flop within {args.limit:.0f} um of {what}, worst {worst:.1f} um")


# ============================================================================
# Decap and filler
# ============================================================================

FREE, CELL, BLOCKED, DECAP_SITE, FILLER_SITE = range(5)


def check_decap(layout, library, args):
    components = layout.components(library)
    rows = layout.rows()
    dbu = layout.dbu
    decap_widths = sorted(width for name, (width, _) in library.sizes.items() if DECAP.fullmatch(name))
    if not decap_widths:
        stop("the cell LEF has no decap cells")
    smallest = round(decap_widths[0] * dbu)

    site_names = {site for site, *_ in rows}
    if len(site_names) != 1 or not site_names <= set(library.sizes):
        stop(f"rows of sites {sorted(site_names)}, not one site with a LEF size")
    height = round(library.sizes[site_names.pop()][1] * dbu)
    sites = {}
    by_y = defaultdict(list)
    for index, (_, x, y, count, step) in enumerate(rows):
        sites[index] = bytearray(count)
        by_y[y].append(index)
    row_ys = sorted(by_y)

    # Marks the sites under a box, counting those already taken
    def paint(box, code, check=False):
        taken = 0
        for y in row_ys[bisect.bisect_right(row_ys, box[1] - height):]:
            if y >= box[3]:
                break
            for index in by_y[y]:
                _, x, _, count, step = rows[index]
                first = max(0, (box[0] - x) // step)
                last = min(count, -(-(box[2] - x) // step))
                if first >= last:
                    continue
                row = sites[index]
                if check:
                    taken += sum(1 for value in row[first:last] if value not in (FREE, BLOCKED))
                row[first:last] = bytes([code]) * (last - first)
        return taken

    for box in layout.placement_blockages():
        paint(box, BLOCKED)
    counts = defaultdict(int)
    for item in components.values():
        if item["halo"]:
            left, bottom, right, top = item["halo"]
            x0, y0, x1, y1 = item["box"]
            paint((x0 - left, y0 - bottom, x1 + right, y1 + top), BLOCKED)
    for item in components.values():
        if not (DECAP.fullmatch(item["master"]) or FILLER.fullmatch(item["master"])):
            paint(item["box"], CELL)
    overlaps = 0
    for item in components.values():
        if DECAP.fullmatch(item["master"]):
            overlaps += paint(item["box"], DECAP_SITE, check=True)
            counts["decap"] += 1
        elif FILLER.fullmatch(item["master"]):
            overlaps += paint(item["box"], FILLER_SITE, check=True)
            counts["filler"] += 1

    # ---- free sites and filler runs --------------------------------------------

    tally = defaultdict(int)
    empty_examples = []
    wide_runs = []
    widest = 0
    for index, row in sites.items():
        _, x, y, count, step = rows[index]
        for code in range(5):
            tally[code] += row.count(code)
        for match in re.finditer(rb"\x00+", bytes(row)):
            if len(empty_examples) < 5:
                empty_examples.append(f"({(x + match.start() * step) / dbu:.2f}, {y / dbu:.2f}) "
                                      f"{len(match.group(0))} sites")
        for match in re.finditer(rb"\x04+", bytes(row)):
            width = len(match.group(0)) * step
            widest = max(widest, width)
            if width >= smallest:
                wide_runs.append(f"({(x + match.start() * step) / dbu:.2f}, {y / dbu:.2f}) {width / dbu:.2f} um")

    free = tally[FREE] + tally[DECAP_SITE] + tally[FILLER_SITE]
    print(f"{len(rows)} rows, {sum(tally.values())} sites: {tally[CELL]} under cells, {tally[BLOCKED]} blocked, "
          f"{free} free")
    print(f"{counts['decap']} decap cells on {tally[DECAP_SITE]} sites, {counts['filler']} filler cells on "
          f"{tally[FILLER_SITE]} sites, widest filler run {widest / dbu:.2f} um, smallest decap "
          f"{smallest / dbu:.2f} um")
    if tally[FREE]:
        fail(f"{tally[FREE]} free sites hold neither decap nor filler, such as {'; '.join(empty_examples)}")
    else:
        passed("every free site is covered")
    if wide_runs:
        fail(f"{len(wide_runs)} filler runs as wide as a decap cell, such as {'; '.join(wide_runs[:5])}")
    else:
        passed(f"filler only in gaps narrower than {smallest / dbu:.2f} um")
    if overlaps:
        fail(f"decap or filler on {overlaps} sites already taken")
    if counts["decap"] == 0:
        fail("no decap cells")


# ============================================================================
# Routing layers
# ============================================================================

ROUTE_LAYER = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)")
SHAPE_LAYER = re.compile(r"\+\s+(?:RECT|POLYGON)\s+(\S+)")
VIA_USE     = re.compile(r"\)\s+([A-Za-z_][^\s()]*)")
NOT_VIAS    = {"RECT", "MASK", "VIRTUAL", "NEW", "DO"}


def via_layers(layout, library):
    layers = {name: set(found) for name, found in library.via_layers.items()}
    _, statements = layout.section("VIAS", required=False)
    for statement in statements:
        name = statement.split()[1]
        found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        layers[name] = set(found.groups()) if found else set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement))
        if not layers[name]:
            stop(f"unparsed via '{statement[:60]}'")
    return layers


def wiring_layers(body, vias):
    used = defaultdict(int)
    routing = body.split("+", 1)[1] if "+" in body else ""
    for layer in ROUTE_LAYER.findall(routing) + SHAPE_LAYER.findall(routing):
        used[layer] += 1
    for via in VIA_USE.findall(routing):
        if via in NOT_VIAS:
            continue
        if via not in vias:
            stop(f"unknown via {via}")
        for layer in vias[via]:
            used[layer] += 1
    return used


def check_layers(layout, library, args):
    vias = via_layers(layout, library)
    if TOP_SIGNAL not in library.layers:
        stop(f"the technology LEF has no {TOP_SIGNAL}")
    above = set(library.layers[library.layers.index(TOP_SIGNAL) + 1:])
    known = set(library.layers)
    components = {}
    for statement in layout.section("COMPONENTS")[1]:
        words = statement.split()
        components[unescape(words[1])] = words[2]

    high = defaultdict(list)
    routed = defaultdict(int)
    per_layer = defaultdict(lambda: defaultdict(int))
    bond = 0
    for section in ("NETS", "SPECIALNETS"):
        for statement in layout.section(section)[1]:
            name = unescape(statement.split()[1])
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            use = use.group(1) if use else "SIGNAL"
            kind = "supply" if use in ("POWER", "GROUND") else ("clock" if use == "CLOCK" else "signal")
            used = wiring_layers(statement, vias)
            unknown = set(used) - known
            if unknown:
                stop(f"net {name} uses unknown layers {sorted(unknown)}")
            if not used:
                continue
            routed[kind] += 1
            for layer, count in used.items():
                per_layer[kind][layer] += count
            if kind == "supply" or not (set(used) & above):
                continue

            # A bond pad's connection to its pad cell belongs to the pad ring
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
            cells = [components.get(unescape(cell), "") for cell, _ in pins if cell != "PIN"]
            if section == "SPECIALNETS" and cells and all(PAD_CELL.fullmatch(cell) for cell in cells):
                bond += 1
                continue
            high[kind].append(f"{name} ({', '.join(sorted(set(used) & above))})")

    for kind in ("signal", "clock", "supply"):
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer[kind].items(),
                                                                          key=lambda item: library.layers.index(item[0])))
        print(f"{routed[kind]} routed {kind} nets: {layers or 'no wiring'}")
    if bond:
        print(f"{bond} bond-pad connections above {TOP_SIGNAL}, counted with the pad ring")
    if routed["signal"] == 0:
        fail(f"no routed signal nets in {layout.path}")
    for kind in ("signal", "clock"):
        if high[kind]:
            fail(f"{len(high[kind])} {kind} nets wired above {TOP_SIGNAL}, such as {'; '.join(high[kind][:5])}")
        elif routed[kind]:
            passed(f"{kind} wiring within Metal1-{TOP_SIGNAL}")
    if routed["clock"] == 0:
        fail("no routed clock nets")


CHECKS = {"spares": check_spares, "decap": check_decap, "layers": check_layers}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--procmon", required=True)
    parser.add_argument("--positions")
    parser.add_argument("--spare-pattern", default=r"(?:^|[./])(spare_\d+)_")
    parser.add_argument("--limit", type=float, default=SPARE_DISTANCE)
    args = parser.parse_args()

    if args.check == "spares" and not args.positions:
        stop("the spare check needs --positions")
    library = read_library(args)
    layout = Layout(args.def_file)
    CHECKS[args.check](layout, library, args)
    if failures:
        print(f"check_final_layout {args.check}: {len(failures)} failed")
        return 1
    print(f"check_final_layout {args.check}: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
