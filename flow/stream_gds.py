"""Stream a routed DEF to GDS with the layouts of its cells and memories."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and the LEF files by their full paths
    # The technology file would look for its LEF files beside the DEF and drop the vias
    # that it could not find, with only a warning. Cells take their layout from the GDS
    # files alone, never from their LEF, so that a missing layout shows below.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Every placed cell must have come with its layout
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    for name in sorted(set(empty + ghosts)):
        print(f"gds: cell {name} has no layout")
    if empty or ghosts:
        print("gds: FAIL, cells without layout")
        return 1

    # Copy the top cell's pin shapes to the drawing datatype
    # The kit's rule decks and the top's router see metal only on datatype 20.
    copied = 0
    for number in range(67, 73):
        pins = layout.find_layer(number, 16)
        if pins is None:
            continue
        drawing = layout.layer(number, 20)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"gds: {copied} pin shapes copied to the drawing layers")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
