#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, using KLayout.

Usage: merge_gds.py DEF TOP OUT.gds

The layer map comes from the kit's KLayout technology (LAYER_TECH), the
LEF files from TECH_LEF, CELL_LEFS and MACRO_LEFS, and the cell layouts from
CELL_GDS. Cells whose names match EMPTY_CELLS may have no layout and are
written as empty cells.
"""

import os
import re
import sys

import klayout.db as db


def words(name):
    return os.environ.get(name, "").split()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    def_path, top_name, out_path = sys.argv[1:4]

    # LEF/DEF reader with the kit's layer map
    # The technology's own LEF list is relative to wherever the DEF lies,
    # so the LEF files are given here with their full paths instead.
    technology = db.Technology()
    technology.load(os.environ["LAYER_TECH"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in
                        words("TECH_LEF") + words("CELL_LEFS") + words("MACRO_LEFS")]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: no cell {top_name} in {def_path}")

    # Cell layouts from the kit
    library = db.Layout()
    for path in words("CELL_GDS"):
        library.read(path)
    library_cells = {cell.name: cell for cell in library.each_cell()}

    # Each cell placed in the design takes its layout from the kit; the via
    # cells that the reader made stay as they are
    macros = lef_macros(words("CELL_LEFS") + words("MACRO_LEFS"))
    empty = re.compile(os.environ.get("EMPTY_CELLS", "^$"))
    missing = []
    replaced = 0
    emptied = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        name = cell.name
        if name not in macros:
            continue
        if name in library_cells:
            cell.clear()
            cell.copy_tree(library_cells[name])
            replaced += 1
        elif empty.fullmatch(name):
            cell.clear()
            emptied.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    layout.cleanup()
    layout.write(out_path)
    print(f"merge_gds: {replaced} cells from the kit, {len(emptied)} left empty ({', '.join(emptied)})")
    print(f"merge_gds: wrote {out_path}, top cell {top_name}, {top.bbox().width() * layout.dbu:.3f} x "
          f"{top.bbox().height() * layout.dbu:.3f} um")


if __name__ == "__main__":
    main()
