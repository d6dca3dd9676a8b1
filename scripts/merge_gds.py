# ----------------------------------------------------------------------------
# merge_gds.py  Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a DEF with the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--via-prefix", default="", help="prefix for the via cells that the DEF reader makes")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology's LEF paths are relative to the DEF's folder, and a DEF
    # read from elsewhere then loses its vias with a warning only. The LEF
    # files are named here in full instead.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # The DEF reader makes a cell of each LEF macro that the design places,
    # drawn from its abstract. Each takes its layout from the cell GDS, and
    # the via cells stay as they are.
    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.each_child_cell()}
    cells = sorted(used & macros)

    library = db.Layout()
    for path in arguments.gds:
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge_gds: cell GDS unit {library.dbu} differs from the DEF's {layout.dbu}")

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    empty = []
    for name in cells:
        cell = layout.cell(name)
        source = library.cell(name)
        if source is None:
            if allowed and allowed.fullmatch(name):
                cell.clear()
                empty.append(name)
            else:
                missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)

    for name in empty:
        print(f"merge_gds: {name} has no layout and stays an empty cell")
    if missing:
        for name in missing:
            print(f"merge_gds: no layout for {name}", file=sys.stderr)
        sys.exit(1)

    # The DEF reader names a via cell after the via, whose shapes follow the
    # router's rules for this layout alone. A layout that stands beside
    # another in one controller gives its via cells names of its own, so that
    # a merge of both cannot take one layout's vias for the other's.
    if arguments.via_prefix:
        for index in list(top.each_child_cell()):
            cell = layout.cell(index)
            if cell.name not in macros:
                cell.name = arguments.via_prefix + cell.name

    # Only the design's own hierarchy is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(arguments.output)
    print(f"merge_gds: {arguments.output} written, {len(cells)} cells, {len(empty)} empty")


if __name__ == "__main__":
    main()
