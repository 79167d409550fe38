# ============================================================================
# stream.py : routed DEF to merged GDS with seal ring
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

TOP         = "aubisque"
SRAMS       = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
               "RM_IHPSG13_2P_256x32_c2_bm_bist"]
PROCMON     = "aubisque_procmon"
BOND_PAD    = "bondpad_70x70"
SEAL_RING   = "sealring"
VIA_PREFIX  = "VIA_"
LABEL_TYPE  = 25
CUT_LAYERS  = {19, 29, 49, 66, 125, 133}


def arguments():
    parser = argparse.ArgumentParser(description="Stream the layout to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--procmon", required=True)
    parser.add_argument("--sealring", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def existing(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        sys.exit("stream: missing input " + ", ".join(missing))
    return [str(Path(path).resolve()) for path in paths]


# ============================================================================
# Reader set-up
# ============================================================================

# The platform's technology gives the layer map and the datatypes. Its LEF
# paths count from the DEF's folder, so every LEF is named here with its
# full path instead; a LEF that is not found would drop vias with a warning.
def reader_options(args):
    platform, sram, procmon = Path(args.platform), Path(args.sram), Path(args.procmon)
    lefs = existing([platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef",
                     platform / "lef/sg13g2_io.lef", platform / f"lef/{BOND_PAD}.lef",
                     *(sram / f"lef/{name}.lef" for name in SRAMS), procmon / f"{PROCMON}.lef"])
    layouts = existing([platform / "gds/sg13g2_stdcell.gds", platform / "gds/sg13g2_io.gds",
                        platform / f"gds/{BOND_PAD}.gds",
                        *(sram / f"gds/{name}.gds" for name in SRAMS), procmon / f"{PROCMON}.gds"])

    technology = db.Technology.create_technology("aubisque_stream")
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = existing([platform / "sg13g2.map"])[0]
    config.read_lef_with_def = False
    config.lef_files = lefs
    # Cells come from their GDS alone; a cell missing there stays empty and
    # is caught below.
    config.macro_resolution_mode = 2
    config.macro_layout_files = layouts
    options.lefdef_config = config
    return options, layouts


# ============================================================================
# Checks
# ============================================================================

def def_counts(def_file):
    text = Path(def_file).read_text()
    counts = {}
    for section in ("COMPONENTS", "PINS", "VIAS"):
        found = re.search(rf"^{section} (\d+) ;", text, re.M)
        counts[section] = int(found[1]) if found else 0
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    corners = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M)
    counts["die"] = db.DBox(*(int(value) / units for value in corners.groups()))
    components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    counts["masters"] = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
    return counts


def empty_in_libraries(layouts):
    names = set()
    for path in layouts:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell() if cell.bbox().empty())
    return names


def check(layout, top, counts, layouts, report):
    failures, lines = [], []
    placed = collections.Counter(instance.cell.name for instance in top.each_inst())
    vias = {name: count for name, count in placed.items() if name.startswith(VIA_PREFIX)}
    cells = {name: count for name, count in placed.items() if not name.startswith(VIA_PREFIX) and name != SEAL_RING}

    lines.append(f"{'master':<40} {'DEF':>7} {'GDS':>7}")
    for name in sorted(set(cells) | set(counts["masters"])):
        lines.append(f"{name:<40} {counts['masters'].get(name, 0):>7} {cells.get(name, 0):>7}")
        if cells.get(name, 0) != counts["masters"].get(name, 0):
            failures.append(f"{name}: {counts['masters'].get(name, 0)} in the DEF, {cells.get(name, 0)} in the GDS")
    lines.append(f"{'instances':<40} {counts['COMPONENTS']:>7} {sum(cells.values()):>7}")
    lines.append(f"{'via instances':<40} {'':>7} {sum(vias.values()):>7}")

    # Empty placed cells
    for name in placed:
        if layout.cell(name).bbox().empty():
            failures.append(f"{name} is placed but has no layout")

    # Empty cells below the placed ones must be empty in their own library
    kit_empty = empty_in_libraries(layouts)
    deep_empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.name not in placed)
    for name in deep_empty:
        if re.sub(r"\$\d+$", "", name) not in kit_empty:
            failures.append(f"{name} is empty in the GDS but not in its library")
    lines.append(f"empty cells, as in their library: {len(deep_empty)}")

    # Vias
    for name in vias:
        cell = layout.cell(name)
        if not any(layout.get_info(index).layer in CUT_LAYERS and not cell.bbox(index).empty()
                   for index in layout.layer_indexes()):
            failures.append(f"via {name} has no cut")
    if not vias:
        failures.append("the GDS holds no via")

    # Pin labels
    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == LABEL_TYPE:
            labels.update(text.string for text in db.Texts(top.shapes(index)).each())
    lines.append(f"{'pin labels':<40} {counts['PINS']:>7} {len(labels):>7}")
    if len(labels) != counts["PINS"]:
        failures.append(f"{counts['PINS']} pins in the DEF, {len(labels)} pin labels in the GDS")

    # Bond pads
    pads = sum(count for name, count in cells.items() if name.startswith("sg13g2_IOPad"))
    bond_pads = cells.get(BOND_PAD, 0)
    lines.append(f"{'pads, bond pads':<40} {pads:>7} {bond_pads:>7}")
    if bond_pads not in (0, pads):
        failures.append(f"{pads} pads and {bond_pads} bond pads")

    summary = [f"top cell {top.name}, {layout.cells()} cells, {sum(cells.values())} instances, "
               f"{sum(vias.values())} vias, {len(labels)} pin labels, {bond_pads} bond pads"]
    if bond_pads == 0:
        summary.append("warning: the DEF places no bond pad, so the GDS has no pad opening")
    summary += [f"FAIL {failure}" for failure in failures]
    summary.append("cells: FAIL" if failures else "cells: PASS")
    Path(report).write_text("\n".join(lines + summary) + "\n")
    print("\n".join(summary))
    return not failures


# ============================================================================
# Bond pad exit metal
# ============================================================================

# The gap between each bond pad and its pad cell is filled on every metal
# that both carry, for the kit's recommended exit length.
EXIT_LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
               "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
EXIT_LENGTH = 7.0


def add_exit_metal(layout, top):
    pads = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
    bonds = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == BOND_PAD]
    die = top.dbbox()
    short = []
    for bond in bonds:
        nearest = min(("west", bond.left - die.left), ("east", die.right - bond.right),
                      ("south", bond.bottom - die.bottom), ("north", die.top - bond.top), key=lambda item: item[1])[0]
        if nearest in ("west", "east"):
            facing = [pad for pad in pads if pad.bottom < bond.top and pad.top > bond.bottom
                      and (pad.left >= bond.right if nearest == "west" else pad.right <= bond.left)]
            pad = min(facing, key=lambda box: abs(box.center().x - bond.center().x))
            gap = pad.left - bond.right if nearest == "west" else bond.left - pad.right
            band = (db.DBox(bond.right, bond.bottom, pad.left, bond.top) if nearest == "west"
                    else db.DBox(pad.right, bond.bottom, bond.left, bond.top))
        else:
            facing = [pad for pad in pads if pad.left < bond.right and pad.right > bond.left
                      and (pad.bottom >= bond.top if nearest == "south" else pad.top <= bond.bottom)]
            pad = min(facing, key=lambda box: abs(box.center().y - bond.center().y))
            gap = pad.bottom - bond.top if nearest == "south" else bond.bottom - pad.top
            band = (db.DBox(bond.left, bond.top, bond.right, pad.bottom) if nearest == "south"
                    else db.DBox(bond.left, pad.top, bond.right, bond.bottom))
        if gap < EXIT_LENGTH - 1e-3:
            short.append(f"{bond} {gap:.2f} um")
            continue
        for number, datatype in EXIT_LAYERS.values():
            top.shapes(layout.layer(number, datatype)).insert(band)
    if short:
        print(f"stream: {len(short)} bond pads have under {EXIT_LENGTH} um of exit metal, first {short[0]}")
        return False
    print(f"stream: exit metal of {EXIT_LENGTH} um or more beside {len(bonds)} bond pads")
    return True


# ============================================================================
# Stream
# ============================================================================

def main():
    args = arguments()
    def_file = existing([args.def_file])[0]
    options, layouts = reader_options(args)

    layout = db.Layout()
    layout.read(def_file, options)
    if layout.top_cells()[0].name != TOP or len(layout.top_cells()) != 1:
        sys.exit(f"stream: top cells {[cell.name for cell in layout.top_cells()]}, expected {TOP}")
    top = layout.cell(TOP)

    counts = def_counts(def_file)

    # Seal ring from the kit's generator, under the top cell
    ring_layout = db.Layout()
    ring_layout.read(existing([args.sealring])[0])
    ring = layout.create_cell(SEAL_RING)
    ring.copy_tree(ring_layout.cell(SEAL_RING))
    if ring.dbbox() != counts["die"]:
        sys.exit(f"stream: seal ring {ring.dbbox()} does not match the die {counts['die']}")
    top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))

    passed = add_exit_metal(layout, top) and check(layout, top, counts, layouts, args.report)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"stream: wrote {args.out}")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
