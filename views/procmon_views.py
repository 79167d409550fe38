#!/usr/bin/env python3
# ============================================================================
# procmon_views.py : process-monitor placeholder views from one side length
# ============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

CELL      = "aubisque_procmon"
GENERATOR = "views/procmon_views.py"

# ---- grids (nm) ---------------------------------------------------------------

GRID        = 5
SITE_WIDTH  = 480
ROW_HEIGHT  = 3780
TRACK_PITCH = 3360          # common multiple of the 0.42 and 0.48 um track pitches

# ---- layers (layer, datatype) -------------------------------------------------

BOUNDARY = (189, 4)
DRAWING, PIN, FILL, LABEL = 0, 2, 22, 25
LAYERS = {
    "Activ":   1,
    "GatPoly": 5,
    "Metal1":  8,
    "Metal2":  10,
    "Metal3":  30,
    "Metal4":  50,
    "Metal5":  67,
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
OBSTRUCTED = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

# ---- signal pins: Metal2, south edge -----------------------------------------

PIN_LAYER  = "Metal2"
PIN_WIDTH  = 300
PIN_LENGTH = 1200
PIN_NOTCH  = 1000
SIGNALS = [
    # name       direction  track  antenna
    ("enable",  "INPUT",   12,    "ANTENNAGATEAREA 0.06"),
    ("osc_out", "OUTPUT",  14,    "ANTENNADIFFAREA 0.4"),
]

# ---- supply combs: Metal5 -----------------------------------------------------

SUPPLY_LAYER = "Metal5"
STRIPE_WIDTH = 10000
STRIPE_PITCH = 40000
STRIPE_EDGE  = 2000
COMB_GAP     = 2000
OBS_GAP      = 300

# ---- fill (nm) ----------------------------------------------------------------

FEOL_EDGE      = 2000
METAL_EDGE     = 1000
FILL_CLEARANCE = 1000
FEOL_PITCH     = (5200, 5600)
ACTIV_BOX      = (0, 0, 4600, 3000)
GATPOLY_BOX    = (200, 3600, 4400, 5000)
METAL_PITCH    = (5200, 5200)
METAL_SQUARE   = {"Metal1": 3600, "Metal2": 3600, "Metal3": 3600, "Metal4": 3600, "Metal5": 3000}

# ---- corners ------------------------------------------------------------------

# Leakage is an estimate for a stopped ring and divider, until the real cell lands.
CORNERS = [
    # name                volts  celsius  leakage_pw
    ("slow_1p08V_125C",   1.08,  125,     60000.0),
    ("typ_1p20V_25C",     1.20,  25,      5000.0),
    ("fast_1p32V_m40C",   1.32,  -40,     1500.0),
]
ENABLE_CAPACITANCE = 0.004
OUTPUT_CAPACITANCE = 0.002
MAX_CAPACITANCE    = 0.3
MAX_TRANSITION     = 1.5


def banner(comment, name, text):
    rule = comment + " " + "=" * (78 - len(comment))
    return f"{rule}\n{comment} {name} : {text}\n{rule}\n"


def snap(value_nm, step_nm):
    return int(round(value_nm / step_nm)) * step_nm


def um(value_nm):
    return f"{value_nm / 1000:.3f}"


# ============================================================================
# Floorplan
# ============================================================================

def floorplan(side_um):
    width = snap(side_um * 1000, SITE_WIDTH)
    height = snap(side_um * 1000, ROW_HEIGHT)
    outline = db.Box(0, 0, width, height)

    # signal pins
    signals = []
    for name, direction, track, antenna in SIGNALS:
        centre = track * TRACK_PITCH
        box = db.Box(centre - PIN_WIDTH // 2, 0, centre + PIN_WIDTH // 2, PIN_LENGTH)
        signals.append((name, direction, antenna, box))
    if signals[-1][3].right + 2 * PIN_NOTCH > width - STRIPE_EDGE:
        sys.exit(f"side {side_um} um is too small for the signal pins")

    # supply combs
    count = (height - 2 * STRIPE_EDGE - STRIPE_WIDTH) // STRIPE_PITCH + 1
    count -= count % 2
    if count < 2:
        sys.exit(f"side {side_um} um is too small for the supply combs")
    span = (count - 1) * STRIPE_PITCH + STRIPE_WIDTH
    first = snap((height - span) // 2, GRID)
    rows = [(first + k * STRIPE_PITCH, first + k * STRIPE_PITCH + STRIPE_WIDTH) for k in range(count)]

    west = STRIPE_EDGE
    east = width - STRIPE_EDGE
    vdd = [db.Box(west, rows[0][0], west + STRIPE_WIDTH, rows[-2][1])]
    vdd += [db.Box(west, bottom, east - STRIPE_WIDTH - COMB_GAP, top) for bottom, top in rows[0::2]]
    vss = [db.Box(east - STRIPE_WIDTH, rows[1][0], east, rows[-1][1])]
    vss += [db.Box(west + STRIPE_WIDTH + COMB_GAP, bottom, east, top) for bottom, top in rows[1::2]]

    return {
        "outline": outline,
        "signals": signals,
        "supplies": [("VDD", "POWER", vdd), ("VSS", "GROUND", vss)],
    }


def drawn(plan, layer):
    region = db.Region()
    if layer == PIN_LAYER:
        for _, _, _, box in plan["signals"]:
            region.insert(box)
    if layer == SUPPLY_LAYER:
        for _, _, boxes in plan["supplies"]:
            for box in boxes:
                region.insert(box)
    return region.merged()


def notches(plan):
    region = db.Region()
    for _, _, _, box in plan["signals"]:
        region.insert(box.enlarged(PIN_NOTCH, PIN_NOTCH))
    return region.merged() & db.Region(plan["outline"])


# ============================================================================
# Fill
# ============================================================================

def tiles(allowed, pitch, box):
    frame = allowed.bbox()
    left, bottom, right, top = box
    region = db.Region()
    for y in range(frame.bottom, frame.top - top + 1, pitch[1]):
        for x in range(frame.left, frame.right - right + 1, pitch[0]):
            region.insert(db.Box(x + left, y + bottom, x + right, y + top))
    return region.inside(allowed)


def fill(plan):
    outline = db.Region(plan["outline"])
    shapes = {}

    # Activ and GatPoly
    feol = outline.sized(-FEOL_EDGE)
    shapes["Activ"] = tiles(feol, FEOL_PITCH, ACTIV_BOX)
    shapes["GatPoly"] = tiles(feol, FEOL_PITCH, GATPOLY_BOX)

    # Metal1 to Metal5
    for layer in METALS:
        allowed = outline.sized(-METAL_EDGE) - drawn(plan, layer).sized(FILL_CLEARANCE)
        if layer == PIN_LAYER:
            allowed -= notches(plan).sized(FILL_CLEARANCE // 2)
        side = METAL_SQUARE[layer]
        shapes[layer] = tiles(allowed, METAL_PITCH, (0, 0, side, side))
    return shapes


# ============================================================================
# Density
# ============================================================================

def kit_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
    if not path.is_file():
        sys.exit(f"missing {path}")
    return json.loads(path.read_text())["drc_rules"]


def limits(rules, layer):
    if layer == "Activ":
        low = [rules["AFil_g"], rules["AFil_g2"]]
        high = [rules["AFil_g1"], rules["AFil_g3"]]
    elif layer == "GatPoly":
        low, high = [rules["GFil_g"]], [1.0]
    else:
        prefix = "M1" if layer == "Metal1" else "Mn"
        low = [rules[prefix + "_j"], rules["MFil_h"]]
        high = [rules[prefix + "_k"], rules["MFil_k"]]
    return max(float(value) for value in low), min(float(value) for value in high)


def densities(plan, shapes):
    # The fill is uniform, so the whole-cell figure stands for every window, and
    # it is held to the tighter of the global and the window limits.
    rules = kit_rules()
    area = plan["outline"].area()
    table = []
    for layer in LAYERS:
        covered = (shapes[layer] + drawn(plan, layer)).merged().area()
        low, high = limits(rules, layer)
        table.append((layer, covered / area, low, high))
    return table


# ============================================================================
# Writers
# ============================================================================

def write_gds(plan, shapes, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(CELL)

    top.shapes(layout.layer(*BOUNDARY)).insert(plan["outline"])
    for layer, number in LAYERS.items():
        top.shapes(layout.layer(number, FILL)).insert(shapes[layer])

    # pins and labels
    for name, _, _, box in plan["signals"]:
        number = LAYERS[PIN_LAYER]
        for datatype in (DRAWING, PIN):
            top.shapes(layout.layer(number, datatype)).insert(box)
        top.shapes(layout.layer(number, LABEL)).insert(db.Text(name, db.Trans(box.center())))
    for name, _, boxes in plan["supplies"]:
        number = LAYERS[SUPPLY_LAYER]
        comb = db.Region()
        for box in boxes:
            comb.insert(box)
        comb.merge()
        for datatype in (DRAWING, PIN):
            top.shapes(layout.layer(number, datatype)).insert(comb)
        for box in boxes[1:]:
            top.shapes(layout.layer(number, LABEL)).insert(db.Text(name, db.Trans(box.center())))

    options = db.SaveLayoutOptions()
    options.gds2_libname = CELL
    layout.write(str(path), options)


def obstruction(plan, layer):
    region = db.Region(plan["outline"])
    if layer == PIN_LAYER:
        region -= notches(plan)
    if layer == SUPPLY_LAYER:
        region -= drawn(plan, layer).sized(OBS_GAP)
    boxes = [polygon.bbox() for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()]
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def write_lef(plan, path):
    outline = plan["outline"]
    lines = [banner("#", path.name, f"placeholder abstract, generated by {GENERATOR}").rstrip("\n"),
             "",
             "VERSION 5.7 ;",
             'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;',
             "",
             f"MACRO {CELL}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {CELL} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {um(outline.width())} BY {um(outline.height())} ;",
             "  SYMMETRY X Y ;"]

    # signal pins
    for name, direction, antenna, box in plan["signals"]:
        lines += [f"  PIN {name}",
                  f"    DIRECTION {direction} ;",
                  "    USE SIGNAL ;",
                  f"    {antenna} LAYER {PIN_LAYER} ;",
                  "    PORT",
                  f"      LAYER {PIN_LAYER} ;",
                  f"        RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;",
                  "    END",
                  f"  END {name}"]

    # supply pins
    for name, use, boxes in plan["supplies"]:
        lines += [f"  PIN {name}",
                  "    DIRECTION INOUT ;",
                  f"    USE {use} ;",
                  "    PORT",
                  f"      LAYER {SUPPLY_LAYER} ;"]
        lines += [f"        RECT {um(b.left)} {um(b.bottom)} {um(b.right)} {um(b.top)} ;" for b in boxes]
        lines += ["    END", f"  END {name}"]

    # obstructions
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {um(b.left)} {um(b.bottom)} {um(b.right)} {um(b.top)} ;"
                  for b in obstruction(plan, layer)]
    lines += ["  END", f"END {CELL}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(plan, corner, path):
    name, volts, celsius, leakage = corner
    area = plan["outline"].area() / 1e6
    text = f"""/* ============================================================================
   {path.name} : placeholder timing view, generated by {GENERATOR}
   ============================================================================ */

library ({CELL}_{name}) {{
  delay_model              : table_lookup ;
  time_unit                : "1ns" ;
  voltage_unit             : "1V" ;
  current_unit             : "1uA" ;
  leakage_power_unit       : "1pW" ;
  pulling_resistance_unit  : "1kohm" ;
  capacitive_load_unit (1, pf) ;

  nom_process              : 1 ;
  nom_voltage              : {volts:.2f} ;
  nom_temperature          : {celsius} ;
  operating_conditions ({name}) {{
    process     : 1 ;
    voltage     : {volts:.2f} ;
    temperature : {celsius} ;
  }}
  default_operating_conditions : {name} ;

  input_threshold_pct_rise       : 50 ;
  input_threshold_pct_fall       : 50 ;
  output_threshold_pct_rise      : 50 ;
  output_threshold_pct_fall      : 50 ;
  slew_lower_threshold_pct_rise  : 20 ;
  slew_lower_threshold_pct_fall  : 20 ;
  slew_upper_threshold_pct_rise  : 80 ;
  slew_upper_threshold_pct_fall  : 80 ;
  slew_derate_from_library       : 1 ;

  voltage_map (VDD, {volts:.2f}) ;
  voltage_map (VSS, 0.00) ;

  cell ({CELL}) {{
    area               : {area:.4f} ;
    is_macro_cell      : true ;
    dont_touch         : true ;
    dont_use           : true ;
    cell_leakage_power : {leakage:.1f} ;

    pg_pin (VDD) {{
      pg_type      : primary_power ;
      voltage_name : VDD ;
    }}
    pg_pin (VSS) {{
      pg_type      : primary_ground ;
      voltage_name : VSS ;
    }}

    pin (enable) {{
      direction          : input ;
      capacitance        : {ENABLE_CAPACITANCE} ;
      max_transition     : {MAX_TRANSITION} ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }}

    /* free-running divided ring clock, no arcs to any pin */
    pin (osc_out) {{
      direction          : output ;
      capacitance        : {OUTPUT_CAPACITANCE} ;
      max_capacitance    : {MAX_CAPACITANCE} ;
      max_transition     : {MAX_TRANSITION} ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }}
  }}
}}
"""
    path.write_text(text)


def write_netlist(path, pin_info):
    lines = [f"* {path.name} : placeholder ports, generated by {GENERATOR}",
             "* " + "=" * 76,
             "",
             f".SUBCKT {CELL} enable osc_out VDD VSS"]
    if pin_info:
        lines.append("*.PININFO enable:I osc_out:O VDD:B VSS:B")
    lines += [f".ENDS {CELL}", ""]
    path.write_text("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the process-monitor placeholder views.")
    parser.add_argument("--side", type=float, required=True, help="side of the keep-out square, um")
    parser.add_argument("--out", type=Path, default=Path("build/procmon"), help="output folder")
    args = parser.parse_args()

    plan = floorplan(args.side)
    shapes = fill(plan)

    # density against the kit's limits, before anything is written
    outline = plan["outline"]
    print(f"{CELL}: {um(outline.width())} x {um(outline.height())} um")
    print(f"{'layer':<9} {'density':>8} {'min':>6} {'max':>6}")
    failed = []
    for layer, density, low, high in densities(plan, shapes):
        verdict = "" if low <= density <= high else "  out of range"
        print(f"{layer:<9} {100 * density:7.2f}% {100 * low:5.1f}% {100 * high:5.1f}%{verdict}")
        if verdict:
            failed.append(layer)
    if failed:
        sys.exit("density out of range: " + ", ".join(failed))

    # views
    args.out.mkdir(parents=True, exist_ok=True)
    write_gds(plan, shapes, args.out / f"{CELL}.gds")
    write_lef(plan, args.out / f"{CELL}.lef")
    for corner in CORNERS:
        write_liberty(plan, corner, args.out / f"{CELL}_{corner[0]}.lib")
    write_netlist(args.out / f"{CELL}.cdl", pin_info=True)
    write_netlist(args.out / f"{CELL}.spice", pin_info=False)
    print(f"views written to {args.out}")


if __name__ == "__main__":
    main()
