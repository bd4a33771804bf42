#!/usr/bin/env python3
# Power of a sign-off run by cell group and threshold voltage

import argparse
import csv
import re
import sys

FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(SL|L|R)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
DRIVE = re.compile(r"^(.+?)x(p\d+|\d+p\d+|\d+)f?_ASAP7_75t_(SL|L|R)$")


def drive_of(cell):
    """Family and drive strength of a cell: BUFx12f gives BUF and 12,
    NAND2xp33 gives NAND2 and 0.33"""
    match = DRIVE.match(cell)
    if match is None:
        return None, None
    text = match.group(2)
    value = float("0." + text[1:]) if text.startswith("p") else float(text.replace("p", "."))
    return (match.group(1), match.group(3)), value


def smallest_twins(leakage_table):
    """Smallest drive of each family and flavour in the libraries, and its cell"""
    smallest = {}
    for cell in leakage_table:
        family, drive = drive_of(cell)
        if family is not None and (family not in smallest or drive < smallest[family][0]):
            smallest[family] = (drive, cell)
    return smallest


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
    smallest = smallest_twins(leakage_table)
    reach = {"cells": 0, "internal": 0.0, "leakage": 0.0, "leakage_saving": 0.0}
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

            # Reach of a downsizing: a free cell with a smaller twin of its
            # family and flavour, whose leakage falls as the table's ratio
            if key[0] in ("hold buffers", "other logic"):
                family, drive = drive_of(cell)
                if family is None or family not in smallest:
                    sys.exit(f"Fault: no drive strength for {cell}")
                least, least_cell = smallest[family]
                if drive > least:
                    reach["cells"] += 1
                    for name in ("internal", "leakage"):
                        reach[name] += values[name]
                    reach["leakage_saving"] += values["leakage"] * (
                        1.0 - leakage_table[least_cell] / leakage_table[cell])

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
    print(f"Free cells with a smaller twin: {reach['cells']}, their internal power {reach['internal']:.3f} mW "
          f"and leakage {reach['leakage']:.4f} mW")
    print(f"Largest leakage saving by downsizing each of them to its smallest twin: "
          f"{reach['leakage_saving']:.4f} mW ({100.0 * reach['leakage_saving'] / totals['leakage']:.1f}% of the leakage)")


if __name__ == "__main__":
    main()
