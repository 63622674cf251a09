#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--pin-datatype", type=int, default=16)
    parser.add_argument("--drawing-datatype", type=int, default=20)
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def main():
    args = parse_arguments()
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # The technology's own LEF list is relative to the DEF's folder, so the
    # LEFs are given by absolute path here, and every macro takes its cell
    # from the GDS files, never from its LEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    sources = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
    lefdef.macro_layouts = sources

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELLS
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, among them {', '.join(empty[:10])}")

    # PINS
    # The block's pins are drawn on the pin datatype only. A copy on the
    # drawing datatype lets checks and a parent's wires see them as metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        target = layout.layer(info.layer, args.drawing_datatype)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(target).insert(shapes)
    if copied == 0:
        sys.exit("gds: the top cell has no pin shapes")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {len(list(top.each_child_cell()))} cells under {args.top}, "
          f"{copied} pin shapes copied to datatype {args.drawing_datatype}")


if __name__ == "__main__":
    main()
