#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts: merge_gds.py --design NAME --def DEF --tech LYT --lefs LEF... --gds GDS... [--blocks GDS...] [--black-boxes NAME...] --out GDS"""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="streams of hardened blocks, each with its own cells")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.tech, *arguments.lefs, *arguments.gds, *arguments.blocks]:
        if not Path(path).is_file():
            sys.exit(f"merge_gds: {path} is missing")

    # LAYER MAP
    # The technology file names its LEF files relative to the DEF's folder, so a DEF
    # from elsewhere would lose its vias with a warning only. The LEF files are
    # given by absolute path instead.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in arguments.lefs]
    options.lefdef_config.read_lef_with_def = False

    # ROUTED DESIGN
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.design)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {arguments.design}")

    # The cells come in as LEF outlines and pins: their content is dropped, and the
    # kit's layouts fill them. Vias keep the geometry that the DEF reader made.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # A block's stream carries its own copies of the kit's cells and vias, which are
    # skipped where a cell of that name already has its layout. The block's own top
    # cell is still empty here, so it takes the stream's content.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.blocks:
        layout.read(path, block_options)

    # Only the design's own tree goes into the stream.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.design)
    merged_top.copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.is_empty() and cell.name not in arguments.black_boxes)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {empty[:5]}")
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"merge_gds: cells outside the design's tree: {orphans[:5]}")

    merged.write(arguments.out)
    print(f"merge_gds: {arguments.out}, {merged.cells()} cells, "
          f"{sum(1 for _ in merged_top.each_inst())} instances in {arguments.design}")


if __name__ == "__main__":
    main()
