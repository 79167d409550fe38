#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : kit antenna deck, diodes counted per metal level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_FOLDER = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
RATIO_LIMIT = 200.0
RATIO_STAND = 220.0
TIME_LIMIT  = 5400


def arguments():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck with diodes judged per metal level.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="aubisque")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--report-only", action="store_true", help="judge an earlier run's report")
    parser.add_argument("--plant-fault", action="store_true",
                        help="write to --gds a gate on a large Metal1 plate with no diode, then check it")
    return parser.parse_args()


# ---- broken input ---------------------------------------------------------------

# A transistor gate joined by its poly and a contact to a 20 x 20 um Metal1
# plate: a ratio of about 6,000 with no diode anywhere on the net.
def plant_fault(gds, top):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    shapes = {
        (1, 0): [(0.0, 0.0, 1.0, 0.5)],                     # Activ
        (5, 0): [(0.4, -0.2, 0.53, 1.2), (0.3, 1.0, 0.8, 1.5)],   # GatPoly over it, to a landing
        (6, 0): [(0.46, 1.16, 0.62, 1.32)],                 # Cont on the landing
        (8, 0): [(0.0, 1.0, 20.0, 21.0)],                   # Metal1 plate
    }
    for (number, datatype), boxes in shapes.items():
        index = layout.layer(number, datatype)
        for box in boxes:
            cell.shapes(index).insert(db.DBox(*box))
    layout.write(str(gds))


# ---- deck ---------------------------------------------------------------------

# The kit's deck decides diode protection once, on the net joined through
# TopMetal2, so a gate whose driver is reached only on a higher metal counts
# as protected while it is charged from the lower ones. The copy below takes
# the diode into each level's ratio instead: a level's metal counts only when
# no diode is joined at that level, and the single flag is held at zero.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area"),
]


def strict_deck(out):
    source = (DECK_FOLDER / "antenna.drc").read_text()
    for old, new in EDITS:
        if source.count(old) != 1:
            sys.exit(f"antenna_strict: the kit's deck holds '{old}' {source.count(old)} times, expected once")
        source = source.replace(old, new)

    folder_line = re.compile(r"^(\s*)script_dir = .*$", re.MULTILINE)
    if len(folder_line.findall(source)) != 1:
        sys.exit("antenna_strict: the kit's deck has no single script_dir line")
    source = folder_line.sub(lambda match: f"{match.group(1)}script_dir = '{DECK_FOLDER}'", source)

    # The ratio goes into each marker, so that a report tells how far over
    source = source.replace(
        "ant_b.output(", "ant_b.evaluate(\"put('ratio', value('#{ratio}'))\", {}, true).output(")

    deck = out / "antenna_strict.drc"
    deck.write_text(source)
    return deck


# ---- run ----------------------------------------------------------------------

def run(deck, gds, top, out):
    report = out / "antenna_strict.lyrdb"
    log = out / "antenna_strict.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"antenna_strict: the deck ran past {TIME_LIMIT} s")
    print(f"antenna_strict: deck ran {time.time() - start:.0f} s, exit {status}")
    if status != 0 or not report.exists():
        sys.exit(f"antenna_strict: the deck failed (exit {status}); see {log}")
    return report


# ---- report -------------------------------------------------------------------

def judge(report):
    root = ElementTree.parse(report).getroot()
    categories = [entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")]
    if not any(name.startswith("Ant.") for name in categories):
        sys.exit(f"antenna_strict: {report} has no antenna rule")

    over = []
    standing = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        values = [value.text or "" for value in item.iterfind("values/value")]
        text = " ".join(values)
        ratio = re.search(r"\[#ratio\] float: ([-0-9.e+]+)", text)
        shape = next((value for value in values if value.startswith(("polygon", "box"))), "")
        points = re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shape)
        if not points:
            sys.exit(f"antenna_strict: a marker of {rule} has no shape: {text[:120]}")
        x = sum(float(px) for px, _ in points) / len(points)
        y = sum(float(py) for _, py in points) / len(points)
        figure = float(ratio.group(1)) if ratio else None
        entry = (rule, x, y, figure)
        if figure is not None and figure <= RATIO_STAND:
            standing.append(entry)
        else:
            over.append(entry)

    # The worst twenty of each verdict
    for verdict, entries in (("over", over), ("stands", standing)):
        ranked = sorted(entries, key=lambda entry: -(entry[3] if entry[3] is not None else float("inf")))
        for rule, x, y, figure in ranked[:20]:
            shown = f"{figure:.1f}" if figure is not None else "unknown"
            print(f"  {rule:22s} at ({x:9.2f}, {y:9.2f})  ratio {shown:>8s}  {verdict}")
        if len(ranked) > 20:
            print(f"  ... and {len(ranked) - 20} more that {'are over' if verdict == 'over' else 'stand'}")
    print(f"antenna_strict: {len(over)} markers over a ratio of {RATIO_STAND:.0f} (or of unknown ratio), "
          f"{len(standing)} between {RATIO_LIMIT:.0f} and {RATIO_STAND:.0f}")
    return not over


def main():
    args = arguments()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    if args.plant_fault:
        plant_fault(gds, args.top)
    if not gds.exists():
        sys.exit(f"antenna_strict: {gds} is missing")

    if args.report_only:
        report = out / "antenna_strict.lyrdb"
        if not report.exists():
            sys.exit(f"antenna_strict: {report} is missing")
    else:
        report = run(strict_deck(out), gds, args.top, out)

    if judge(report):
        print("ANTENNA PASS")
    else:
        print("ANTENNA FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
