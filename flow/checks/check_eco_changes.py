#!/usr/bin/env python3
"""ECO changes against the base layout"""

# An instance of the ECO's DEF that the base's lacks is added; one in both
# with another place or orientation is moved, and one with another master
# resized. Fill and decap cells are left out on both sides, since the ECO
# takes them all out and fills the rows again. Added and moved instances
# together must stay within the limit's share of the base's instances.

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)


def components(path):
    """Master, place and orientation of each instance but fill"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"Fault: cannot read {path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"Fault: {path} has no COMPONENTS section")
    declared = int(text[start:].split()[1])
    found = {}
    count = 0
    for statement in text[text.index(";", start) + 1:end].split(";"):
        match = COMPONENT.search(statement)
        if not match:
            continue
        count += 1
        name, master, x, y, orient = match.groups()
        if FILL.match(master):
            continue
        found[name.replace("\\", "")] = (master, x, y, orient)
    if count != declared:
        sys.exit(f"Fault: {path} declares {declared} components and holds {count}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO revision's final DEF")
    parser.add_argument("--limit", type=float, required=True, help="percent of the base's instances")
    args = parser.parse_args()

    print(f"Checking the ECO changes of {args.level} in {args.eco} against {args.base}, at most {args.limit}%")
    base = components(args.base)
    eco = components(args.eco)
    if not base or not eco:
        sys.exit("Fault: a layout has no instances")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    changed = len(added) + len(moved)
    share = 100.0 * changed / len(base)
    print(f"{args.level}: {len(base)} instances in the base, {len(added)} added, {len(moved)} moved, "
          f"{len(resized)} resized, {len(removed)} removed")
    for title, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        if names:
            print(f"  {title}, first of them: {' '.join(names[:8])}")
    if share > args.limit:
        print(f"Fault: {changed} instances added or moved, {share:.2f}% of {args.level}, over {args.limit}%")
        return 1
    print(f"ECO changes pass at {args.level}: {changed} instances added or moved, {share:.2f}% of at most {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
