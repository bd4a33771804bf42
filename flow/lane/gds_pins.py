#!/usr/bin/env python3
"""Pin shapes on drawn metal"""

# The stream of the routed lane puts its pins on each metal's pin purpose
# alone. A top that reads the lane's layout draws its wires on the drawn
# purpose and would stop short of such a pin, so every pin shape is copied
# to the drawn purpose of its metal.

import argparse
import re
import sys

import klayout.db as db


def layer_map(technology):
    """Drawn and pin purposes of each metal, from the technology's LEF/DEF layer map."""
    text = open(technology).read()
    entries = dict(re.findall(r"'(\w+(?:\.\w+)?) : (\d+/\d+)'", text))
    pairs = []
    for name, pin in entries.items():
        if name.endswith(".PIN") and name[:-4] in entries:
            pairs.append((name[:-4], pin, entries[name[:-4]]))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    pairs = layer_map(options.technology)
    if not pairs:
        print(f"Fault: {options.technology} maps no pin purpose")
        return 1

    layout = db.Layout()
    layout.read(options.input)
    top = layout.top_cell()
    copied = 0
    for name, pin, drawn in pairs:
        pin_layer, pin_type = (int(part) for part in pin.split("/"))
        drawn_layer, drawn_type = (int(part) for part in drawn.split("/"))
        source = layout.find_layer(pin_layer, pin_type)
        if source is None:
            continue
        target = layout.layer(drawn_layer, drawn_type)
        count = 0
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                count += 1
        if count:
            print(f"Copied {count} {name} pin shapes from {pin} to {drawn}")
        copied += count

    if copied == 0:
        print(f"Fault: {options.input} has no pin shape")
        return 1
    layout.write(options.output)
    print(f"Wrote {options.output} with {copied} pin shapes on drawn metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
