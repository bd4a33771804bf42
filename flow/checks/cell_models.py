#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import gzip
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from verilog_netlist import NetlistError, read_netlists  # noqa: E402


class ModelError(Exception):
    pass


# Liberty reading

ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
KEPT = {"direction", "function", "next_state", "clocked_on", "clear", "preset",
        "clear_preset_var1", "clear_preset_var2", "data_in", "enable",
        "clock_gating_integrated_cell", "clock_gate_clock_pin", "clock_gate_enable_pin",
        "clock_gate_test_pin", "clock_gate_out_pin"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted=None):
    """Pins, functions and state groups of each cell, by a walk over the
    group nesting that keeps only the attributes that give function."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                group = GROUP.match(line)
                if group:
                    opens -= 1
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = None
                        if wanted is None or name in wanted:
                            cell = {"name": name, "pins": {}, "state": None, "gate": None}
                            cells[name] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        cell["pins"][name] = {}
                        cell["current_pin"] = name
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        names = [item.strip() for item in name.split(",")]
                        cell["state"] = {"kind": kind, "names": names}
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None and attribute.group(1) in KEPT:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell["gate"] = value
                        elif len(stack) == 3 and stack[-1] == "pin":
                            cell["pins"][cell["current_pin"]][key] = value
                        elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                            cell["state"][key] = value
                stack.extend(["group"] * opens)
                for _ in range(closes):
                    if not stack:
                        raise ModelError(f"{path} closes more groups than it opens")
                    stack.pop()
            if stack:
                raise ModelError(f"{path} ends inside a group")
    for cell in cells.values():
        cell.pop("current_pin", None)
    return cells


# Boolean functions

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def tokens(text):
    position = 0
    result = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read function '{text}' at '{text[position:]}'")
        result.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return result


def to_verilog(text, python=False):
    """A Liberty function as a Verilog expression, or as a Python one on 0
    and 1. Juxtaposition and * are AND, + and | are OR, ^ is XOR, ! before
    and ' after a term invert it."""
    items = tokens(text)
    position = [0]

    def invert(item):
        return f"(1 ^ {item})" if python else f"~{item}"

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        item = peek()
        position[0] += 1
        return item

    def primary():
        item = take()
        if item is None:
            raise ModelError(f"function '{text}' ends early")
        if item == "!":
            result = invert(primary())
        elif item == "(":
            result = f"({expression()})"
            if take() != ")":
                raise ModelError(f"function '{text}' has an open parenthesis")
        elif item in ("0", "1"):
            result = item if python else f"1'b{item}"
        elif re.match(r"[A-Za-z_]", item):
            result = item
        else:
            raise ModelError(f"function '{text}' has '{item}' out of place")
        while peek() == "'":
            take()
            result = invert(result)
        return result

    def term():
        result = [primary()]
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            result.append(primary())
        return " & ".join(result) if len(result) > 1 else result[0]

    def exclusive():
        result = [term()]
        while peek() == "^":
            take()
            result.append(term())
        return " ^ ".join(f"({item})" for item in result) if len(result) > 1 else result[0]

    def expression():
        result = [exclusive()]
        while peek() in ("+", "|"):
            take()
            result.append(exclusive())
        return " | ".join(f"({item})" for item in result) if len(result) > 1 else result[0]

    value = expression()
    if peek() is not None:
        raise ModelError(f"function '{text}' has '{peek()}' left over")
    return value


def edge_of(text):
    """Event and level of a clock, clear or preset given as X or !X."""
    text = text.strip()
    match = re.fullmatch(r"(!?)\s*([A-Za-z_][A-Za-z0-9_]*)|([A-Za-z_][A-Za-z0-9_]*)'", text)
    if not match:
        raise ModelError(f"'{text}' is not a single pin or its inverse")
    if match.group(3):
        return f"negedge {match.group(3)}", f"!{match.group(3)}"
    if match.group(1):
        return f"negedge {match.group(2)}", f"!{match.group(2)}"
    return f"posedge {match.group(2)}", match.group(2)


# Verilog models

def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, item in pins.items() if item.get("direction") == "input")
    outputs = sorted(pin for pin, item in pins.items() if item.get("direction") == "output")
    if not outputs:
        raise ModelError(f"{name} has no output pin")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Integrated clock gate: enable and test enable latched while the
    # clock is low
    if cell["gate"] is not None:
        if cell["gate"] != "latch_posedge_precontrol":
            raise ModelError(f"{name} is a clock gate of kind {cell['gate']}, which has no model here")
        role = {}
        for pin, item in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if item.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise ModelError(f"{name} does not name all four clock gate pins")
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg enable_latched;",
                  "  always @*",
                  f"    if (!{clock})",
                  f"      enable_latched = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;",
                  "endmodule", ""]
        return "\n".join(lines)

    state = cell["state"]
    if state is not None:
        variables = state["names"]
        lines += [f"  reg {variable};" for variable in variables]
        if state["kind"] == "ff":
            if "clocked_on" not in state or "next_state" not in state:
                raise ModelError(f"{name} has a flop without clock or next state")
            clock_event, _ = edge_of(state["clocked_on"])
            events = [clock_event]
            branches = []
            clear = state.get("clear")
            preset = state.get("preset")
            both = None
            if clear and preset:
                both = (state.get("clear_preset_var1"), state.get("clear_preset_var2"))
                if both[0] not in ("L", "H") or both[1] not in ("L", "H"):
                    raise ModelError(f"{name} sets its state to {both} under clear and preset, which has no model here")
            for text, value in ((clear, 0), (preset, 1)):
                if text:
                    event, level = edge_of(text)
                    events.append(event)
                    branches.append((level, value))
            lines.append(f"  always @({' or '.join(events)})")
            keyword = "if"
            if both is not None:
                level = " && ".join(f"({item[0]})" for item in branches)
                first = 1 if both[0] == "H" else 0
                second = 1 if both[1] == "H" else 0
                lines.append(f"    {keyword} ({level}) begin {variables[0]} <= 1'b{first}; "
                             f"{variables[1]} <= 1'b{second}; end")
                keyword = "else if"
            for level, value in branches:
                lines.append(f"    {keyword} ({level}) begin {variables[0]} <= 1'b{value}; "
                             f"{variables[1]} <= 1'b{1 - value}; end")
                keyword = "else if"
            next_state = to_verilog(state["next_state"])
            if keyword == "if":
                lines.append(f"    begin {variables[0]} <= {next_state}; {variables[1]} <= ~({next_state}); end")
            else:
                lines.append(f"    else begin {variables[0]} <= {next_state}; {variables[1]} <= ~({next_state}); end")
        else:
            if "enable" not in state or "data_in" not in state:
                raise ModelError(f"{name} has a latch without enable or data")
            if any(key in state for key in ("clear", "preset")):
                raise ModelError(f"{name} is a latch with clear or preset, which has no model here")
            lines += ["  always @*",
                      f"    if ({to_verilog(state['enable'])}) begin",
                      f"      {variables[0]} = {to_verilog(state['data_in'])};",
                      f"      {variables[1]} = ~({to_verilog(state['data_in'])});",
                      "    end"]

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ModelError(f"{name} output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# Cells that a netlist uses, and those of them that connect no pin (taps
# and fill), which get empty models

def used_cells(netlists):
    modules = read_netlists(netlists)
    used = set()
    connected = set()
    for module in modules.values():
        for cell, _, pins in module.instances:
            used.add(cell)
            if any(pins.values()):
                connected.add(cell)
    return used - set(modules), connected - set(modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells are modeled")
    parser.add_argument("--skip", nargs="*", default=[], help="modules that have models or netlists of their own")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        used, connected = used_cells(options.netlist)
        wanted = used - set(options.skip)
        cells = read_liberty(options.liberty, wanted)
        missing = sorted(name for name in wanted - set(cells) if name in connected)
        if missing:
            raise ModelError(f"no Liberty model for {', '.join(missing)}")
        empty = sorted(wanted - set(cells))
        with open(options.output, "w") as out:
            out.write("// Cell models written from Liberty functions\n\n")
            for name in sorted(cells):
                out.write(model(cells[name]))
                out.write("\n")
            for name in empty:
                out.write(f"module {name} ();\nendmodule\n\n")
    except (ModelError, NetlistError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"cell_models: {len(cells)} cell models written to {options.output}")


if __name__ == "__main__":
    main()
