#!/usr/bin/env python3
"""Picture of the spare clusters on a layout"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spare_map import read_def  # noqa: E402

# Wells, LVT and SLVT implants for the cells and memories, and the markers
LAYERS = [((1, 0), 0xd8d8d8), ((98, 0), 0xa9bcdc), ((97, 0), 0x5577bb), ((250, 0), 0xd01010)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--marker", type=float, default=1.2, help="half width of a cell's marker in um")
    args = parser.parse_args()

    # Spare cells' places from the DEF
    try:
        units, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"Fault: {error}")
        sys.exit(1)
    places = [(x, y) for name, _, x, y in components if name.startswith("spare_")]
    if not places:
        print(f"Fault: {args.def_file} has no spare cells")
        sys.exit(1)

    # Layout with a marker on each spare cell
    view = lay.LayoutView()
    view.load_layout(args.gds)
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    marker = layout.layer(*LAYERS[-1][0])
    half = int(args.marker / layout.dbu)
    for x, y in places:
        cx = round(x / units / layout.dbu)
        cy = round(y / units / layout.dbu)
        top.shapes(marker).insert(db.Box(cx - half, cy - half, cx + half, cy + half))

    # Draw the chosen layers alone on white
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for (layer, datatype), color in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"Marked {len(places)} spare cells of {args.def_file} in {args.output}")


if __name__ == "__main__":
    main()
