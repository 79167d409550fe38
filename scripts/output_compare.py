#!/usr/bin/env python3
# ============================================================================
# output_compare.py : chip outputs of a patched copy against the sources
# ============================================================================

import argparse
import collections
import concurrent.futures
import difflib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

OUTPUT_PORT = re.compile(r"^\s*output\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def fail(message):
    print(f"output-compare: {message}")
    sys.exit(1)


def chip_outputs(top_file, top):
    text = Path(top_file).read_text()
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no port list of module {top} in {top_file}")
    ports = []
    for line in header.group(1).splitlines():
        match = OUTPUT_PORT.match(line)
        if match:
            width = 1 if not match.group(1) else int(match.group(2)) - int(match.group(3)) + 1
            ports.append((match.group(4), width))
        elif re.search(r"\boutput\b", line):
            fail(f"output declaration not understood: {line.strip()}")
    if not ports:
        fail(f"module {top} declares no outputs")
    return ports


def trace_module(instance, ports, probes, probe_clock):
    signals = ", ".join(f"{instance}.{name}" for name, _ in ports)
    lines = [
        "module output_trace;",
        "",
        f"  wire [{sum(width for _, width in ports) - 1}:0] pins = {{{signals}}};",
        "",
        "  integer pin_file;",
        "  integer probe_file;",
        "  integer edge_count = 0;",
        "  string  path;",
        "",
        "  initial begin",
        '    void\'($value$plusargs("trace=%s", path));',
        '    pin_file = $fopen(path, "w");',
        '    void\'($value$plusargs("probe=%s", path));',
        '    probe_file = $fopen(path, "w");',
        "  end",
        "",
        "  // every change of any output, with its time",
        '  always @(pins) $fwrite(pin_file, "%0t %b\\n", $time, pins);',
    ]
    if probes:
        lines += [
            "",
            "  // probed signals at each edge of their clock, where they change",
            f"  wire [{len(probes) * 64 - 1}:0] probed = {{{', '.join(f'64{chr(39)}({probe})' for probe in probes)}}};",
            f"  logic [{len(probes) * 64 - 1}:0] last_probed;",
            "",
            f"  always @(posedge {probe_clock}) begin",
            "    edge_count = edge_count + 1;",
            "    if (probed !== last_probed) begin",
            '      $fwrite(probe_file, "%0d %h\\n", edge_count, probed);',
            "    end",
            "    last_probed = probed;",
            "  end",
        ]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def copy_sources(files, folder, patch):
    source_dir = folder / "rtl"
    source_dir.mkdir()
    copied = []
    for name in files:
        target = source_dir / Path(name).name
        if target.exists():
            fail(f"two sources named {target.name}")
        shutil.copyfile(name, target)
        copied.append(target)
    if patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(folder), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copied


def run_one(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    verdicts = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()
                if VERDICT.match(line.strip())]
    if not verdicts:
        return status, None
    return status, "FAIL" if any("FAIL" in verdict for verdict in verdicts) else "PASS"


def read_trace(path):
    if not path.exists():
        return None
    return path.read_text().splitlines()


def first_difference(original, patched, ports):
    for index in range(max(len(original), len(patched))):
        left = original[index] if index < len(original) else "end of run"
        right = patched[index] if index < len(patched) else "end of run"
        if left != right:
            return describe(left, right, ports)
    return None


def describe(left, right, ports):
    if " " not in left or " " not in right:
        return f"{left} against {right}"
    left_time, left_bits = left.split()
    right_time, right_bits = right.split()
    if left_time != right_time:
        return f"change at {int(left_time) / 1000:.3f} ns against {int(right_time) / 1000:.3f} ns"
    names = []
    position = 0
    for name, width in ports:
        if left_bits[position:position + width] != right_bits[position:position + width]:
            names.append(f"{name} {left_bits[position:position + width]} against "
                         f"{right_bits[position:position + width]}")
        position += width
    return f"at {int(left_time) / 1000:.3f} ns: " + ", ".join(names)


def probe_shift(original, patched):
    if original == patched:
        return "same"
    left = [line.split() for line in original]
    right = [line.split() for line in patched]

    # Changes to the same value, paired in order, and their edge shifts
    matcher = difflib.SequenceMatcher(None, [value for _, value in left], [value for _, value in right],
                                      autojunk=False)
    shifts = collections.Counter()
    paired_left = set()
    paired_right = set()
    for block in matcher.get_matching_blocks():
        for index in range(block.size):
            shifts[int(right[block.b + index][0]) - int(left[block.a + index][0])] += 1
            paired_left.add(block.a + index)
            paired_right.add(block.b + index)
    lone = [int(left[index][0]) for index in range(len(left)) if index not in paired_left]
    lone += [int(right[index][0]) for index in range(len(right)) if index not in paired_right]
    parts = [f"{count} {'change' if count == 1 else 'changes'} "
             f"{'the same' if shift == 0 else f'{abs(shift)} edge(s) ' + ('earlier' if shift < 0 else 'later')}"
             for shift, count in sorted(shifts.items(), key=lambda item: -item[1])]
    if lone:
        parts.append(f"{len(lone)} without a partner (edges {min(lone)} to {max(lone)})")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Runs the bench on the sources and on a patched copy and "
                                     "compares every chip output.")
    parser.add_argument("--design", required=True, help="design description with sources, bench and runs")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {bench_top}, {trace_top}, {plusargs} and {log}")
    parser.add_argument("--library", nargs="*", default=[], help="cell models, read as a library")
    parser.add_argument("--instance", default="dut", help="the chip's instance in the bench")
    parser.add_argument("--probe", nargs="*", default=[], help="signals that the patch must move")
    parser.add_argument("--probe-clock", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    runs = bench["plusargs"]
    period = design["clocks"][0]["period_ns"]
    top_file = next((name for name in design["files"] if Path(name).stem == design["top"]), None)
    if top_file is None:
        fail(f"no source file for the top {design['top']}")
    ports = chip_outputs(top_file, design["top"])
    if args.probe and not args.probe_clock:
        fail("probes need --probe-clock")

    # ---- copies ----
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    variants = {"original": None, "patched": args.patch}
    trace_file = out / "output_trace.sv"
    out.mkdir(parents=True)
    instance = f"{bench['top']}.{args.instance}"
    probes = [f"{instance}.{probe}" for probe in args.probe]
    probe_clock = f"{instance}.{args.probe_clock}" if args.probe_clock else ""
    trace_file.write_text(trace_module(instance, ports, probes, probe_clock))
    # The original runs on the sources in place, the patched copy beside them
    lists = {}
    for variant, patch in variants.items():
        (out / variant).mkdir()
        if patch:
            sources = copy_sources(design["files"], out / variant, patch)
        else:
            sources = [Path(name) for name in design["files"]]
        file_list = out / variant / "files.f"
        entries = [f"-v {Path(name).resolve()}" for name in args.library]
        entries += [str(name.resolve()) for name in sources]
        entries += [str(Path(name).resolve()) for name in bench["files"]]
        entries.append(str(trace_file.resolve()))
        file_list.write_text("\n".join(entries) + "\n")
        lists[variant] = file_list
    originals = {Path(name).name: Path(name) for name in design["files"]}
    changed = [name.name for name in (out / "patched" / "rtl").iterdir()
               if name.read_bytes() != originals[name.name].read_bytes()]
    if not changed:
        fail(f"{args.patch} changes no source")

    # ---- runs ----
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, plusargs in enumerate(runs, start=1):
            for variant in variants:
                folder = out / variant
                extra = f"{plusargs} +period_ns={period} +trace={folder}/run{number}.trace " \
                        f"+probe={folder}/run{number}.probe"
                command = args.simulator.format(files=lists[variant], bench_top=bench["top"],
                                                trace_top="output_trace", plusargs=extra,
                                                log=f"{folder}/run{number}.log")
                jobs[(number, variant)] = pool.submit(run_one, command, folder / f"run{number}.log",
                                                      args.timeout)
    results = {key: job.result() for key, job in jobs.items()}

    # ---- comparison ----
    report = [f"Patch {args.patch}, changing {', '.join(sorted(changed))}",
              f"Outputs compared at every change: {', '.join(name for name, _ in ports)}",
              ""]
    broken = []
    differing = []
    probe_moves = 0
    for number, plusargs in enumerate(runs, start=1):
        status, verdict = results[(number, "original")]
        patched_status, patched_verdict = results[(number, "patched")]
        original = read_trace(out / "original" / f"run{number}.trace")
        patched = read_trace(out / "patched" / f"run{number}.trace")
        if verdict != "PASS" or status != 0:
            broken.append(f"run {number} ({plusargs}): the sources end with {verdict or 'no verdict'}, "
                          f"exit {status}")
            continue
        if patched_verdict is None:
            broken.append(f"run {number} ({plusargs}): the patched copy ends with no verdict, "
                          f"exit {patched_status}")
            continue
        if not original or patched is None:
            broken.append(f"run {number} ({plusargs}): no output trace")
            continue
        difference = first_difference(original, patched, ports)
        line = f"run {number:2d}  {plusargs:<72s}  bench {verdict} / {patched_verdict}  " \
               f"{len(original):6d} changes  "
        if difference:
            differing.append(number)
            line += f"DIFFER {difference}"
        else:
            line += "same"
        if probes:
            moved = probe_shift(read_trace(out / "original" / f"run{number}.probe") or [],
                                read_trace(out / "patched" / f"run{number}.probe") or [])
            if moved != "same":
                probe_moves += 1
            line += f"  probe: {moved}"
        report.append(line)

    report.append("")
    if broken:
        report += broken
        verdict_line = f"output-compare: {len(broken)} run(s) could not be judged"
    elif probes and probe_moves == 0:
        verdict_line = "output-compare: the patch moved no probed signal in any run"
    elif differing:
        verdict_line = f"output-compare: outputs differ in {len(differing)} of {len(runs)} runs " \
                       f"({', '.join(str(number) for number in differing)})"
    else:
        verdict_line = f"output-compare: outputs the same in all {len(runs)} runs"
    report.append(verdict_line)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if verdict_line.endswith(f"all {len(runs)} runs") else 1)


if __name__ == "__main__":
    main()
