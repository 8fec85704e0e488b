#!/usr/bin/env python3
"""Stream a finished layout to GDS, each placed cell and block from its own GDS."""

import argparse
import fnmatch
import sys

import klayout.db as db


def read_options(technology, lefs, libraries, via_prefix):
    """LEF/DEF reader options from the platform's technology, with LEFs named by absolute path."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Take every cell and block from its GDS by name; a macro without one stays an empty cell
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.via_cellname_prefix = via_prefix
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="finished layout")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and blocks")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="glob of macros that have no GDS and stay empty (black boxes)")
    parser.add_argument("--prefix", default="", help="start of the names of this level's via cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Load the cells and blocks into one library. A block's GDS holds copies of the cells it
    # places, which are skipped, so that the block refers to the library's own cells.
    library = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        before = library.cells()
        library.read(path, options)
        print(f"gds: {path}: {library.cells() - before} new cells")
    known = {cell.name for cell in library.each_cell()}

    layout = db.Layout()
    layout.read(args.def_file, read_options(args.technology, args.lef, [library], args.prefix))
    top = layout.top_cell()

    # Check that every placed master has a layout, or may stay empty
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in known or not (cell.is_empty() or cell.is_ghost_cell()):
            continue
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
            print(f"gds: {cell.name} has no GDS and stays empty")
            continue
        missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {len(missing)} masters: {', '.join(sorted(missing)[:10])}", file=sys.stderr)
        return 1

    copies = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if copies:
        print(f"gds: {len(copies)} cells were copied under new names: {', '.join(copies[:5])}", file=sys.stderr)
        return 1

    # Keep only the cells under the design, and write it
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.output)
    print(f"gds: wrote {args.output}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
