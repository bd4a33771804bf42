"""Structural Verilog netlist reader"""

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;:.=#])")


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    result = []
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at '{text[position:position + 40]}'")
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            result.append(("name", escaped))
        elif name is not None:
            result.append(("name", name))
        elif constant is not None:
            result.append(("constant", constant))
        elif number is not None:
            result.append(("number", number))
        else:
            result.append(("mark", mark))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a net or port, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits(name)


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        value = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        value = format(int(digits), "b")
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in value]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            items = tokenize(handle.read())
        parse(items, modules, path)
    return modules


def parse(items, modules, path):
    position = 0

    def peek(offset=0):
        index = position + offset
        return items[index] if index < len(items) else (None, None)

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise NetlistError(f"{path} ends early")
        item = items[position]
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{path}: expected '{expected}' but found '{item[1]}'")
        position += 1
        return item

    def expression(module):
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits += expression(module)
                kind, value = take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"{path}: '{value}' inside a concatenation")
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{path}: '{value}' where a net was expected")
        name = value
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(items):
        kind, value = take()
        if value != "module":
            raise NetlistError(f"{path}: '{value}' outside a module")
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                kind, value = take()
                if kind == "name":
                    module.port_order.append(value)
            take(")")
        take(";")
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declared = value
                span = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span is not None:
                        module.ranges[name] = span
                    if declared in ("input", "output", "inout"):
                        module.ports[name] = declared
                    separator = take()[1]
                    if separator == ";":
                        break
            elif value == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: an assign in {module.name} joins {len(left)} bits to {len(right)}")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                cell = value
                if peek()[1] == "#":
                    raise NetlistError(f"{path}: {cell} in {module.name} has parameters, which a netlist should not")
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = [] if peek()[1] == ")" else expression(module)
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"{path}: '{value}' in module {module.name}")
