"""Streams the final DEF to GDS with the platform's cell layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    # placement blockages and regions guide the placer and are no mask shapes
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

    # The DEF reader draws each cell from its LEF. Those drawings are dropped and the platform's layouts read in
    # their place; the vias that it made for the routing stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Pin shapes are copied onto the drawn metal of their layer, so that a deck that reads drawn layers alone sees
    # the metal under each port.
    for info in list(layout.layer_infos()):
        if info.datatype == PIN_DATATYPE:
            source = layout.layer(info)
            target = layout.layer(info.layer, DRAWN_DATATYPE)
            top.shapes(target).insert(top.shapes(source))

    # Only the top cell and what it places go to the output, so the libraries' unused cells are left behind.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    faults = 0
    for cell in result.each_cell():
        if cell.name == arguments.top or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name}: no layout in the platform, left as an empty cell")
            else:
                print(f"{cell.name}: no layout")
                faults += 1
    result.write(arguments.out)
    print(f"wrote {arguments.out}: {sum(1 for _ in result.each_cell())} cells")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
