# ============================================================================
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    errors = 0

    # DEF with the kit's layer map
    # The technology file names its LEF relative to the DEF's folder, which
    # loses every LEF via of a DEF read from elsewhere with only a warning.
    # The LEFs are therefore given in full, and the via cells checked below.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lefs.split()
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"ERROR no top cell {arguments.top} in {arguments.def_file}")
        return 1

    # Via cells
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
    for cell in vias:
        if cell.is_empty():
            print(f"ERROR via {cell.name} has no shapes")
            errors += 1
    print(f"vias: {len(vias)} via cells")

    # Cell layouts
    # The cells that the LEFs gave are emptied, so that each is filled from
    # its GDS alone.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.cells.split():
        layout.read(path)

    # Top cell alone, without the libraries' unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(layout.cell(arguments.top))

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"note: {cell.name} stays empty, as a black box")
        else:
            print(f"ERROR {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"ERROR {cell.name} is not placed in {arguments.top}")
            errors += 1

    if errors:
        print(f"merge failed with {errors} errors, no GDS written")
        return 1

    merged.write(arguments.out)
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"cells: {merged.cells()} in the library, {instances} instances in {arguments.top}")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
