#!/usr/bin/env python3
# Threshold swaps of the power revision

import argparse
import re
import sys

FLAVOUR = re.compile(r"^(.+_ASAP7_75t_)(SL|L|R)$")
RANK = {"SL": 0, "L": 1, "R": 2}
SECTIONS = ("DIEAREA", "ROW", "TRACKS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Components by name, and the text of every other section that fixes
    the layout"""
    components = {}
    sections = {name: [] for name in SECTIONS}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if current == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    current = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    fields = " ".join(statement).split()
                    statement = []
                    if fields[0] != "-":
                        sys.exit(f"Fault: unparsed component in {path}: {' '.join(fields)}")
                    place = fields[fields.index("+") + 1:] if "+" in fields else []
                    components[fields[1]] = (fields[2], " ".join(place).rstrip(" ;"))
                continue
            if current in SECTIONS:
                sections[current].append(text)
                if text.startswith(f"END {current}"):
                    current = None
                continue
            word = text.split(" ", 1)[0] if text else ""
            if word == "COMPONENTS":
                current = "COMPONENTS"
            elif word in ("PINS", "SPECIALNETS", "NETS"):
                current = word
                sections[word].append(text)
            elif word in ("DIEAREA", "ROW", "TRACKS"):
                sections[word].append(text)
    if not components or not sections["NETS"]:
        sys.exit(f"Fault: no components or nets in {path}")
    return components, sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the ECO revision")
    parser.add_argument("--power", required=True, help="DEF of the power revision")
    arguments = parser.parse_args()

    print(f"Comparing the {arguments.level}'s power revision {arguments.power} with {arguments.start}")
    start, start_sections = read_def(arguments.start)
    power, power_sections = read_def(arguments.power)
    faults = []

    # Layout outside the cells
    for name in SECTIONS:
        if start_sections[name] != power_sections[name]:
            faults.append(f"the {name} section differs")

    # Cells: the same names in the same places, each master the same or
    # its twin at a higher threshold
    for name in sorted(set(start) ^ set(power)):
        faults.append(f"{name} is only in the {'ECO' if name in start else 'power'} revision")
    swaps = {}
    flavours = {"start": {}, "power": {}}
    for name in sorted(set(start) & set(power)):
        (start_master, start_place), (power_master, power_place) = start[name], power[name]
        if start_place != power_place:
            faults.append(f"{name} moved from {start_place} to {power_place}")
        for side, master in (("start", start_master), ("power", power_master)):
            match = FLAVOUR.match(master)
            if match and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                flavours[side][match.group(2)] = flavours[side].get(match.group(2), 0) + 1
        if start_master == power_master:
            continue
        old, new = FLAVOUR.match(start_master), FLAVOUR.match(power_master)
        if not old or not new or old.group(1) != new.group(1):
            faults.append(f"{name} changed from {start_master} to {power_master}, not a threshold twin")
        elif RANK[new.group(2)] <= RANK[old.group(2)]:
            faults.append(f"{name} went down from {start_master} to {power_master}")
        else:
            key = f"{old.group(2)}VT to {new.group(2)}VT"
            swaps[key] = swaps.get(key, 0) + 1

    # Threshold share
    for side in ("start", "power"):
        total = sum(flavours[side].values())
        shares = ", ".join(f"{flavour}VT {count} ({100.0 * count / total:.1f}%)"
                           for flavour, count in sorted(flavours[side].items()))
        print(f"{'ECO' if side == 'start' else 'Power'} revision cells: {shares}")
    if flavours["power"].get("SL", 0) > flavours["start"].get("SL", 0):
        faults.append("the SLVT cells grew in number")
    print("Swaps: " + (", ".join(f"{key} {count}" for key, count in sorted(swaps.items())) or "none"))

    for fault in faults[:20]:
        print(f"Fault: {fault}")
    if faults:
        print(f"The {arguments.level}'s power revision fails: {len(faults)} faults")
        sys.exit(1)
    print(f"The {arguments.level}'s power revision passes: {len(start)} cells in place, every change a swap to a higher threshold")


if __name__ == "__main__":
    main()
