#!/usr/bin/env python3
"""Metal-only change check"""

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_SHAPES = {"POLYGON", "RECT", "VIA"}
MODIFIERS = {"SHAPE", "MASK", "STYLE"}
ANNOTATION = {"BOUNDARY", "TEXT", "DIEAREA", "Die"}
LAYER = re.compile(r"(\d+)/(\d+)")
FILL = re.compile(r"^(FILLER|DECAP)")
LISTED = 200
SHOWN = 20

summary = []


class CheckError(Exception):
    pass


def report(line=""):
    print(line, flush=True)
    summary.append(line)


def progress(line):
    print(line, flush=True)


def tokens_of(record):
    return record.replace("(", " ( ").replace(")", " ) ").split()


# Read the DEF

def read_def(path):
    """DESIGN, UNITS and the statements of COMPONENTS, NETS and SPECIALNETS"""
    design = units = None
    sections = {}
    current = None
    declared = 0
    records = []
    statement = []
    ended = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if current:
                if text.startswith("END "):
                    if text.split()[1] != current or statement:
                        raise CheckError(f"{path}:{number}: section {current} ends inside a statement")
                    sections[current] = (declared, records)
                    current = None
                    continue
                if not text or text.startswith("#"):
                    continue
                statement.append(text)
                if text.endswith(";"):
                    records.append(" ".join(statement))
                    statement = []
                continue
            fields = text.split()
            if not fields:
                continue
            if fields[0] in SECTIONS:
                if fields[0] in sections or len(fields) != 3 or not fields[1].isdigit():
                    raise CheckError(f"{path}:{number}: unexpected section header: {text}")
                current = fields[0]
                declared = int(fields[1])
                records = []
            elif fields[0] == "DESIGN" and len(fields) >= 2:
                design = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) >= 4:
                units = int(fields[3])
            elif fields[:2] == ["END", "DESIGN"]:
                ended = True
    if current:
        raise CheckError(f"{path}: section {current} has no end")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is truncated")
    for name in SECTIONS:
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
    if design is None or units is None:
        raise CheckError(f"{path}: no DESIGN or UNITS line")
    return design, units, sections


def parse_components(path, declared, records):
    """Master, location and orientation by instance name"""
    found = {}
    for record in records:
        tokens = tokens_of(record)
        if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
            raise CheckError(f"{path}: unparsed component: {record[:120]}")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens[:-1]):
            if token != "+":
                continue
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                field = tokens[index + 2:index + 7]
                if len(field) < 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTATIONS:
                    raise CheckError(f"{path}: unparsed placement: {record[:120]}")
                place = (int(field[1]), int(field[2]), field[4])
            elif keyword == "UNPLACED":
                place = None
        if name in found:
            raise CheckError(f"{path}: instance {name} appears twice")
        found[name] = (master, place)
    if len(found) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} and holds {len(found)}")
    return found


def parse_nets(path, section, declared, records):
    """Connections and wiring segments by net name"""
    found = {}
    for record in records:
        tokens = tokens_of(record)
        if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
            raise CheckError(f"{path}: unparsed {section} statement: {record[:120]}")
        name = tokens[1]
        index = 2
        pins = []
        while index < len(tokens) and tokens[index] == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise CheckError(f"{path}: unclosed connection in net {name}") from None
            inner = tokens[index + 1:close]
            if len(inner) < 2:
                raise CheckError(f"{path}: unparsed connection in net {name}")
            pins.append(f"{inner[0]} {inner[1]}")
            index = close + 1

        # Split the wiring at NEW. The status word (ROUTED, FIXED) is left
        # out, so that a change of status alone is not taken as a reroute.
        segments = []
        segment = None
        while index < len(tokens) - 1:
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword in WIRING:
                    segment = []
                    segments.append(segment)
                elif keyword in SPECIAL_SHAPES and section == "SPECIALNETS":
                    segment = [keyword]
                    segments.append(segment)
                elif keyword in MODIFIERS and segment is not None:
                    segment.extend(("+", keyword))
                else:
                    segment = None
                index += 2
                continue
            if token == "NEW" and segment is not None:
                segment = []
                segments.append(segment)
            elif segment is not None:
                segment.append(token)
            index += 1
        if name in found:
            raise CheckError(f"{path}: net {name} appears twice in {section}")
        found[name] = (collections.Counter(pins), collections.Counter(" ".join(part) for part in segments))
    if len(found) != declared:
        raise CheckError(f"{path}: {section} declares {declared} and holds {len(found)}")
    return found


def load_def(path):
    start = time.time()
    progress(f"Reading {path}")
    design, units, sections = read_def(path)
    components = parse_components(path, *sections["COMPONENTS"])
    nets = parse_nets(path, "NETS", *sections["NETS"])
    special = parse_nets(path, "SPECIALNETS", *sections["SPECIALNETS"])
    progress(f"  {design}: {len(components)} instances, {len(nets)} nets, {len(special)} special nets "
             f"in {time.time() - start:.1f} s")
    return design, units, components, nets, special


# Compare instances

def describe(place):
    if place is None:
        return "unplaced"
    return f"({place[0]} {place[1]}) {place[2]}"


def compare_instances(before, after):
    kinds = collections.Counter()
    differing = []
    for name, (master, place) in before.items():
        if name not in after:
            kinds["removed"] += 1
            differing.append(f"{name}: removed ({master} at {describe(place)})")
            continue
        other_master, other_place = after[name]
        notes = []
        if master != other_master:
            kinds["master changed"] += 1
            notes.append(f"master {master} -> {other_master}")
        location = place[:2] if place else None
        other_location = other_place[:2] if other_place else None
        if location != other_location:
            kinds["moved"] += 1
            notes.append(f"location {describe(place)} -> {describe(other_place)}")
        if place and other_place and place[2] != other_place[2]:
            kinds["orientation changed"] += 1
            notes.append(f"orientation {place[2]} -> {other_place[2]}")
        if notes:
            differing.append(f"{name}: {', '.join(notes)}")
    for name, (master, place) in after.items():
        if name not in before:
            kinds["added"] += 1
            differing.append(f"{name}: added ({master} at {describe(place)})")

    fill = sum(1 for master, _ in before.values() if FILL.match(master))
    common = len(set(before) & set(after))
    report(f"Instances: {len(before)} before, {len(after)} after ({fill} fill and decap before), "
           f"{common} compared by name")
    if not differing:
        report("Instances: all equal in master, location and orientation")
        return 0
    report(f"Instances: {len(differing)} differ, first {min(len(differing), SHOWN)}:")
    for line in differing[:SHOWN]:
        report(f"  {line}")
    for kind in ("added", "removed", "moved", "master changed", "orientation changed"):
        report(f"  {kind}: {kinds[kind]}")
    return len(differing)


# Compare nets

def list_names(title, names):
    report(f"{title}: {len(names)}")
    shown = names[:LISTED]
    for start in range(0, len(shown), 4):
        report("  " + " ".join(shown[start:start + 4]))
    if len(names) > LISTED:
        report(f"  ... and {len(names) - LISTED} more")


def compare_nets(label, before, after):
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    connections = [name for name in before if name in after and before[name][0] != after[name][0]]
    routing = [name for name in before if name in after and before[name][1] != after[name][1]]
    report(f"{label}: {len(before)} before, {len(after)} after")
    list_names(f"{label} added", added)
    list_names(f"{label} removed", removed)
    list_names(f"{label} with other connections", connections)
    list_names(f"{label} with other routing", routing)


# Derive the base layers

def base_layers(tech_directory):
    """GDS layers below M1, from the KLayout technology and layer properties"""
    technologies = sorted(glob.glob(os.path.join(tech_directory, "*.lyt")))
    if len(technologies) != 1:
        raise CheckError(f"expected one KLayout technology file in {tech_directory}, found {len(technologies)}")
    technology = ElementTree.parse(technologies[0]).getroot()
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"{technologies[0]} names no layer properties file")
    properties_path = os.path.join(tech_directory, properties_name)
    if not os.path.isfile(properties_path):
        raise CheckError(f"no layer properties file {properties_path}")
    report(f"Layer map: {technologies[0]} and {properties_path}")

    # Read symbols and connections
    symbols = {}
    for symbol in technology.iter("symbols"):
        name, _, expression = (symbol.text or "").partition("=")
        symbols[name.strip()] = [(int(layer), int(datatype)) for layer, datatype in LAYER.findall(expression)]
    upward = collections.defaultdict(set)
    for connection in technology.iter("connection"):
        chain = [part.strip() for part in (connection.text or "").split(",")]
        for lower, upper in zip(chain, chain[1:]):
            upward[lower].add(upper)
    if "M1" not in symbols or "M1" not in upward:
        raise CheckError(f"{technologies[0]} defines no M1 symbol and connection")

    # Walk up the stack from M1
    stack = set()
    pending = ["M1"]
    while pending:
        name = pending.pop()
        if name not in stack:
            stack.add(name)
            pending.extend(upward[name])

    # Name the layer numbers
    entries = {}
    labels = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        match = LAYER.match(entry.findtext("source") or "")
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            words = (entry.findtext("name") or "").split()
            entries[key] = words[3] if len(words) > 3 else ""
            labels[key] = " ".join(word for word in words[3:] if word != "drawing")
    mapping = technology.find("reader-options/lefdef/layer-map")
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping.text if mapping is not None else ""):
        key = (int(layer), int(datatype))
        if not entries.get(key):
            entries[key] = labels[key] = name

    metal_numbers = {layer for name in stack for layer, _ in symbols.get(name, [])}
    metal_numbers |= {layer for (layer, _), name in entries.items() if name in stack}
    annotation = {key for key, name in entries.items() if name in ANNOTATION}
    base = {key for key in entries if key[0] not in metal_numbers and key not in annotation}
    for name, layers in symbols.items():
        if name not in stack:
            base |= {key for key in layers if key[0] not in metal_numbers}
            if len(layers) == 1 and not labels.get(layers[0]):
                labels[layers[0]] = name
    base_numbers = {layer for layer, _ in base}
    return base, base_numbers, metal_numbers, annotation, labels


# Compare the GDS files

def flat_counts(layout, top):
    """Flat shape count of every layer under the top cell"""
    multiplicity = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if multiplicity[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            multiplicity[instance.cell_index] += multiplicity[index] * instance.cell_inst.size()
    counts = collections.Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for index, times in multiplicity.items():
            if times:
                counts[(info.layer, info.datatype)] += layout.cell(index).shapes(layer_index).size() * times
    return counts


def load_gds(database, path, top_name):
    start = time.time()
    progress(f"Reading {path}")
    layout = database.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    counts = flat_counts(layout, top)
    progress(f"  {layout.cells()} cells, top {top_name} in {time.time() - start:.1f} s")
    return layout, top, counts


def compare_gds(args, top_name):
    try:
        import klayout.db as database
    except ImportError as error:
        raise CheckError(f"the klayout Python module is not available: {error}") from None

    tech_directory = args.klayout_tech
    if not tech_directory:
        if not os.environ.get("FLOW_HOME"):
            raise CheckError("FLOW_HOME is not set and --klayout-tech is not given")
        tech_directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
    if not os.path.isdir(tech_directory):
        raise CheckError(f"no KLayout technology directory {tech_directory}")
    base, base_numbers, metal_numbers, annotation, names = base_layers(tech_directory)
    if not base:
        raise CheckError("the layer map gives no layer below M1")

    before, before_top, before_counts = load_gds(database, args.before_gds, top_name)
    after, after_top, after_counts = load_gds(database, args.after_gds, top_name)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckError(f"database units differ: {before.dbu} and {after.dbu}")

    # Add every datatype of a base layer number that either side holds
    present = {key for key, count in list(before_counts.items()) + list(after_counts.items()) if count}
    layers = sorted(base | {key for key in present if key[0] in base_numbers})
    unknown = sorted(key for key in present
                     if key[0] not in base_numbers and key[0] not in metal_numbers and key not in annotation)
    report("Base layers (below M1, from the layer map): "
           + ", ".join(f"{layer}/{datatype} {names.get((layer, datatype), '')}".strip() for layer, datatype in layers))
    if unknown:
        report("Not in the layer map, not compared: " + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    compared = [key for key in layers if key in present]
    if not compared:
        raise CheckError("neither GDS holds a shape on any base layer")

    # XOR the flattened tops tile by tile
    start = time.time()
    processor = database.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    results = {}
    script = []
    for number, (layer, datatype) in enumerate(compared):
        info = database.LayerInfo(layer, datatype)
        processor.input(f"a{number}", database.RecursiveShapeIterator(before, before_top, before.layer(info)))
        processor.input(f"b{number}", database.RecursiveShapeIterator(after, after_top, after.layer(info)))
        results[(layer, datatype)] = database.Region()
        processor.output(f"x{number}", results[(layer, datatype)])
        script.append(f"_output(x{number}, a{number} ^ b{number});")
    processor.queue(" ".join(script))
    progress(f"XOR of {len(compared)} layers on {args.threads} threads, {args.tile} um tiles")
    processor.execute("base layer XOR")
    progress(f"  done in {time.time() - start:.1f} s")

    # The XOR count is of polygons cut at the tile edges and only its being zero matters
    report(f"{'layer':>8} {'name':>14} {'before':>12} {'after':>12} {'XOR':>10}")
    differing = []
    for key in layers:
        label = f"{key[0]}/{key[1]}"
        if key not in present:
            report(f"{label:>8} {names.get(key, ''):>14} {'absent in both':>36}")
            continue
        xor = results[key].count()
        line = f"{label:>8} {names.get(key, ''):>14} {before_counts[key]:>12} {after_counts[key]:>12} {xor:>10}"
        if xor:
            differing.append(label)
            box = results[key].bbox().to_dtype(before.dbu)
            line += f"  in {box}"
        report(line)
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--top", help="top cell, by default the DEF's DESIGN")
    parser.add_argument("--output", required=True, help="summary file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="XOR tile size in um")
    parser.add_argument("--klayout-tech", help="KLayout technology directory of the kit")
    args = parser.parse_args()

    start = time.time()
    reasons = []
    try:
        if not 1 <= args.threads <= 4:
            raise CheckError(f"--threads must be 1 to 4, not {args.threads}")
        report(f"Metal-only check of {args.after_def} against {args.before_def}")
        for path in (args.before_def, args.after_def, args.before_gds, args.after_gds):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")

        # Compare the DEFs
        before = load_def(args.before_def)
        after = load_def(args.after_def)
        if before[0] != after[0]:
            raise CheckError(f"the DEFs hold different designs: {before[0]} and {after[0]}")
        if before[1] != after[1]:
            raise CheckError(f"the DEFs use different units: {before[1]} and {after[1]}")
        top_name = args.top or before[0]
        if compare_instances(before[2], after[2]):
            reasons.append("instances differ")
        compare_nets("Nets", before[3], after[3])
        compare_nets("Special nets", before[4], after[4])
        del before, after

        # Compare the base layers
        report(f"Base layers of {args.after_gds} against {args.before_gds}, top cell {top_name}")
        differing = compare_gds(args, top_name)
        if differing:
            reasons.append("base layers differ on " + " ".join(differing))
    except CheckError as error:
        reasons.append(str(error))
    except Exception as error:
        reasons.append(f"{type(error).__name__}: {error}")

    report(f"Run time {time.time() - start:.0f} s")
    if reasons:
        report(f"METAL-ONLY FAIL: {'; '.join(reasons)}")
    else:
        report("METAL-ONLY PASS: same instances and same layers below M1")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(summary) + "\n")
    except OSError as error:
        print(f"METAL-ONLY FAIL: cannot write {args.output}: {error}", flush=True)
        return 1
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
