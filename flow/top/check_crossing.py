#!/usr/bin/env python3
"""Top wires over the lanes' bands"""

# Reads a routed top DEF and the lane's abstract, finds each lane's reserved
# band (the part of the lane that the abstract leaves open on the layer),
# and measures the top's signal wires on that layer over each band. It
# fails when a band carries no such wire, or when the file cannot be judged.

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"Fault: {message}")
    sys.exit(1)


def lane_band(lef_path, layer):
    """Size of the lane and the y range of its band, in microns, from the abstract."""
    text = open(lef_path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        fail(f"{lef_path} has no macro")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
    if not obstruction:
        fail(f"{lef_path} has no obstructions")
    covered = []
    current = None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            covered.append((min(y1, y2), max(y1, y2)))
    if not covered:
        fail(f"{lef_path} keeps nothing on {layer}, so no band can be told")
    low = min(bottom for bottom, _ in covered)
    high = max(top for _, top in covered)
    if low > 1e-6 and abs(high - height) < 1e-3:
        return name, width, height, (0.0, low)
    if high < height - 1e-6 and low < 1e-3:
        return name, width, height, (high, height)
    fail(f"the {layer} obstructions of {name} leave no band along an edge")


def section(text, keyword):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def band_box(x, y, orientation, width, height, band):
    """Band of a placed lane in die microns; N and FS are upright and mirrored about x."""
    low, high = band
    if orientation in ("N", "FN"):
        return (x, y + low, x + width, y + high)
    if orientation in ("S", "FS"):
        return (x, y + height - high, x + width, y + height - low)
    fail(f"a lane stands in orientation {orientation}, which this check does not read")


def segments(statement, layer):
    """Straight wire pieces of a net statement on one layer, as point pairs."""
    pieces = []
    for chain in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER)\b", statement)[1:]:
        words = chain.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        current = words[0]
        x = y = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                new_x = x if words[index + 1] == "*" else int(words[index + 1])
                new_y = y if words[index + 2] == "*" else int(words[index + 2])
                if current == layer and x is not None:
                    pieces.append((x, y, new_x, new_y))
                x, y = new_x, new_y
                index += 3
                while index < len(words) and words[index] != ")":
                    index += 1
            elif words[index] == "RECT":
                index += 7
                continue
            index += 1
    return pieces


def clipped_length(piece, box):
    """Length of a horizontal or vertical piece inside a box, and its x span there."""
    x1, y1, x2, y2 = piece
    left, bottom, right, top = box
    if y1 == y2:
        if not bottom <= y1 <= top:
            return 0, None
        low, high = max(min(x1, x2), left), min(max(x1, x2), right)
    else:
        if not left <= x1 <= right:
            return 0, None
        low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
        if high > low:
            return high - low, (x1, x1)
        return 0, None
    if high > low:
        return high - low, (low, high)
    return 0, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--layer", required=True)
    options = parser.parse_args()

    master, width, height, band = lane_band(options.lane_lef, options.layer)
    text = open(options.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    print(f"Lane {master}: {width:.3f} x {height:.3f} um, {options.layer} band from y {band[0]:.3f} to {band[1]:.3f} um")

    boxes = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if len(words) < 3 or words[2] != master:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            fail(f"{words[1]} is not placed")
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        box = band_box(x, y, placed.group(3), width, height, band)
        boxes[words[1]] = tuple(round(value * units) for value in box)
    if not boxes:
        fail(f"{options.def_file} places no {master}")

    length = defaultdict(float)
    spans = defaultdict(dict)
    pieces_read = 0
    for statement in statements(section(text, "NETS")):
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        net = statement.split()[1]
        for piece in segments(statement, options.layer):
            pieces_read += 1
            for lane, box in boxes.items():
                inside, span = clipped_length(piece, box)
                if inside:
                    length[lane] += inside
                    low, high = spans[lane].get(net, (span[0], span[1]))
                    spans[lane][net] = (min(low, span[0]), max(high, span[1]))
    if pieces_read == 0:
        fail(f"{options.def_file} has no {options.layer} signal wire, so it cannot be judged")

    faults = 0
    for lane in sorted(boxes):
        left, bottom, right, top = (value / units for value in boxes[lane])
        nets = spans[lane]
        widest = max(nets.items(), key=lambda item: item[1][1] - item[1][0]) if nets else None
        across = [net for net, (low, high) in nets.items() if high - low >= (right - left) * units * 0.99]
        print(f"{lane}: band ({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f}), {len(nets)} nets, "
              f"{length[lane] / units:.1f} um of {options.layer}, {len(across)} nets across its whole width")
        if widest:
            low, high = widest[1]
            print(f"  widest: {widest[0]} from x {low / units:.3f} to {high / units:.3f} um")
        for net in sorted(nets)[:5]:
            low, high = nets[net]
            print(f"  {net}: x {low / units:.3f} to {high / units:.3f} um")
        if not nets:
            print(f"Fault: no top {options.layer} wire lies over the band of {lane}")
            faults += 1
    if faults:
        return 1
    print(f"Every lane's band carries top {options.layer} wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
