#!/usr/bin/env python3
"""Reserved band check"""

import argparse
import re
import sys


def read_lef_vias(path, vias):
    """Add the metal layers of each via that a LEF defines."""
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "LAYER":
                vias[name].add(words[1])


def statements(section):
    """Split a DEF section into its statements, which end with a semicolon."""
    return [part.strip() for part in section.split(";") if part.strip()]


def section(text, keyword):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--band", type=float, required=True, help="top of the band above the die's bottom, um")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die_bottom = int(re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M).group(2))
    band_top = die_bottom + round(options.band * units)
    layer = options.layer
    print(f"Checking {options.def_file} for {layer} below y = {band_top / units:.3f} um")

    # Metal layers of every via, from the technology and the DEF
    vias = {}
    read_lef_vias(options.tech_lef, vias)
    for statement in statements(section(text, "VIAS")):
        words = statement.split()
        name = words[1]
        vias[name] = set()
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] == "LAYERS":
                vias[name].update(words[index + 2:index + 5:2])
            if word == "RECT" and index + 1 < len(words):
                vias[name].add(words[index + 1])

    faults = []
    wires = 0

    # Wires and vias of signal and supply nets. A route is a chain of
    # points on a layer, with vias at points; NEW starts another chain.
    for kind in ("NETS", "SPECIALNETS"):
        for statement in statements(section(text, kind)):
            net = statement.split()[1]
            for chain in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|SHIELD)\b", statement)[1:]:
                words = chain.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                current = words[0]
                width = 0
                if kind == "SPECIALNETS" and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
                    width = int(words[1])
                x = y = None
                index = 1
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        new_x, new_y = words[index + 1], words[index + 2]
                        new_x = x if new_x == "*" else int(new_x)
                        new_y = y if new_y == "*" else int(new_y)
                        low = min(new_y, y) if y is not None else new_y
                        if current == layer:
                            wires += 1
                            if low - width // 2 < band_top:
                                faults.append(f"{net}: {layer} wire at ({new_x / units:.3f}, {new_y / units:.3f})")
                        x, y = new_x, new_y
                        index += 3
                        while index < len(words) and words[index] != ")":
                            index += 1
                    elif word in vias and y is not None:
                        if layer in vias[word] and y < band_top:
                            faults.append(f"{net}: via {word} at ({x / units:.3f}, {y / units:.3f})")
                    elif word == "RECT" and y is not None:
                        # a patch on the chain's layer, relative to the last point
                        low = y + min(int(words[index + 3]), int(words[index + 5]))
                        if current == layer and low < band_top:
                            faults.append(f"{net}: {layer} patch at ({x / units:.3f}, {y / units:.3f})")
                        index += 7
                        continue
                    index += 1

    # Pins on the layer
    for statement in statements(section(text, "PINS")):
        pin = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        for name, _, low, _, _ in layers:
            if name == layer and placed and int(placed.group(2)) + int(low) < band_top:
                faults.append(f"pin {pin} on {layer} in the band")

    print(f"{wires} {layer} wire points outside vias read")
    if wires == 0:
        print(f"Fault: no {layer} wire was found, so the file cannot be judged")
        return 1
    for fault in faults[:50]:
        print(f"Fault: {fault}")
    if faults:
        print(f"{len(faults)} {layer} shapes lie in the reserved band")
        return 1
    print(f"No {layer} shape lies in the reserved band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
