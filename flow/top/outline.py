#!/usr/bin/env python3
"""Top outline from the lane abstract"""

import math
import re
import sys


def fail(message):
    print(f"outline: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")


def macro_size(path):
    match = re.search(r"^\s*MACRO\s+\S+.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read(path), re.M | re.S)
    if not match:
        fail(f"{path} gives no macro SIZE")
    return float(match.group(1)), float(match.group(2))


def site_size(path, site):
    match = re.search(rf"^SITE\s+{re.escape(site)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read(path), re.M | re.S)
    if not match:
        fail(f"{path} has no site {site}")
    return float(match.group(1)), float(match.group(2))


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def main():
    if len(sys.argv) != 8:
        fail("usage: outline.py LANE_LEF CELL_LEF SITE FRONT_END_WIDTH SPINE_HEIGHT CHANNEL MARGIN")
    lane_lef, cell_lef, site = sys.argv[1:4]
    front_end, spine, channel, margin = (float(value) for value in sys.argv[4:])
    site_width, row_height = site_size(cell_lef, site)
    width, height = macro_size(lane_lef)

    # Lanes take whole sites and rows; the channel may not exceed its width
    lane_width = snap_up(width, site_width)
    lane_height = snap_up(height, row_height)
    channel = snap_down(channel, site_width)
    front_end = round(front_end / site_width) * site_width
    spine = round(spine / row_height) * row_height
    margin = snap_up(margin, row_height)

    core_width = front_end + 2 * lane_width + channel
    core_height = 2 * lane_height + spine
    die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
    core = (margin, margin, margin + core_width, margin + core_height)
    print(" ".join(f"{value:.3f}" for value in die + core))


if __name__ == "__main__":
    main()
