# ============================================================================
# fill.py : density fill of the streamed chip
# ============================================================================

import argparse
import json
import os
import sys
import time
from pathlib import Path

import klayout.db as db

TOP        = "aubisque"
SEAL_RING  = "sealring"
VIA_PREFIX = "VIA_"

# ---- layers (layer, datatype) -------------------------------------------------

FILL_TYPE = 22
EDGE_SEAL = (39, 0)
TRANS     = (26, 0)
LAYERS = {
    "Activ":     1,
    "GatPoly":   5,
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWN_TYPES = (0, 2, 20, 22, 23, 24)

# ---- fill patterns (um) -------------------------------------------------------

# Fill stays this far inside the seal ring, and each pattern's clearance
# holds to drawn shapes and to the outline of every cell that draws its layer.
SEAL_MARGIN = 6.0

# The GatPoly square covers the Activ square with 0.55 um to spare (GFil.j
# asks for 0.18), so that both layers gain in the same place. The pad ring
# has no GatPoly, which leaves that layer the hardest to bring up.
FEOL = {
    "pitch":     (5.0, 5.0),
    "shapes":    {"GatPoly": (0.45, 0.45, 4.55, 4.55), "Activ": (1.0, 1.0, 4.0, 4.0)},
    "clearance": 1.6,
}

# Passes of (width, height, x pitch, y pitch), each in what the one before
# left. Strips along each layer's routing direction reach between wires.
# Metal3 to Metal5 start thinner, since routing there adds the most.
METAL_CLEARANCE = 0.5
METAL = {
    "Metal1": [(4.0, 4.0, 5.2, 5.2), (2.0, 2.0, 3.2, 3.2)],
    "Metal2": [(4.0, 4.0, 5.2, 5.2), (1.0, 4.0, 1.6, 4.6)],
    "Metal3": [(3.0, 3.0, 4.4, 4.4), (4.0, 1.0, 4.6, 1.6)],
    "Metal4": [(3.0, 3.0, 4.4, 4.4), (1.0, 4.0, 1.6, 4.6)],
    "Metal5": [(3.0, 3.0, 4.4, 4.4), (4.0, 1.0, 4.6, 1.6)],
}

# Spaced 3.05 rather than the rule's 3.0, as the kit's own fill does.
TOP_METAL = {
    "pitch":     (11.05, 11.05),
    "square":    8.0,
    "clearance": 3.05,
    "trans":     4.9,
}


def arguments():
    parser = argparse.ArgumentParser(description="Add density fill to the streamed chip.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def um(layout, value):
    return round(value / layout.dbu)


def box(layout, corners):
    return db.Box(*(um(layout, value) for value in corners))


def layer_indexes(layout, number, datatypes=DRAWN_TYPES):
    found = [layout.find_layer(number, datatype) for datatype in datatypes]
    return [index for index in found if index is not None]


# ============================================================================
# Keep-outs
# ============================================================================

class Keepouts:
    def __init__(self, layout, top):
        self.layout, self.top = layout, top
        self.instances = [instance for instance in top.each_inst()
                          if not instance.cell.name.startswith(VIA_PREFIX) and instance.cell.name != SEAL_RING]
        self.placed = {instance.cell_index for instance in self.instances}
        self.trans = layout.find_layer(*TRANS)

    def master_box(self, cell, numbers):
        found = db.Box()
        for number in numbers:
            for index in layer_indexes(self.layout, number, range(0, 256)):
                found += cell.bbox(index)
        return found

    # Outlines of the placed cells that draw any of the layers
    def cells(self, numbers, clearance, trans_clearance=None):
        boxes, region = {}, db.Region()
        for instance in self.instances:
            if instance.cell_index not in boxes:
                cell = instance.cell
                outline = cell.bbox() if numbers is None else self.master_box(cell, numbers)
                shapes = [] if outline.empty() else [outline.enlarged(um(self.layout, clearance))]
                if trans_clearance and self.trans is not None and not cell.bbox(self.trans).empty():
                    shapes.append(cell.bbox(self.trans).enlarged(um(self.layout, trans_clearance)))
                boxes[instance.cell_index] = shapes
            for shape in boxes[instance.cell_index]:
                for place in instance.cell_inst.each_cplx_trans():
                    region.insert(shape.transformed(place))
        return region.merged()

    # Wires, vias and pins outside the placed cells
    def wiring(self, number, clearance):
        region = db.Region()
        for index in layer_indexes(self.layout, number):
            shapes = self.top.begin_shapes_rec(index)
            shapes.unselect_cells(list(self.placed))
            region.insert(shapes)
        return region.merged().sized(um(self.layout, clearance))


def inner_area(layout, top):
    ring = layout.cell(SEAL_RING)
    if ring is None:
        sys.exit("fill: the GDS has no seal ring")
    seal = db.Region(ring.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    return seal.holes().sized(-um(layout, SEAL_MARGIN))


# ============================================================================
# Fill cells
# ============================================================================

def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, corners in shapes.items():
        cell.shapes(layout.layer(LAYERS[layer], FILL_TYPE)).insert(box(layout, corners))
    return cell


# Places the cell on its grid and then on the grid shifted by half a pitch,
# which catches free strips that the first grid misses. Returns the cells
# placed and what is left of the region, the pattern's gap away from them.
def place(top, region, cell, footprint, pitch):
    layout = top.layout()
    step_x, step_y = um(layout, pitch[0]), um(layout, pitch[1])
    gap = db.Vector(step_x - footprint.width(), step_y - footprint.height())
    for origin in (db.Point(0, 0), db.Point(step_x // 2, step_y // 2)):
        remaining = db.Region()
        top.fill_region(region, cell.cell_index(), footprint, db.Vector(step_x, 0), db.Vector(0, step_y),
                        origin, remaining, gap, None)
        region = remaining
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return count, region


def fill_feol(layout, top, keepouts, inner):
    region = inner - keepouts.cells(None, FEOL["clearance"])
    cell = fill_cell(layout, "fill_feol", FEOL["shapes"])
    count, _ = place(top, region, cell, box(layout, FEOL["shapes"]["GatPoly"]), FEOL["pitch"])
    return count


def fill_metal(layout, top, keepouts, inner, name):
    number = LAYERS[name]
    region = inner - keepouts.cells([number], METAL_CLEARANCE) - keepouts.wiring(number, METAL_CLEARANCE)
    count = 0
    for step, (width, height, pitch_x, pitch_y) in enumerate(METAL[name]):
        cell = fill_cell(layout, f"fill_{name.lower()}_{step}", {name: (0, 0, width, height)})
        placed, region = place(top, region, cell, box(layout, (0, 0, width, height)), (pitch_x, pitch_y))
        count += placed
    return count


def fill_top_metal(layout, top, keepouts, inner, name):
    number = LAYERS[name]
    region = (inner - keepouts.cells([number], TOP_METAL["clearance"], TOP_METAL["trans"])
              - keepouts.wiring(number, TOP_METAL["clearance"]))
    side = TOP_METAL["square"]
    cell = fill_cell(layout, f"fill_{name.lower()}", {name: (0, 0, side, side)})
    count, _ = place(top, region, cell, box(layout, (0, 0, side, side)), TOP_METAL["pitch"])
    return count


# ============================================================================
# Densities
# ============================================================================

def kit_limits():
    folder = Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout")
    rules = json.loads((folder / "tech/drc/rule_decks/sg13g2_tech_default.json").read_text())["drc_rules"]
    rules.update(json.loads((folder / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json").read_text())["drc_rules"])
    return {"Activ": (rules["AFil_g"], rules["AFil_g1"]), "GatPoly": (rules["GFil_g"], 1.0),
            "Metal1": (rules["M1_j"], rules["M1_k"]),
            **{f"Metal{level}": (rules["Mn_j"], rules["Mn_k"]) for level in range(2, 6)},
            "TopMetal1": (rules["TM1_c"], rules["TM1_d"]), "TopMetal2": (rules["TM2_c"], rules["TM2_d"])}


# Global densities over the die, as the kit's density deck takes them:
# drawing, fill and (for Activ) mask shapes, less metal slits.
def densities(layout, top, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    die = top.bbox().area()
    table = {}
    for name, number in LAYERS.items():
        region = db.Region(top.begin_shapes_rec(layout.layer(number, 0)), store)
        for datatype in (FILL_TYPE, 20) if name == "Activ" else (FILL_TYPE,):
            region += db.Region(top.begin_shapes_rec(layout.layer(number, datatype)), store)
        region -= db.Region(top.begin_shapes_rec(layout.layer(number, 24)), store)
        table[name] = region.merged().area() / die
    return table


# ============================================================================
# Main
# ============================================================================

def main():
    args = arguments()
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"fill: {args.gds} has no cell {TOP}")

    keepouts, inner = Keepouts(layout, top), inner_area(layout, top)
    counts = {"Activ, GatPoly": fill_feol(layout, top, keepouts, inner)}
    print(f"fill: Activ, GatPoly {counts['Activ, GatPoly']} cells, {time.time() - start:.0f} s", flush=True)
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        counts[name] = fill_metal(layout, top, keepouts, inner, name)
        print(f"fill: {name} {counts[name]} cells, {time.time() - start:.0f} s", flush=True)
    for name in ("TopMetal1", "TopMetal2"):
        counts[name] = fill_top_metal(layout, top, keepouts, inner, name)
        print(f"fill: {name} {counts[name]} cells, {time.time() - start:.0f} s", flush=True)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.out, options)

    limits, table, failed = kit_limits(), densities(layout, top, args.threads), []
    lines = [f"{'layer':<10} {'density':>8} {'min':>6} {'max':>6}"]
    for name, density in table.items():
        low, high = limits[name]
        verdict = "" if low <= density <= high else "  FAIL"
        if verdict:
            failed.append(name)
        lines.append(f"{name:<10} {100 * density:7.2f}% {100 * low:5.1f}% {100 * high:5.1f}%{verdict}")
    lines.append(f"fill cells: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    lines.append("density: FAIL " + " ".join(failed) if failed else "density: PASS")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"fill: wrote {args.out} in {time.time() - start:.0f} s")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
