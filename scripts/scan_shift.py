#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : chain list and netlist for the shift simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS      = 8
SCAN_FLOP   = re.compile(r"sg13g2_sdf\w+")
LOCKUP      = re.compile(r"sg13g2_dl\w+")
SPARE       = re.compile(r"(^|[./])spare_\d+_")
INSTANCE    = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE      = re.compile(r"^\s*module\s+(\w+)", re.M)


def stop(message):
    sys.exit(f"scan_shift: {message}")


def need(path):
    if not Path(path).is_file():
        stop(f"missing input {path}")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


# ---- chain list ------------------------------------------------------------

def read_chains(path):
    chains = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        head = re.fullmatch(r"chain (\d+) length (\d+) in (\S+)", line.strip())
        if head:
            chains.append({"index": int(head.group(1)), "length": int(head.group(2)),
                           "scan_in": head.group(3), "flops": [], "lockups": [], "tail": None})
        elif not chains:
            stop(f"{path}:{number}: element before the first chain")
        elif words[0] == "lockup" and len(words) == 2:
            chains[-1]["lockups"].append(words[1])
        elif words[0] == "out" and len(words) == 2:
            chains[-1]["tail"] = plain(words[1])
        elif len(words) == 1 and line.startswith("  "):
            chains[-1]["flops"].append(plain(words[0]))
        else:
            stop(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")

    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        stop(f"{path} lists chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != f"in_data[{index}]":
            stop(f"chain {index} starts at {chain['scan_in']}, not in_data[{index}]")
        if chain["length"] != len(chain["flops"]):
            stop(f"chain {index} claims {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["tail"] is None or not chain["tail"].endswith(f"u_scan_tail{index}"):
            stop(f"chain {index} ends on {chain['tail']}, not u_scan_tail{index}")
    return chains


# ---- netlist ---------------------------------------------------------------

def read_instances(path):
    text = need(path).read_text()
    return {plain(name).strip(): master for master, name in INSTANCE.findall(text)
            if master not in ("module", "input", "output", "wire", "inout", "assign")}


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(need(path).read_text()))
    return names


def check_netlist(chains, instances):
    listed = set()
    for chain in chains:
        for flop in chain["flops"]:
            master = instances.get(flop)
            if master is None or not SCAN_FLOP.fullmatch(master):
                stop(f"chain {chain['index']}: {flop} is {master or 'missing'} in the netlist, not a scan flop")
            listed.add(flop)
        for latch in chain["lockups"]:
            master = instances.get(latch)
            if master is None or not LOCKUP.fullmatch(master):
                stop(f"chain {chain['index']}: lockup {latch} is {master or 'missing'} in the netlist")
    scan_flops = {name for name, master in instances.items() if SCAN_FLOP.fullmatch(master)}
    spares = {name for name in scan_flops - listed if SPARE.search(name)}
    stray = sorted(scan_flops - listed - spares)
    if stray:
        stop(f"{len(stray)} scan flops of the netlist are in no chain, such as {stray[0]}")
    lockups = sum(len(chain["lockups"]) for chain in chains)
    print(f"scan_shift: {len(listed)} scan flops and {lockups} lockup latches in {CHAINS} chains, "
          f"{len(spares)} spare flops outside them")


# Pad-ring cells without logic: fillers, corners and bond pads
PASSIVE = re.compile(r"sg13g2_(Filler|Corner)\w*|bondpad_\w+")


def passive_stubs(netlist, instances, known):
    text = netlist.read_text()
    stubs = []
    for master in sorted(set(instances.values()) - known):
        if not PASSIVE.fullmatch(master):
            stop(f"no simulation model for {master}")
        pins = sorted(set(re.findall(rf"^\s*{master}\s+\S+\s*\(([^;]*)\)\s*;", text, re.M)))
        names = sorted({name for body in pins for name in re.findall(r"\.(\w+)\s*\(", body)})
        ports = ", ".join(names)
        declarations = "".join(f"  inout {name};\n" for name in names)
        stubs.append(f"module {master}({ports});\n{declarations}endmodule\n")
    return stubs


# ---- bench include ---------------------------------------------------------

def escaped(name):
    return f"\\{name} "


def write_include(chains, path):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    lines = [f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};", ""]
    latches = [latch for chain in chains for latch in chain["lockups"]]
    for index, latch in enumerate(latches):
        pins = {pin: f"dut.{escaped(latch)}.{pin}" for pin in ("D", "Q")}
        lines.append(f"scan_lockup_monitor #(.OPEN_CHECK(PERIOD / 4)) lockup_{index} "
                     f"(.armed(armed), .clock(shift_clock), .d({pins['D']}), .q({pins['Q']}));")
    lines += ["", "task automatic check_lockups;"]
    for index, latch in enumerate(latches):
        lines.append(f"  lockup_verdict(\"{latch}\", lockup_{index}.opens, lockup_{index}.changes, "
                     f"lockup_{index}.late_changes, lockup_{index}.missed_opens);")
    lines += ["endtask", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    netlist = need(args.netlist)
    instances = read_instances(netlist)
    check_netlist(chains, instances)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stubs = passive_stubs(netlist, instances, defined_modules(args.models))
    (out / "physical_cells.v").write_text("".join(stubs))
    write_include(chains, out / "scan_shift_chains.svh")
    files = [str(Path(model).resolve()) for model in args.models]
    files += [str((out / "physical_cells.v").resolve()), str(netlist.resolve()), str(need(args.bench).resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift: bench include and file list in {out}")


if __name__ == "__main__":
    main()
