#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Stream the final DEF with the cells' layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for macros that have no layout")
    parser.add_argument("--top", default="", help="top cell; default the DEF's design")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    arguments = parse_arguments()

    # The technology file names its LEFs relative to the DEF's folder. A DEF
    # read from anywhere else loses its vias with no more than a warning, so
    # the LEFs are given here with absolute paths. LEFs that lie beside the
    # DEF, such as the block's own abstract, are not read.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        sys.exit(f"merge_gds: no top cell {arguments.top} in {arguments.def_file}")

    # The layouts are kept in a list, so that the cells that are copied from
    # them later stay valid.
    sources = {}
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    # Cells of LEF macros take the layout from the GDS files, in place of the
    # abstract that the DEF reader made. Via cells stay as read.
    macros = macro_names(arguments.lef)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    merged = []
    empty = []
    missing = []
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        cell = layout.cell(index)
        if index == top.cell_index() or cell.name not in macros:
            continue
        cell.clear()
        if cell.name in sources:
            cell.copy_tree(sources[cell.name])
            merged.append(cell.name)
        elif allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)

    print(f"merge_gds: {arguments.out}, top {top.name}, {len(merged)} cells from GDS, "
          f"{len(empty)} left empty ({' '.join(sorted(empty)) or 'none'})")


if __name__ == "__main__":
    main()
