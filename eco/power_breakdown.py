#!/usr/bin/env python3
# Power of a sign-off run by cell group and threshold voltage

import argparse
import csv
import re
import sys

FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(SL|L|R)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def group_of(instance, cell):
    """Group of an instance: the ones that the recovery keeps as they are
    first, then hold buffers and the rest of the logic"""
    if not FLAVOUR.match(cell):
        return "memories and lanes"
    if re.match(r"^(FILLER|DECAP|TAPCELL)", cell):
        return "fill and taps"
    if REGISTER.match(cell):
        return "registers"
    if cell.startswith("ICG") or instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    return "other logic"


def read_leakage(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                cell, leakage = line.split("\t")
                table[cell] = float(leakage)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--leakage", required=True, help="leakage table of eco/leakage_table.py")
    arguments = parser.parse_args()
    leakage_table = read_leakage(arguments.leakage)

    groups = {}
    totals = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    bound = 0.0
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instance, cell = row["instance"], row["cell"]
            values = {key: float(row[f"{key}_w"]) * 1e3 for key in totals}
            for key in totals:
                totals[key] += values[key]
            match = FLAVOUR.match(cell)
            flavour = match.group(2) + "VT" if match else "-"
            key = (group_of(instance, cell), flavour)
            entry = groups.setdefault(key, {"cells": 0, **{name: 0.0 for name in totals}})
            entry["cells"] += 1
            for name in totals:
                entry[name] += values[name]

            # Largest saving of a free cell: its leakage scaled as the RVT
            # twin's to its own in the table
            if key[0] in ("hold buffers", "other logic") and flavour != "RVT":
                twin = match.group(1) + "R"
                if cell not in leakage_table or twin not in leakage_table:
                    sys.exit(f"Fault: no leakage for {cell} or {twin}")
                bound += values["leakage"] * (1.0 - leakage_table[twin] / leakage_table[cell])

    if totals["total"] == 0.0:
        sys.exit("Fault: no power in the table")
    print(f"Total {totals['total']:.3f} mW: internal {totals['internal']:.3f}, switching {totals['switching']:.3f}, "
          f"leakage {totals['leakage']:.4f} mW (instances alone, without added macro power)")
    print(f"{'group':<20} {'Vt':<5} {'cells':>7} {'leakage mW':>11} {'of leakage':>10} {'total mW':>9}")
    for (group, flavour), entry in sorted(groups.items(), key=lambda item: -item[1]["leakage"]):
        if entry["total"] == 0.0 and entry["leakage"] == 0.0:
            continue
        print(f"{group:<20} {flavour:<5} {entry['cells']:>7} {entry['leakage']:>11.4f} "
              f"{100.0 * entry['leakage'] / totals['leakage']:>9.1f}% {entry['total']:>9.3f}")
    print(f"Largest leakage saving by swapping every free cell to RVT: {bound:.4f} mW "
          f"({100.0 * bound / totals['leakage']:.1f}% of the leakage)")


if __name__ == "__main__":
    main()
