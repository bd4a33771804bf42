#!/usr/bin/env python3
"""Lane layout into the top's GDS"""

# The flow streams the top with an empty cell for the lane. The lane's own
# GDS is read into it here: its top cell replaces the empty one. Every
# other cell of the lane's file whose name the top already holds with the
# same drawing (the kit's cells, most vias) is taken from the top as it
# stands; read the usual way, such cells would be joined, and every shape
# in them drawn twice. A cell of the same name but another drawing, such
# as a via array that the power grids of the two levels made alike in
# name but with other enclosures, is renamed in the lane's copy, so that
# each level keeps its own.

import argparse
import os
import sys
import tempfile

import klayout.db as db


def drawing(layout, cell):
    """The shapes of a cell by layer and the cells it places, where."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    children = [(layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst()]
    return sorted(set(shapes)), sorted(children)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="the top's GDS with an empty block cell")
    parser.add_argument("--block", required=True, help="the block's GDS")
    parser.add_argument("--cell", required=True, help="the block's cell name")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.input)
    placeholder = layout.cell(options.cell)
    if placeholder is None:
        print(f"Fault: {options.input} has no cell {options.cell}")
        return 1
    if not placeholder.is_empty():
        print(f"Fault: {options.cell} in {options.input} is drawn already")
        return 1
    instances = placeholder.parent_cells()
    placeholder.name = options.cell + "_placeholder"

    block = db.Layout()
    block.read(options.block)
    if block.cell(options.cell) is None or block.cell(options.cell).is_empty():
        print(f"Fault: {options.block} has no drawn cell {options.cell}")
        return 1

    # Rename the block's cells that the top names alike but draws otherwise
    shared = 0
    renamed = []
    for cell in list(block.each_cell()):
        if cell.name == options.cell or layout.cell(cell.name) is None:
            continue
        if drawing(block, cell) == drawing(layout, layout.cell(cell.name)):
            shared += 1
        else:
            renamed.append(cell.name)
            cell.name = f"{cell.name}_{options.cell}"
    with tempfile.TemporaryDirectory() as folder:
        block_file = os.path.join(folder, "block.gds")
        block.write(block_file)
        reading = db.LoadLayoutOptions()
        reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(block_file, reading)
    drawn = layout.cell(options.cell)
    if drawn is None or drawn.is_empty():
        print(f"Fault: {options.cell} was not read from {options.block}")
        return 1

    # Point the placeholder's instances at the drawn cell, then drop it
    moved = 0
    for parent in layout.each_cell():
        for instance in parent.each_inst():
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = drawn.cell_index()
                moved += 1
    if moved == 0 or instances == 0:
        print(f"Fault: no instance of {options.cell} stands in {options.input}")
        return 1
    layout.delete_cell(placeholder.cell_index())

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        print(f"Fault: the merged layout has {len(tops)} top cells: {' '.join(tops)}")
        return 1

    layout.write(options.output)
    print(f"Read {options.cell} from {options.block} into {moved} instances; "
          f"{shared} cells of its file were the top's already")
    for name in renamed:
        print(f"Renamed the block's {name}, which the top draws otherwise, to {name}_{options.cell}")
    print(f"Wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
