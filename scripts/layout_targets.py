#!/usr/bin/env python3
# ============================================================================
# layout_targets.py : routing, cell, scan and spare targets
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import cell_classes
import check_final_layout as final_layout

SPARE      = re.compile(r"(spare_\d+)_[a-z_]+")
TIE        = re.compile(r"sg13g2_tie(hi|lo)")
OUTPUTS    = {"X", "Y", "Q", "Q_N"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}

# ---- global router report lines ---------------------------------------------

ROUTER         = re.compile(r"\[(?:INFO|WARNING|ERROR) GRT-\d+\] (.*)")
ITERATION      = re.compile(r"Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges, "
                            r"(\d+) edges short of tracks\.")
OVER_ADJUST    = re.compile(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.")
TABLE_START    = re.compile(r"Final congestion report:")
TABLE_TOTAL    = re.compile(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
TIGHTEST       = re.compile(r"Tightest area (\(\S+, \S+\) \(\S+, \S+\)) um: (\d+)% of what detailed routing can fill; "
                            r"([\d.]+)% of the die is above 100%\.")
OVERFLOW_WORDS = re.compile(r"overflow|\btracks\b|exceed", re.I)
FILL_WORDS     = re.compile(r"tightest|routing can fill|fills with", re.I)

results = {}


class Unreadable(Exception):
    pass


# Targets with a row of their own in the pending list, by target name, and
# the misses printed open under such a row
pending = {}
opened = []


def report(name, passed, text):
    if not passed and name in pending:
        print(f"OPEN  {name}: {text}; pending: {pending.pop(name)}")
        results[name] = True
        opened.append(name)
        return
    results[name] = passed
    print(f"{'ok   ' if passed else 'FAIL '} {name}: {text}")


# Rows keyed layout-targets:RELEASE:TARGET, the target's name with
# underscores for spaces
def read_pending(path, release):
    for line in Path(path).read_text().splitlines():
        key, _, reason = line.partition(" ")
        fields = key.split(":")
        if len(fields) == 3 and fields[0] == "layout-targets" and fields[1] == release:
            pending[fields[2].replace("_", " ")] = reason.strip()


def detail(text):
    print(f"      {text}")


def need(path, what):
    if path is None:
        raise Unreadable(f"no {what} given")
    if not Path(path).is_file():
        raise Unreadable(f"{what} {path} is missing")
    return Path(path)


# Runs one group of targets. Where an input cannot be read, or the reading
# breaks, each target of the group not yet judged fails. The imported
# readers stop with SystemExit.
def run(names, check, *inputs):
    try:
        check(*inputs)
    except (Exception, SystemExit) as error:
        message = error.code if isinstance(error, SystemExit) else error
        if not isinstance(error, (Unreadable, OSError, SystemExit)):
            message = f"{type(error).__name__}: {error}"
        for name in names:
            if name not in results:
                report(name, False, str(message))


# ============================================================================
# Global route
# ============================================================================

# Overflow and tightest-area reports of a route log, in log order. Where
# nothing overflows the router goes quiet: its iteration lines stop short of
# zero, and only the total of its congestion table gives the 0. A total that
# repeats the report before it adds nothing, and one that contradicts the
# route's closing line stops the check. Lines of any other wording that
# speak of overflow or fill are kept as unknown.
def read_route_log(path):
    lines = need(path, "route log").read_text(errors="replace").splitlines()
    overflow, tightest, unknown = [], [], []
    closing = None
    for number, line in enumerate(lines, 1):
        message = ROUTER.search(line)
        if not message:
            continue
        text = message.group(1).strip()
        if found := ITERATION.fullmatch(text):
            overflow.append((number, int(found.group(1)), int(found.group(2)), int(found.group(3))))
        elif found := OVER_ADJUST.fullmatch(text):
            overflow.append((number, int(found.group(2)), int(found.group(1)), 0))
            closing = number
        elif found := TIGHTEST.fullmatch(text):
            tightest.append((number, found.group(1), int(found.group(2)), found.group(3)))
        elif TABLE_START.fullmatch(text):
            for offset, row in enumerate(lines[number:number + 15], number + 1):
                if found := TABLE_TOTAL.fullmatch(row.strip()):
                    tracks = int(found.group(1))
                    if overflow and overflow[-1][1] == tracks:
                        break
                    if overflow and overflow[-1][0] == closing:
                        raise Unreadable(f"{path}:{offset}: the congestion table gives {tracks} tracks against "
                                         f"{overflow[-1][1]} on line {closing}")
                    overflow.append((offset, tracks, 0 if tracks == 0 else None, None))
                    break
            else:
                raise Unreadable(f"{path}:{number}: congestion table without a Total row")
        elif OVERFLOW_WORDS.search(text) or FILL_WORDS.search(text):
            unknown.append((number, text))
    return overflow, tightest, unknown


# The last report of one kind, unless a line of unknown wording follows it
def last_report(reports, unknown, words, what, path):
    after = reports[-1][0] if reports else 0
    later = [(number, text) for number, text in unknown if number > after and words.search(text)]
    if later:
        number, text = later[-1]
        raise Unreadable(f"{path}:{number}: unknown {what} wording '{text[:80]}'")
    if not reports:
        raise Unreadable(f"{path} holds no {what} line of the global router")
    return reports[-1]


def check_overflow(args, overflow, unknown):
    number, tracks, edges, short = last_report(overflow, unknown, OVERFLOW_WORDS, "overflow", args.route_log)
    where = "edges not given" if edges is None else f"{edges:,} gcell edges"
    if short is not None:
        where += f", {short:,} short of tracks"
    report("final overflow", tracks <= args.overflow_max,
           f"{tracks:,} tracks on {where} (at most {args.overflow_max:,} tracks), "
           f"{Path(args.route_log).name} line {number}")


def check_fill(args, tightest, unknown):
    number, box, percent, above = last_report(tightest, unknown, FILL_WORDS, "tightest area", args.route_log)
    report("routing fill", percent <= args.fill_max,
           f"tightest area {box} um at {percent}% of what detailed routing can fill, {above}% of the die "
           f"above 100% (at most {args.fill_max}%), {Path(args.route_log).name} line {number}")


def check_route(args):
    overflow, tightest, unknown = read_route_log(args.route_log)
    run(["final overflow"], check_overflow, args, overflow, unknown)
    run(["routing fill"], check_fill, args, tightest, unknown)


# ============================================================================
# Cell counts
# ============================================================================

def check_cells(args):
    need(args.def_file, "DEF")
    counts = cell_classes.classify(args.def_file)
    hold = counts["hold buffers"]
    total = sum(counts.values())
    if total == 0:
        raise Unreadable(f"{args.def_file} holds no standard cells")
    report("hold buffers", hold <= args.hold_max, f"{hold:,} (at most {args.hold_max:,})")
    report("standard cells without fill and decap", total <= args.cells_max,
           f"{total:,} (at most {args.cells_max:,})")


# ============================================================================
# Layout: flops and spare cells
# ============================================================================

class Layout:
    def __init__(self, args):
        need(args.def_file, "DEF")
        library = final_layout.read_library(args)
        layout = final_layout.Layout(args.def_file)
        self.dbu = layout.dbu
        self.components = layout.components(library)
        self.pins = layout.connections()
        self.flop_masters = sorted({item["master"] for item in self.components.values()
                                    if final_layout.FLOP.fullmatch(item["master"])})
        self.read_spares()

        # Functional flops: all but the spare flops still in their spare state
        self.flops = {}
        for name, item in self.components.items():
            if not final_layout.FLOP.fullmatch(item["master"]):
                continue
            if SPARE.fullmatch(name) and name not in self.used_cells:
                continue
            self.flops[name] = self.centre(name)
        if not self.flops:
            raise Unreadable(f"{args.def_file} holds no functional flops")

    def centre(self, name):
        x, y = final_layout.centre(self.components[name]["box"])
        return x / self.dbu, y / self.dbu

    # A spare cell is unused while its inputs sit on its own cluster's tie
    # nets and its output drives nothing. The clock pin of a spare flop
    # always joins a functional clock, so it decides nothing. A spare tie is
    # used once its net reaches a cell outside its cluster.
    def read_spares(self):
        on_cell = defaultdict(dict)
        on_net = defaultdict(list)
        for (component, pin), net in self.pins.items():
            on_cell[component][pin] = net
            on_net[net].append(component)
        self.members = defaultdict(list)
        for name in self.components:
            if found := SPARE.fullmatch(name):
                self.members[found.group(1)].append(name)
        if not self.members:
            raise Unreadable("no spare cells (instances named spare_<n>_<kind>) in the layout")

        self.used = defaultdict(list)
        for cluster, cells in self.members.items():
            tie_net = re.compile(rf"{cluster}_tie_\w+_net")
            for name in cells:
                nets = on_cell[name]
                if TIE.fullmatch(self.components[name]["master"]):
                    loads = {other for net in nets.values() for other in on_net[net]}
                    used = any(not other.startswith(cluster + "_") for other in loads)
                else:
                    inputs = [net for pin, net in nets.items() if pin not in OUTPUTS | CLOCK_PINS]
                    used = (not inputs or not all(tie_net.fullmatch(net) for net in inputs)
                            or bool(OUTPUTS & set(nets)))
                if used:
                    self.used[cluster].append(name)
        self.used_cells = {name for cells in self.used.values() for name in cells}


# ============================================================================
# Scan chains
# ============================================================================

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(need(path, "chain list").read_text().splitlines(), 1):
        if found := re.fullmatch(r"chain (\d+) length (\d+) in \S+", line):
            if current is not None:
                raise Unreadable(f"{path}:{number}: chain {current} has no out line")
            current = int(found.group(1))
            if current in chains:
                raise Unreadable(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"length": int(found.group(2)), "flops": []}
        elif re.fullmatch(r"  lockup \S+", line) and current is not None:
            continue
        elif found := re.fullmatch(r"  (\S+)", line):
            if current is None:
                raise Unreadable(f"{path}:{number}: flop outside a chain")
            chains[current]["flops"].append(found.group(1).replace("\\", ""))
        elif re.fullmatch(r"out \S+", line) and current is not None:
            if len(chains[current]["flops"]) != chains[current]["length"]:
                raise Unreadable(f"{path}:{number}: chain {current} lists {len(chains[current]['flops'])} flops "
                                 f"for length {chains[current]['length']}")
            current = None
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line[:60]}'")
    if current is not None:
        raise Unreadable(f"{path}: chain {current} has no out line")
    if not chains:
        raise Unreadable(f"{path} lists no chains")
    return chains


def check_scan(args, layout):
    chains = read_chains(args.chains)
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    unknown = [flop for flop in listed if flop not in layout.components
               or not final_layout.FLOP.fullmatch(layout.components[flop]["master"])]
    if unknown:
        raise Unreadable(f"{len(unknown)} flops of {args.chains} are not flops of the layout, such as {unknown[0]}")
    if len(set(listed)) != len(listed):
        raise Unreadable(f"{len(listed) - len(set(listed))} flops of {args.chains} sit in two places")

    lengths = [len(chain["flops"]) for chain in chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report("scan chains", len(chains) == args.chain_count and spread <= args.chain_spread_max,
           f"{len(chains)} chains of {min(lengths):,} to {max(lengths):,} flops, spread {spread:.1%} "
           f"({args.chain_count} chains, spread at most {args.chain_spread_max:.0%})")

    outside = sorted(set(layout.flops) - set(listed))
    spare = [flop for flop in outside if SPARE.fullmatch(flop)]
    report("flops outside the scan chains", len(outside) <= args.outside_max,
           f"{len(outside):,} of {len(layout.flops):,}, {len(spare)} of them "
           f"used spare flops (at most {args.outside_max}; masters {', '.join(layout.flop_masters)})")
    for flop in outside[:10]:
        detail(flop)


# ============================================================================
# Spare clusters
# ============================================================================

def check_spares(args, layout):
    positions = final_layout.read_positions(need(args.spares, "spare positions"))
    centres = {cluster: tuple(sum(layout.centre(name)[axis] for name in cells) / len(cells) for axis in (0, 1))
               for cluster, cells in layout.members.items()}
    differ = sorted(cluster for cluster in set(positions) | set(centres)
                    if cluster not in positions or cluster not in centres
                    or positions[cluster][2] != set(layout.members[cluster])
                    or math.dist(positions[cluster][:2], centres[cluster]) > 0.01 + 1 / layout.dbu)
    if differ:
        raise Unreadable(f"{args.spares} disagrees with the layout on {len(differ)} clusters, such as {differ[0]}")

    unused = {cluster: centres[cluster] for cluster in positions if cluster not in layout.used}
    report("spare clusters with every cell unused", len(positions) - len(unused) <= args.used_clusters_max,
           f"{len(unused)} of {len(positions)} (at most {args.used_clusters_max} with a used cell)")
    for cluster in sorted(layout.used, key=lambda name: int(name.split("_")[1])):
        detail(f"{cluster} used: {' '.join(sorted(layout.used[cluster]))}")

    if not unused:
        raise Unreadable("no spare cluster is wholly unused")
    distances = []
    for flop, point in layout.flops.items():
        nearest = min(unused, key=lambda cluster: math.dist(point, unused[cluster]))
        distances.append((math.dist(point, unused[nearest]), flop, nearest))
    worst = max(distances)
    far = [entry for entry in distances if entry[0] > args.spare_reach]
    report("flop reach to a wholly unused cluster", not far,
           f"{len(distances) - len(far):,} of {len(distances):,} flops within {args.spare_reach:g} um, "
           f"worst {worst[0]:.1f} um ({worst[1]} to {worst[2]})")
    for distance, flop, cluster in sorted(far, reverse=True)[:10]:
        detail(f"{flop} {distance:.1f} um from {cluster}")


def check_layout(args):
    layout = Layout(args)
    run(["scan chains", "flops outside the scan chains"], check_scan, args, layout)
    run(["spare clusters with every cell unused", "flop reach to a wholly unused cluster"],
        check_spares, args, layout)


# ============================================================================
# Main
# ============================================================================

def arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Check the layout targets of a final layout.")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--route-log", help="log of the route stage")
    parser.add_argument("--chains", help="scan chain list of the layout")
    parser.add_argument("--spares", help="spare cluster positions (CSV)")
    parser.add_argument("--platform", default=f"{flow_home}/platforms/ihp-sg13g2")
    parser.add_argument("--sram", default=f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram")
    parser.add_argument("--procmon", default="build/procmon")
    parser.add_argument("--pending", help="pending list whose layout-targets rows leave a miss open")
    parser.add_argument("--release", choices=("r12", "r13", "r14"), help="release name of the pending rows")

    limits = parser.add_argument_group("limits")
    limits.add_argument("--overflow-max", type=int, default=10, help="tracks")
    limits.add_argument("--fill-max", type=int, default=100, help="percent of what detailed routing can fill")
    limits.add_argument("--hold-max", type=int, default=1500)
    limits.add_argument("--cells-max", type=int, default=33500)
    limits.add_argument("--chain-count", type=int, default=8)
    limits.add_argument("--chain-spread-max", type=float, default=0.10, help="(max - min) / max")
    limits.add_argument("--outside-max", type=int, default=0, help="flops outside the chains")
    limits.add_argument("--used-clusters-max", type=int, default=0)
    limits.add_argument("--spare-reach", type=float, default=150.0, help="um, centre to centre")
    return parser.parse_args()


def main():
    args = arguments()
    if args.pending:
        if not args.release:
            sys.exit("layout_targets: --pending needs --release")
        read_pending(need(args.pending, "pending list"), args.release)
    run(["final overflow", "routing fill"], check_route, args)
    run(["hold buffers", "standard cells without fill and decap"], check_cells, args)
    run(["scan chains", "flops outside the scan chains", "spare clusters with every cell unused",
         "flop reach to a wholly unused cluster"], check_layout, args)

    # A pending row under which nothing fails must go
    for name in pending:
        report(f"pending row {name}", False, "the target is met or unknown, so its row must be removed")
    failed = list(results.values()).count(False)
    if failed:
        print(f"layout_targets: {failed} failed")
    elif opened:
        print(f"layout_targets: passed, {len(opened)} open")
    else:
        print("layout_targets: all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
