#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own GDS merged in."""
import argparse
import pathlib
import re
import sys

import klayout.db as db


def lefdef_layer_map(lyt):
    text = pathlib.Path(lyt).read_text()
    section = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    match = section and re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", section.group(1), re.S)
    if not match:
        sys.exit(f"{lyt}: no LEF/DEF layer map")
    entries = re.findall(r"'([^']*)'", match.group(1))
    layer_map = db.LayerMap()
    for index, entry in enumerate(entries):
        layer_map.map(entry.replace(" ", ""), index)
    return layer_map


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = lefdef_layer_map(args.lyt)
    config.create_other_layers = False
    config.lef_files = [str(pathlib.Path(name).resolve()) for name in args.lef]
    config.macro_layout_files = [str(pathlib.Path(name).resolve()) for name in args.gds]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells that kept no drawn layout are the SRAMs, whose kit has LEF views
    # alone; they are written from their LEF obstructions and pins.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    for name in empty:
        print(f"empty cell: {name}")
    if any(not name.startswith("fakeram") for name in empty):
        sys.exit("cells other than the SRAMs have no layout")

    layout.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in top.each_inst())} instances, {layout.cells()} cells")


if __name__ == "__main__":
    main()
