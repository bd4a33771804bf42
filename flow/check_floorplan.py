#!/usr/bin/env python3
"""Lane floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(2)


# Settings

def read_settings(path):
    """Read the flow's make settings, following includes of the same folder."""
    folder = os.path.dirname(os.path.abspath(path))
    values = {"LANE_SETTINGS": folder}
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$")

    def expand(text):
        return re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)", lambda m: values.get(m.group(1), ""), text)

    def read(name):
        with open(name) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                if line.startswith("include "):
                    read(expand(line.split(None, 1)[1]))
                    continue
                match = pattern.match(line)
                if match:
                    key, operator, value = match.groups()
                    if operator == "?=" and key in values:
                        continue
                    if re.search(r"\$\([a-z]+ ", value):
                        continue
                    values[key] = expand(value.strip())

    read(path)
    return values


def setting(settings, name):
    if name not in settings:
        fail(f"setting {name} is missing")
    return settings[name]


# LEF

def read_lef(paths):
    """Size, class and pin directions of each cell."""
    cells = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    cells[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif current is not None and words[1] in cells and cells[words[1]] is current:
                        current = None
    return cells


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "special": [],
              "routes": [], "blockages": [], "vias": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("the DEF has no units")
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail("the DEF has no die area")
    design["die"] = tuple(int(v) / scale for v in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                design["components"][unescape(match.group(1))] = (match.group(2), None, None, None)

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        pin = {"net": unescape(match.group(2)), "shapes": [], "location": None, "use": "SIGNAL",
               "direction": ""}
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if use:
            pin["use"] = use.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if direction:
            pin["direction"] = direction.group(1)
        for port in re.split(r"\+\s+PORT", statement):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = int(place.group(1)), int(place.group(2))
            orient = place.group(3)
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
                if orient in ("S", "FS"):
                    ly, uy = -uy, -ly
                if orient in ("S", "FN"):
                    lx, ux = -ux, -lx
                pin["shapes"].append((layer.group(1), (px + lx) / scale, (py + ly) / scale,
                                      (px + ux) / scale, (py + uy) / scale))
        design["pins"][unescape(match.group(1))] = pin

    for statement in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        body = match.group(2)
        connections = body.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            design["nets"][name].append((unescape(inst), unescape(pin)))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            design["routes"].append((name, layer))

    for statement in section("VIAS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            layers = set(re.findall(r"\b(M\d+|V\d+)\b", match.group(2)))
            design["vias"][match.group(1)] = layers

    design["special"] = section("SPECIALNETS")

    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            design["blockages"].append((match.group(1),) + tuple(int(v) / scale for v in match.groups()[1:]))
    return design


def special_shapes(design):
    """Layer and box of each special wire and via."""
    scale = design["scale"]
    shapes = []
    for part in re.split(r"(?=\bNEW\b|\bROUTED\b|\bFIXED\b|\bCOVER\b)", design["special"]):
        match = re.match(r"(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)\s+(\d+)(.*)", part, re.S)
        if not match:
            continue
        layer, width, rest = match.group(1), int(match.group(2)) / scale, match.group(3)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
        coordinates = []
        for x, y in points:
            last = coordinates[-1] if coordinates else (None, None)
            coordinates.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
        if len(coordinates) >= 2:
            xs = [c[0] for c in coordinates]
            ys = [c[1] for c in coordinates]
            half = width / 2
            shapes.append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
        elif len(coordinates) == 1 and via:
            name = via.group(1)
            for via_layer in design["vias"].get(name, {layer}):
                shapes.append((via_layer, coordinates[0][0], coordinates[0][1], coordinates[0][0], coordinates[0][1]))
    return shapes


# Checks

def check_utilization(design, cells, settings, failures):
    x1, y1, x2, y2 = (float(v) for v in setting(settings, "CORE_AREA").split())
    core = (x2 - x1) * (y2 - y1)
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master not in cells:
            failures.append(f"cell {master} of {name} is in no LEF")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = cells[master]["size"]
        if cells[master]["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    target = float(setting(settings, "LANE_UTILIZATION"))
    growth = float(setting(settings, "LANE_LATER_GROWTH"))
    tolerance = float(setting(settings, "LANE_UTILIZATION_TOLERANCE"))
    placed = 100 * (cell_area + macro_area) / core
    expected = 100 * (cell_area * growth + macro_area) / core
    print(f"utilization: cells {cell_area:.0f} um2, memories {macro_area:.0f} um2, core {core:.0f} um2, "
          f"placed {placed:.1f}%, with {growth:.2f} growth {expected:.1f}% (target {target:.0f}%)")
    if abs(expected - target) > tolerance:
        failures.append(f"utilization {expected:.1f}% after growth is more than {tolerance} points from {target}%")


def check_macros(design, cells, settings, failures):
    x1, y1, x2, y2 = (float(v) for v in setting(settings, "CORE_AREA").split())
    channel = float(setting(settings, "LANE_MACRO_CHANNEL"))
    memories = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master in cells and cells[master]["class"].startswith("BLOCK"):
            match = re.search(r"g_buffer\[([01])\]\.g_bank\[([01])\]\.u_ram\.", name)
            if not match:
                failures.append(f"memory {name} is no window memory")
                continue
            memories[(int(match.group(1)), int(match.group(2)))] = (master, x, y, orient, name)
    if len(memories) != 4:
        failures.append(f"{len(memories)} window memories, expected 4")
        return
    width, height = cells[memories[(0, 0)][0]]["size"]
    bottom = y2 - height
    planned = {
        (0, 0): (x1, "FN"),
        (0, 1): (x1 + width + channel, "N"),
        (1, 1): (x2 - width, "N"),
        (1, 0): (x2 - width - channel - width, "FN"),
    }
    # Memories stand up to one M4 track pitch (0.048 um) below the core's top
    # edge, so that their M4 pins lie on tracks
    for key, (x, orient) in planned.items():
        master, placed_x, placed_y, placed_orient, name = memories[key]
        lowered = bottom - placed_y if placed_y is not None else -1
        if placed_x is None or abs(placed_x - x) > 0.001 or not -0.001 <= lowered < 0.048 or placed_orient != orient:
            failures.append(f"memory {name} is at {placed_x} {placed_y} {placed_orient}, planned {x:.3f} {bottom:.3f} {orient}")
        else:
            print(f"memory {name}: {placed_x:.3f} {placed_y:.3f} {placed_orient} as planned")


def check_pins(design, settings, failures):
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    layer = setting(settings, "LANE_PIN_LAYER")
    start, end = (float(v) for v in setting(settings, "LANE_PIN_SPAN").split())
    band = float(setting(settings, "LANE_BAND_HEIGHT"))
    width = die_x2 - die_x1
    signal = 0
    middle = 0
    supplies = 0
    for name, pin in design["pins"].items():
        if not pin["shapes"]:
            failures.append(f"pin {name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            for shape in pin["shapes"]:
                if shape[0] != "M6" or shape[2] < band:
                    failures.append(f"supply pin {name} has a shape on {shape[0]} at y {shape[2]:.3f}, not M6 north of the band")
            continue
        signal += 1
        for shape_layer, lx, ly, ux, uy in pin["shapes"]:
            if shape_layer != layer:
                failures.append(f"pin {name} is on {shape_layer}, not {layer}")
            if abs(ly - die_y1) > 0.001:
                failures.append(f"pin {name} is at y {ly:.3f}, not on the south edge")
            if die_x1 + start * width <= (lx + ux) / 2 <= die_x1 + end * width:
                middle += 1
    if supplies != 2:
        failures.append(f"the lane has {supplies} supply pins, not VDD and VSS")
    if signal == 0:
        failures.append("the lane has no signal pins")
        return
    share = 100 * middle / signal
    print(f"pins: {signal} signal pins, {share:.0f}% in the middle half of the south edge")
    if share < 90:
        failures.append(f"only {share:.0f}% of the pins are in the middle half")


def check_band(design, settings, failures):
    band = float(setting(settings, "LANE_BAND_HEIGHT"))
    die_x1, die_y1, die_x2, _ = design["die"]
    straps = [shape for shape in special_shapes(design) if shape[0] == "M6"]
    if not straps:
        failures.append("no M6 supply strap was found")
    for layer, lx, ly, ux, uy in straps:
        if ly < band:
            failures.append(f"M6 supply shape at ({lx:.3f} {ly:.3f}) ({ux:.3f} {uy:.3f}) lies in the band")
            break
    covered = [b for b in design["blockages"]
               if b[0] == "M6" and b[1] <= die_x1 and b[2] <= die_y1 and b[3] >= die_x2 and b[4] >= band]
    if not covered:
        failures.append("no M6 routing blockage covers the band")
    else:
        print(f"band: M6 kept free up to y {band} um")


def check_layers(design, settings, failures):
    lowest = setting(settings, "MIN_ROUTING_LAYER")
    highest = setting(settings, "MAX_ROUTING_LAYER")
    if (lowest, highest) != ("M2", "M6"):
        failures.append(f"signal routing is {lowest} to {highest}, not M2 to M6")
    for net, layer in design["routes"]:
        if re.fullmatch(r"M(\d+)", layer) and int(layer[1:]) > 6:
            failures.append(f"net {net} is routed on {layer}")
            break
    print(f"layers: signals {lowest} to {highest}")


def check_scan(design, cells, settings, failures):
    chains = int(setting(settings, "LANE_SCAN_CHAINS"))
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components.get(inst, ("",))[0]
            direction = cells.get(master, {}).get("pins", {}).get(pin, "")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master(inst):
        return components.get(inst, ("",))[0]

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(50):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            kind = master(source)
            if kind.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif kind.startswith(("BUF", "HB")):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def following(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        reached = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        reached.append(("PIN", pin))
                elif pin == "SI" and inst in scan_flops:
                    reached.append((inst, pin))
                elif pin == "A" and master(inst).startswith(("BUF", "INV", "HB")):
                    pending.append(net_of.get((inst, "Y")))
        return reached

    scan_flops = {name for name, (m, *_rest) in components.items() if m.startswith("SDFH")}
    plain = [name for name, (m, *_rest) in components.items() if re.match(r"DFF(HQN|HQ|LQN|LQ)x", m)]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    seen = set()
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        end = None
        for _ in range(len(scan_flops) + 100):
            if net is None:
                break
            reached = following(net)
            if ("PIN", f"scan_out[{chain}]") in reached:
                end = net
                break
            if len(reached) != 1:
                failures.append(f"chain {chain} reaches {len(reached)} scan inputs from net {net}")
                break
            flop = reached[0][0]
            if flop in seen:
                failures.append(f"chain {chain} meets flop {flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            net = net_of.get((flop, "QN"))
        if end is None or not order:
            failures.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        roots = {clock_root(flop) for flop in order}
        if len(roots) != 1 or None in roots:
            failures.append(f"chain {chain} has flops of clocks {sorted(str(r) for r in roots)}")
        if "first_stage" in order[-1]:
            failures.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        print(f"scan chain {chain}: {len(order)} flops, clock {', '.join(str(r) for r in roots)}")
    missing = scan_flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.settings):
        if not os.path.isfile(path):
            fail(f"{path} cannot be read")
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"{lef} cannot be read")
    cells = read_lef(lefs)
    print(f"Checking {arguments.def_file}")
    design = read_def(arguments.def_file)

    failures = []
    check_utilization(design, cells, settings, failures)
    check_macros(design, cells, settings, failures)
    check_pins(design, settings, failures)
    check_band(design, settings, failures)
    check_layers(design, settings, failures)
    check_scan(design, cells, settings, failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all floorplan and scan targets met")


if __name__ == "__main__":
    main()
