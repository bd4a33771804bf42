#!/usr/bin/env python3
# Leakage table of the kit's cells

import argparse
import gzip
import re
import sys

CELL = re.compile(r"\n  cell \((\S+)\) \{(.*?)\n  \}", re.S)
LEAKAGE = re.compile(r"leakage_power \(\) \{[^}]*?value : ([-0-9.eE+]+)")
UNIT = re.compile(r'leakage_power_unit : "1(\w+)"')
SCALE = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = UNIT.search(text)
    if unit is None or unit.group(1) not in SCALE:
        sys.exit(f"Fault: no known leakage_power_unit in {path}")
    scale = SCALE[unit.group(1)]
    cells = {}
    for match in CELL.finditer(text):
        values = [float(value) for value in LEAKAGE.findall(match.group(2))]
        if values:
            cells[match.group(1)] = scale * sum(values) / len(values)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    # Mean of each cell's state-dependent leakage, in nW
    table = {}
    for path in arguments.libraries:
        cells = read_library(path)
        if not cells:
            sys.exit(f"Fault: no cell with leakage in {path}")
        print(f"Read the leakage of {len(cells)} cells from {path}")
        table.update(cells)

    with open(arguments.output, "w") as output:
        output.write("# Mean leakage of each cell in nW, written by eco/leakage_table.py\n")
        for name in sorted(table):
            output.write(f"{name}\t{table[name]:.6f}\n")
    print(f"Wrote the leakage of {len(table)} cells to {arguments.output}")


if __name__ == "__main__":
    main()
