#!/usr/bin/env python3
"""GDS merge of a routed block."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, blocks first")
    parser.add_argument("--allow-empty", default="", help="regular expression of macros that have no layout")
    parser.add_argument("--top", required=True, help="name of the design's cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    arguments = parse_arguments()

    # Read the DEF with the platform's layer map
    # The LEFs are named with full paths, since the technology file's own
    # path counts from the DEF's folder and a miss drops the vias silently.
    lef_files = [os.path.abspath(path) for path in arguments.lef]
    missing = [path for path in lef_files + arguments.gds if not os.path.isfile(path)]
    if missing:
        sys.exit(f"merge: missing {', '.join(missing)}")
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {arguments.top}")
    print(f"merge: read {arguments.def_file}")

    # Stop if the signal vias were lost
    via_layer = layout.find_layer(db.LayerInfo(21, 0))
    vias = 0 if via_layer is None else sum(cell.shapes(via_layer).size() for cell in layout.each_cell())
    if vias == 0:
        sys.exit("merge: the DEF gave no V1 vias; the LEFs were not read")
    print(f"merge: {vias} V1 via shapes")

    # Empty the cells that stand for LEF macros
    macros = macro_names(arguments.lef)
    used = set()
    for index in top.each_child_cell():
        name = layout.cell_name(index)
        if name in macros:
            used.add(name)
            layout.cell(index).clear()
    print(f"merge: {len(used)} masters in use")

    # Take each master's layout from the GDS files
    # A later file overwrites a cell of the same name, which is the same
    # cell of the kit in a block's layout and in the kit's own file.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(path, gds_options)
        print(f"merge: read {path}")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != arguments.top:
            layout.prune_cell(cell.cell_index(), -1)

    # Stop on a master without a layout, unless it may stay a black box
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    boxes = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            if allowed is not None and allowed.fullmatch(name):
                boxes.append(name)
            else:
                empty.append(name)
    if empty:
        sys.exit(f"merge: no layout for {', '.join(empty)}")
    for name in boxes:
        print(f"merge: {name} has no layout and stays a black box")

    # Write the GDS without time stamps
    # The library and each structure otherwise carry the time of writing, so
    # a rebuild of the same DEF would differ from the first in those dates.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"merge: wrote {arguments.out}, {len(top.called_cells()) + 1} cells")


if __name__ == "__main__":
    main()
