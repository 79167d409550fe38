#!/usr/bin/env python3
# ============================================================================
# pinout.py : bond-pad table of the routed chip
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BOND_PREFIX = "IO_BOND_"
BOND_SIDE   = 70.0
SUPPLIES    = {"VDD": "core VDD/VSS", "VSS": "core VDD/VSS", "IOVDD": "I/O IOVDD/IOVSS", "IOVSS": "I/O IOVDD/IOVSS"}
SIDE_ORDER  = ["west", "south", "east", "north"]
COLUMNS     = ["pad", "signal", "direction", "instance", "cell", "side", "x_um", "y_um", "domain"]

NUMBERING = (
    "Pads are numbered counter-clockwise from the northernmost pad of the west side: "
    "down the west side, east along the south side, up the east side and west along the north side."
)
DOMAINS = (
    "Supply pads belong to the rail they feed. Signal pads are I/O cells, whose pad side runs from IOVDD/IOVSS."
)


def stop(message):
    sys.exit(f"pinout: {message}")


def read_def(path):
    if not Path(path).is_file():
        stop(f"missing input {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        stop(f"{path}: no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"{path}: no COMPONENTS section")
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                                         section.group(1), re.M):
        components[name] = (master, int(x) / scale, int(y) / scale)

    ports = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        stop(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        for x, y in re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry):
            ports.append((name.group(1), direction.group(1).lower() if direction else "",
                          use.group(1).lower() if use else "signal", int(x) / scale, int(y) / scale))
    return die, components, ports


def side_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pads(die, components, ports):
    rows = []
    for bond, (master, x, y) in components.items():
        if not bond.startswith(BOND_PREFIX):
            continue
        instance = bond[len(BOND_PREFIX):]
        if instance not in components:
            stop(f"bond pad {bond} has no pad cell {instance}")
        centre_x, centre_y = x + BOND_SIDE / 2, y + BOND_SIDE / 2
        matches = [port for port in ports if abs(port[3] - centre_x) < 0.5 and abs(port[4] - centre_y) < 0.5]
        if len(matches) != 1:
            stop(f"bond pad {bond} at ({centre_x}, {centre_y}) holds {len(matches)} ports")
        signal, direction, use, _, _ = matches[0]
        if use in ("power", "ground"):
            if signal not in SUPPLIES:
                stop(f"supply port {signal} of unknown domain")
            direction, domain = "supply", SUPPLIES[signal]
        else:
            domain = SUPPLIES["IOVDD"]
        rows.append({"signal": signal, "direction": direction, "instance": instance,
                     "cell": components[instance][0], "side": side_of(die, centre_x, centre_y),
                     "x_um": centre_x, "y_um": centre_y, "domain": domain})
    if not rows:
        stop("no bond pads")

    # Counter-clockwise from the north-west corner
    keys = {"west": lambda row: -row["y_um"], "south": lambda row: row["x_um"],
            "east": lambda row: row["y_um"], "north": lambda row: -row["x_um"]}
    ordered = []
    for side in SIDE_ORDER:
        ordered.extend(sorted((row for row in rows if row["side"] == side), key=keys[side]))
    for number, row in enumerate(ordered, 1):
        row["pad"] = number
    return ordered


def write_csv(rows, path, source):
    lines = [
        "# ============================================================================",
        f"# {path.name} : bond pads of the Aubisque die",
        "# ============================================================================",
        f"# Written by scripts/pinout.py from {source}.",
        f"# {NUMBERING}",
        f"# Coordinates are bond-pad centres in um, from the die's lower-left corner. {DOMAINS}",
        ",".join(COLUMNS),
    ]
    for row in rows:
        lines.append(",".join(f"{row[column]:.3f}" if column in ("x_um", "y_um") else str(row[column])
                              for column in COLUMNS))
    path.write_text("\n".join(lines) + "\n")


def write_rst(rows, path, source, die):
    headings = ["Pad", "Signal", "Dir", "Instance", "Cell", "Side", "x (um)", "y (um)", "Domain"]
    cells = [[str(row["pad"]), f"``{row['signal']}``", row["direction"], f"``{row['instance']}``", row["cell"],
              row["side"], f"{row['x_um']:.3f}", f"{row['y_um']:.3f}", row["domain"]] for row in rows]
    widths = [max(len(headings[index]), *(len(line[index]) for line in cells)) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    title = "Aubisque pinout"
    text = [
        ".. ===========================================================================",
        f".. {path.name} : bond pads of the Aubisque die",
        ".. ===========================================================================",
        f".. Written by scripts/pinout.py from {source}.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"The die is {die[2] - die[0]:g} um by {die[3] - die[1]:g} um and holds {len(rows)} bond pads, "
        "one in front of each pad cell. "
        f"{NUMBERING} Coordinates are bond-pad centres from the die's lower-left corner. {DOMAINS}",
        "",
        "The table lists every pad in that order.",
        "",
        rule,
        line(headings),
        rule,
    ]
    text.extend(line(values) for values in cells)
    text.append(rule)
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bond-pad table of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    die, components, ports = read_def(args.def_path)
    rows = pads(die, components, ports)
    write_csv(rows, Path(args.csv), args.def_path)
    write_rst(rows, Path(args.rst), args.def_path, die)
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDE_ORDER}
    print(f"pinout: {len(rows)} pads, " + ", ".join(f"{counts[side]} {side}" for side in SIDE_ORDER))


if __name__ == "__main__":
    main()
