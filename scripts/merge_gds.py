# ============================================================================
# merge_gds.py : final GDS from the routed DEF and the kit's cell layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

# LEF/DEF layer names of sky130 metals and their GDS layer numbers.
METAL_LAYERS = {
    "li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72,
}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # ---------------------------------------------------------------- DEF
    # LEF files are named here with full paths, because a technology file
    # counts its own paths from the DEF's folder, and a via lost that way
    # only warns.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {arguments.top} in {arguments.def_file}")

    # ---------------------------------------------------------------- cell layouts
    # The LEF abstracts are emptied and filled from the kit's GDS by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.is_empty() and not cell.is_top():
            missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    # ---------------------------------------------------------------- pins
    # Pin shapes are written on the pin datatype only; a copy on the
    # drawing datatype keeps the metal whole for the checks.
    copied = 0
    for number in METAL_LAYERS.values():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1

    # Cells that are not under the top cell (other GDS tops) are dropped.
    # Some library cells instantiate others that the design also uses, so
    # unused top cells are pruned, which keeps children used elsewhere.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(arguments.out)
    print(f"merge_gds: {arguments.out} with {layout.cells()} cells, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
