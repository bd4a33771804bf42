#!/usr/bin/env python3
"""Logic difference of a functional change"""

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "checks"))

from cell_models import ModelError, read_liberty, to_verilog  # noqa: E402
from verilog_netlist import NetlistError, read_netlists  # noqa: E402


class DifferenceError(Exception):
    pass


# Cell functions as Python on bit vectors of the width's mask

def compile_cells(library):
    functions = {}
    for name, cell in library.items():
        outputs = {}
        state = cell["state"]
        for pin, item in cell["pins"].items():
            if item.get("direction") != "output":
                continue
            function = item.get("function")
            if function is None:
                outputs[pin] = None
                continue
            text = to_verilog(function, python=True)
            text = text.replace("(1 ^ ", "(MASK ^ ")
            text = re.sub(r"(?<![A-Za-z0-9_\[])1(?![A-Za-z0-9_\]])", "MASK", text)
            outputs[pin] = text
        inputs = [pin for pin, item in cell["pins"].items() if item.get("direction") == "input"]
        # A register that stores the complement of its data, as the kit's
        # QN flops do, keeps the register's value in the complement of its
        # first state variable
        inverted = False
        if state and state.get("next_state"):
            text = to_verilog(state["next_state"], python=True)
            inverted = eval(text, {}, {pin: 1 for pin in inputs}) & 1 == 0
        functions[name] = {"outputs": outputs, "inputs": inputs,
                           "state": state["names"] if state else None, "inverted": inverted}
    return functions


class Design:
    """One flat netlist: every net's driver, and the variables where
    evaluation stops (ports, register states, outputs of blocks)."""

    def __init__(self, path, top, cells):
        modules = read_netlists([path])
        if top not in modules:
            raise DifferenceError(f"{path} has no module {top}")
        module = modules[top]
        self.path = path
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers[bit] = ("variable", f"port:{bit}")
        for cell, name, pins in module.instances:
            model = cells.get(cell)
            if model is None:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        if bit not in self.drivers:
                            self.drivers.setdefault(bit, ("variable", f"block:{name}/{pin}[{index}]"))
                continue
            if model["state"] is not None:
                self.registers[name] = (cell, pins)
            for pin, bits in pins.items():
                if pin not in model["inputs"] and (pin not in model["outputs"] or len(bits) != 1):
                    for index, bit in enumerate(bits):
                        self.drivers.setdefault(bit, ("variable", f"block:{name}/{pin}[{index}]"))
            for pin, function in model["outputs"].items():
                bits = pins.get(pin, [])
                if len(bits) != 1:
                    continue
                if function is None:
                    self.drivers[bits[0]] = ("variable", f"output:{name}/{pin}")
                else:
                    self.drivers[bits[0]] = ("cell", name, cell, pins, function)
        # Block pins that are inputs of a block are driven elsewhere, so a
        # block output is only its variable where no cell drives the net
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise DifferenceError(f"{self.path}: assign loop at {net}")
        return net

    def evaluate(self, net, variables, mask, path=None):
        net = self.resolve(net)
        if net.startswith("1'b"):
            return mask if net == "1'b1" else 0
        if net in self.values:
            return self.values[net]
        path = set() if path is None else path
        if net in path:
            raise DifferenceError(f"{self.path}: combinational loop through {net}")
        driver = self.drivers.get(net)
        if driver is None:
            raise DifferenceError(f"{self.path}: net {net} has no driver")
        if driver[0] == "variable":
            self.values[net] = variables(driver[1])
            return self.values[net]
        _, name, cell, pins, function = driver
        model = self.cells[cell]
        local = {"MASK": mask}
        if model["state"] is not None:
            state = variables(f"register:{name}")
            if model["inverted"]:
                state = mask ^ state
            names = model["state"]
            local[names[0]] = state
            if len(names) > 1:
                local[names[1]] = mask ^ state
        else:
            path.add(net)
            for pin in model["inputs"]:
                bits = pins.get(pin, [])
                local[pin] = self.evaluate(bits[0], variables, mask, path) if len(bits) == 1 else 0
            path.discard(net)
        self.values[net] = eval(function, {}, local) & mask
        return self.values[net]

    def support(self, net, limit, seen=None, found=None):
        """Variables that a net's cone reaches, up to a count"""
        seen = set() if seen is None else seen
        found = set() if found is None else found
        net = self.resolve(net)
        if net.startswith("1'b") or net in seen or len(found) > limit:
            return found
        seen.add(net)
        driver = self.drivers.get(net)
        if driver is None:
            raise DifferenceError(f"{self.path}: net {net} has no driver")
        if driver[0] == "variable":
            found.add(driver[1])
            return found
        _, name, cell, pins, _ = driver
        if self.cells[cell]["state"] is not None:
            found.add(f"register:{name}")
            return found
        for pin in self.cells[cell]["inputs"]:
            bits = pins.get(pin, [])
            if len(bits) == 1:
                self.support(bits[0], limit, seen, found)
        return found

    def data_net(self, register):
        cell, pins = self.registers[register]
        bits = pins.get("D")
        if not bits or len(bits) != 1:
            raise DifferenceError(f"{self.path}: register {register} has no single D pin")
        return bits[0]


# Reference netlists: the RTL as synthesis elaborates it, word-level cells
# with their parameters

CELL = re.compile(r"\\\$(\w+)\s*#\((.*?)\)\s*(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def read_reference(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in CELL.finditer(text):
        kind, _, name, body = match.groups()
        pins = {}
        for pin in PIN.finditer(body.strip()):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name] = (kind, pins)
    if not cells:
        raise DifferenceError(f"{path} has no cells")
    return cells


def constant_value(text):
    match = re.fullmatch(r"(\d+)'h([0-9a-fA-F]+)", text) or re.fullmatch(r"(\d+)'b([01]+)", text)
    if not match:
        return None
    width = int(match.group(1))
    value = int(match.group(2), 16 if "'h" in text else 2)
    return width, value


def reference_difference(before_path, after_path):
    """Registers whose reset value the change moves: every difference of
    the two references must be the constant of a multiplexer whose select
    is the reset, on a path of multiplexer data inputs to a register"""
    before = read_reference(before_path)
    after = read_reference(after_path)
    if set(before) != set(after):
        raise DifferenceError("the references have other cells")
    drivers = {}
    loads = {}
    for name, (kind, pins) in after.items():
        for pin, net in pins.items():
            if pin in ("Y", "Q"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    changes = []
    for name in sorted(after):
        kind, pins = after[name]
        old_kind, old_pins = before[name]
        if (kind, pins) == (old_kind, old_pins):
            continue
        differ = [pin for pin in pins if pins[pin] != old_pins.get(pin)]
        if kind != "mux" or differ != ["A"]:
            raise DifferenceError(f"cell {name} ({kind}) changes pins {differ}, not a multiplexer's constant")
        old = constant_value(old_pins["A"])
        new = constant_value(pins["A"])
        if old is None or new is None or old[0] != new[0]:
            raise DifferenceError(f"cell {name} changes {old_pins['A']} to {pins['A']}, not a constant of one width")
        select = pins["S"]
        # Follow the output through multiplexer data inputs to a register
        net = pins["Y"]
        register = None
        for _ in range(8):
            users = loads.get(net, [])
            if len(users) != 1:
                raise DifferenceError(f"{net} after cell {name} has {len(users)} loads, not one")
            user, pin = users[0]
            user_kind, user_pins = after[user]
            if user_kind in ("dff", "adff", "sdff", "dffe"):
                if pin != "D":
                    raise DifferenceError(f"{net} reaches register {user} at {pin}")
                register = user_pins["Q"].strip("\\ ").strip()
                break
            if user_kind != "mux" or pin not in ("A", "B"):
                raise DifferenceError(f"{net} passes {user_kind} cell {user}, not a multiplexer's data input")
            net = user_pins["Y"]
        if register is None:
            raise DifferenceError(f"no register after cell {name}")
        width, old_value = old
        _, new_value = new
        for bit in range(width):
            old_bit = old_value >> bit & 1
            new_bit = new_value >> bit & 1
            if old_bit != new_bit:
                changes.append((f"{register}[{bit}]", old_bit, new_bit, select, name))
    return after, changes


def reference_function(cells, net, variables, mask, values=None):
    """Value of a one-bit net of a reference, through its logic cells down
    to registers and ports"""
    values = {} if values is None else values
    net = net.strip()
    if net in values:
        return values[net]
    constant = constant_value(net)
    if constant is not None:
        return mask if constant[1] else 0
    drivers = {pins.get("Y", pins.get("Q")): (name, kind, pins) for name, (kind, pins) in cells.items()}
    if net not in drivers:
        values[net] = variables(f"port:{net}")
        return values[net]
    name, kind, pins = drivers[net]
    if kind in ("dff", "adff", "sdff", "dffe"):
        values[net] = variables(f"register:{net.strip(chr(92)).strip()}")
        return values[net]
    operands = [reference_function(cells, pins[pin], variables, mask, values) for pin in ("A", "B") if pin in pins]
    if kind in ("and", "logic_and"):
        value = operands[0] & operands[1]
    elif kind in ("or", "logic_or"):
        value = operands[0] | operands[1]
    elif kind in ("not", "logic_not"):
        value = mask ^ operands[0]
    elif kind == "xor":
        value = operands[0] ^ operands[1]
    else:
        raise DifferenceError(f"the reset passes a {kind} cell, {name}")
    values[net] = value
    return value



def register_key(name):
    """Name of a register without the suffix that synthesis gives its kind"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def random_variables(seed, width, fixed):
    generator = random.Random(seed)
    cache = {}

    def variables(key):
        if key in fixed:
            return fixed[key]
        if key not in cache:
            cache[key] = generator.getrandbits(width)
        return cache[key]
    return variables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="reference netlist of the RTL before the change")
    parser.add_argument("--after", required=True, help="reference netlist of the RTL after the change")
    parser.add_argument("--layout", required=True, help="netlist of the layout that the change is made on")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        # Changed reset values, from the references
        print(f"Comparing {args.before} with {args.after}")
        reference, changes = reference_difference(args.before, args.after)
        if not changes:
            raise DifferenceError("the references differ in no reset value")
        selects = sorted({select for _, _, _, select, _ in changes})
        if len(selects) != 1:
            raise DifferenceError(f"the changes hang on several selects: {selects}")
        select = selects[0]
        for register, old, new, _, cell in changes:
            print(f"  {register}: reset value {old} becomes {new} (multiplexer {cell}, selected while {select} is 0)")

        # The reset's inputs and its table over them
        support = []

        def recording(key):
            if key not in support:
                support.append(key)
            return 0
        reference_function(reference, select, recording, 1)
        combos = 1 << len(support)
        if combos > 64:
            raise DifferenceError(f"the reset has {len(support)} inputs, too many to tabulate")
        repeats = 16
        width = combos * repeats
        mask = (1 << width) - 1
        fixed = {}
        for index, key in enumerate(support):
            value = 0
            for combo in range(combos):
                if combo >> index & 1:
                    value |= ((1 << repeats) - 1) << (combo * repeats)
            fixed[key] = value

        def table(value):
            rows = []
            for combo in range(combos):
                chunk = value >> (combo * repeats) & ((1 << repeats) - 1)
                if chunk not in (0, (1 << repeats) - 1):
                    return None
                rows.append(1 if chunk else 0)
            return tuple(rows)
        reset_low = table(reference_function(reference, select, lambda key: fixed[key], mask))
        print(f"{select} is a function of {', '.join(support)}: {reset_low}")
        if reset_low is None or len(set(reset_low)) != 2:
            raise DifferenceError(f"{select} is not a function of its inputs alone")

        # Registers and reset nets of the layout
        print(f"Reading {args.layout}")
        cells = compile_cells(read_liberty(args.liberty))
        layout = Design(args.layout, args.top, cells)
        layout_keys = {register_key(name): name for name in layout.registers}
        layout_fixed = {}
        for key, value in fixed.items():
            kind, name = key.split(":", 1)
            if kind == "register":
                if name not in layout_keys:
                    raise DifferenceError(f"the layout lacks the register {name}")
                layout_fixed[f"register:{layout_keys[name]}"] = value
            else:
                layout_fixed[key] = value
        variables = random_variables(args.seed, width, layout_fixed)
        reset_high = tuple(1 - row for row in reset_low)
        low_nets = []
        high_nets = []
        for net in sorted(layout.drivers):
            driver = layout.drivers[net]
            if driver[0] != "cell" or layout.cells[driver[2]]["state"] is not None:
                continue
            rows = table(layout.evaluate(net, variables, mask))
            if rows not in (reset_low, reset_high):
                continue
            # The table holds on random values of everything else; the
            # cone must also reach nothing but the reset's inputs
            if not layout.support(net, len(layout_fixed)) <= set(layout_fixed):
                continue
            if rows == reset_low:
                low_nets.append((net, driver[1]))
            else:
                high_nets.append((net, driver[1]))
        print(f"{len(low_nets)} nets of the layout carry the reset active low and {len(high_nets)} active high")
        if not low_nets and not high_nets:
            raise DifferenceError("no net of the layout carries the reset")

        with open(args.output, "w") as out:
            for register, old, new, _, _ in changes:
                if register not in layout_keys:
                    raise DifferenceError(f"the layout lacks the register {register}")
                kind = "set" if new == 1 else "clear"
                out.write(f"register\t{layout_keys[register]}\t{old}\t{new}\t{kind}\n")
            for net, driver in low_nets:
                out.write(f"reset_low\t{net}\t{driver}\n")
            for net, driver in high_nets:
                out.write(f"reset_high\t{net}\t{driver}\n")
        print(f"Wrote {len(changes)} changed registers and {len(low_nets) + len(high_nets)} reset nets to {args.output}")
    except (DifferenceError, ModelError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"Fault: {error}")
        sys.exit(1)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
