#!/usr/bin/env python3
"""Stream a routed level to GDS over the kit's cell layouts and the GDS of its hardened blocks."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, with its LEF beside it")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from
    # anywhere else then loses its signal vias with only a warning. Absolute paths avoid that.
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for vt in ("L", "SL", "R"):
        lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in ("fakeram_256x128", "fakeram7_256x32"):
        lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
    lef_files += [os.path.abspath(path) for path in args.block_lef]
    config.lef_files = lef_files
    config.read_lef_with_def = False

    # Cells are drawn from their LEF first, then the kit's GDS replaces every cell that it has.
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(path, overwrite)

    # hardened blocks: their own GDS replaces the abstract
    for path in args.block:
        layout.read(path, overwrite)

    # The kit has no layout for its SRAMs, and their abstracts draw M4 supply stripes 24 nm from
    # each signal pin, which the deck then reads as our spacing fault. They are streamed as cells
    # of their own name that hold only their outline, as black boxes that the kit's layout fills.
    boundary = layout.find_layer(235, 0)
    black_boxes = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram"))
    for name in black_boxes:
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if index != boundary:
                cell.shapes(index).clear()

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Every placed cell has a layout, and the signal vias came through.
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(layout.cell_by_name(name)).bbox().empty())
    if empty:
        sys.exit(f"cells without a layout: {', '.join(empty[:10])}")
    # V2 and V3 (25/0 and 35/0) lie in no standard cell, so their shapes come from the routing.
    for via, number in (("V2", 25), ("V3", 35)):
        index = layout.find_layer(number, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"no {via} shapes: the DEF's vias were lost")

    layout.write(args.out)
    print(f"{len(used)} cells, {layout.cells()} in the file; SRAMs streamed as outlines: {', '.join(black_boxes)}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
