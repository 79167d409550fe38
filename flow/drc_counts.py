# ============================================================================
# drc_counts.py : marker counts by rule and place from a DRC run
# ============================================================================

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TOP        = "aubisque"
CORNER     = "sg13g2_Corner"
SEAL_BAND  = 40.0
FINISHED   = "Total DRC Run time"
CRASHED    = "generated an exception"


def arguments():
    parser = argparse.ArgumentParser(description="Count DRC markers by rule and place.")
    parser.add_argument("--run", required=True, help="folder of the DRC run")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Bands measured from the die edge: the seal ring, the pad ring up to the
# inner edge of the corner cells, and the core ring and core inside it.
def bands(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"drc_counts: {gds} has no cell {TOP}")
    die = top.dbbox()
    corners = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == CORNER]
    if len(corners) != 4:
        sys.exit(f"drc_counts: {len(corners)} corner cells, expected 4")
    depth = max(min(box.right - die.left, die.right - box.left) for box in corners)

    def band(x, y):
        edge = min(x - die.left, die.right - x, y - die.bottom, die.top - y)
        return "seal" if edge < SEAL_BAND else "pads" if edge < depth else "inside"
    return band


def markers(report):
    root = ElementTree.parse(report).getroot()
    descriptions = {entry.findtext("name"): " ".join((entry.findtext("description") or "").split())
                    for entry in root.iterfind(".//categories/category")}
    found = collections.defaultdict(list)
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if points:
            xs, ys = zip(*points)
            found[rule].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
        else:
            found[rule].append(None)
    return found, descriptions


def main():
    args = arguments()
    run = Path(args.run)
    logs = [log.read_text(errors="replace") for log in sorted(run.glob("drc_run_*.log"))]
    if len(logs) != 1 or FINISHED not in logs[0]:
        sys.exit(f"drc_counts: no finished run in {run}")
    # A rule table that stopped leaves its rules out of the report.
    if CRASHED in logs[0]:
        sys.exit(f"drc_counts: a rule table stopped early; see the log in {run}")
    reports = sorted(run.glob("*_full.lyrdb")) or sorted(run.glob("*.lyrdb"))
    if len(reports) != 1:
        sys.exit(f"drc_counts: expected one report in {run}, found {len(reports)}")

    band = bands(args.gds)
    found, descriptions = markers(reports[0])
    lines = [f"{'rule':<24} {'markers':>8} {'seal':>6} {'pads':>6} {'inside':>6}  description"]
    for rule in sorted(found):
        places = collections.Counter(band(*point) if point else "inside" for point in found[rule])
        lines.append(f"{rule:<24} {len(found[rule]):>8} {places['seal']:>6} {places['pads']:>6} "
                     f"{places['inside']:>6}  {descriptions.get(rule, '')[:90]}")
    total = sum(len(points) for points in found.values())
    lines.append(f"drc: {len(found)} rules broken, {total} markers in {reports[0]}")
    lines.append("drc: FAIL" if found else "drc: PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if found:
        sys.exit(1)


if __name__ == "__main__":
    main()
