#!/usr/bin/env python3
"""Scan chain trace and shift bench"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_models import ModelError, read_liberty, to_verilog  # noqa: E402
from verilog_netlist import NetlistError, read_netlists  # noqa: E402


class ChainError(Exception):
    pass


def evaluate(function, values):
    return eval(to_verilog(function, python=True), {}, dict(values)) & 1


# Cell roles

def cell_roles(cells, scan_input, scan_enable):
    """Buffers and inverters pass a chain on; a scan flop takes it at its
    scan input and gives it out at each output, inverted or not."""
    roles = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, item in pins.items() if item.get("direction") == "input"]
        outputs = [pin for pin, item in pins.items() if item.get("direction") == "output"]
        state = cell["state"]
        if state is None and cell["gate"] is None and len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]].get("function", "")
            table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if table == [0, 1]:
                roles[name] = ("buffer", inputs[0], outputs[0], 0)
            elif table == [1, 0]:
                roles[name] = ("buffer", inputs[0], outputs[0], 1)
        elif cell["gate"] is not None:
            clock = [pin for pin, item in pins.items() if item.get("clock_gate_clock_pin") == "true"]
            if len(clock) != 1 or len(outputs) != 1:
                raise ChainError(f"{name} is a clock gate without one clock pin and one output")
            roles[name] = ("gate", clock[0], outputs[0], 0)
        elif state is not None and state["kind"] == "ff" and scan_input in inputs and scan_enable in inputs:
            variable = state["names"][0]
            others = [pin for pin in inputs if pin not in (scan_input, scan_enable)]
            polarity = {}
            for output in outputs:
                seen = set()
                for shifted in (0, 1):
                    for rest in range(2 ** len(others)):
                        values = {pin: (rest >> index) & 1 for index, pin in enumerate(others)}
                        values[scan_input] = shifted
                        values[scan_enable] = 1
                        stored = evaluate(state["next_state"], values)
                        given = evaluate(pins[output]["function"], {variable: stored, state["names"][1]: 1 - stored})
                        seen.add(given ^ shifted)
                if len(seen) != 1:
                    raise ChainError(f"{name} output {output} does not follow its scan input in shift")
                polarity[output] = seen.pop()
            clock = state.get("clocked_on", "").strip()
            roles[name] = ("flop", scan_input, polarity, clock)
    return roles


# Chain tracing

class Tracer:
    def __init__(self, modules, roles, scan_in_port, scan_out_port):
        self.modules = modules
        self.roles = roles
        self.scan_in_port = scan_in_port
        self.scan_out_port = scan_out_port
        self.sinks = {}
        self.drivers = {}
        self.inside = {}
        for name, module in modules.items():
            self.index(name, module)

    def index(self, name, module):
        """Loads of each net, with assigns taken as joins"""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        sinks = {}
        drivers = {}
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    sinks.setdefault(find(bit), []).append((cell, instance, pin, offset))
                    if self.is_output(cell, pin):
                        drivers[find(bit)] = (cell, instance, pin, offset)
        module.find = find
        self.sinks[name] = sinks
        self.drivers[name] = drivers

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "output"
        role = self.roles.get(cell)
        if role is None:
            return False
        if role[0] == "flop":
            return pin in role[2]
        return pin == role[2]

    def clock_root(self, module_name, net):
        """Input port that a clock net comes from, through buffers and clock
        gates, or None"""
        module = self.modules[module_name]
        for _ in range(100):
            net = module.find(net)
            if net.split("[")[0] in module.ports and module.ports[net.split("[")[0]] == "input":
                return net
            driver = self.drivers[module_name].get(net)
            if driver is None:
                return None
            cell, instance, pin, _ = driver
            role = self.roles.get(cell)
            if role is None or role[0] not in ("buffer", "gate"):
                return None
            bits = self.pins_of(module_name, instance).get(role[1], [])
            if len(bits) != 1:
                return None
            net = bits[0]
        return None

    def next_links(self, module_name, net, polarity):
        """Scan inputs, blocks' scan ports and module scan outputs reached
        from a net through buffers and inverters"""
        module = self.modules[module_name]
        found = []
        queue = [(module.find(net), polarity)]
        seen = set()
        output_bits = {module.find(bit): bit for bit in module.bits(self.scan_out_port)} \
            if self.scan_out_port in module.ports else {}
        while queue:
            net, polarity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_bits:
                found.append(("port", output_bits[net], polarity))
            for cell, instance, pin, offset in self.sinks[module_name].get(net, []):
                if cell in self.modules:
                    if pin == self.scan_in_port:
                        found.append(("block", (cell, instance, offset), polarity))
                    continue
                role = self.roles.get(cell)
                if role is None:
                    continue
                if role[0] == "buffer" and pin == role[1]:
                    for bit in self.pins_of(module_name, instance).get(role[2], []):
                        queue.append((module.find(bit), polarity ^ role[3]))
                elif role[0] == "flop" and pin == role[1]:
                    found.append(("flop", (cell, instance), polarity))
        return found

    def pins_of(self, module_name, instance):
        if module_name not in self.inside:
            self.inside[module_name] = {name: pins for _, name, pins in self.modules[module_name].instances}
        return self.inside[module_name][instance]

    def trace(self, module_name, start_bit, path):
        """Flops, inversion and scan output bit of the chain that enters a
        module at one scan input bit"""
        module = self.modules[module_name]
        net = start_bit
        polarity = 0
        flops = 0
        blocks = []
        visited = set()
        clocks = set()
        while True:
            links = self.next_links(module_name, net, polarity)
            if len(links) == 0:
                raise ChainError(f"the chain from {path}{start_bit} is broken after {flops} flops at net {net}")
            if len(links) > 1:
                names = ", ".join(str(link[1]) for link in links[:4])
                raise ChainError(f"the chain from {path}{start_bit} forks after {flops} flops at net {net} to {names}")
            kind, item, polarity = links[0]
            if kind == "port":
                return flops, polarity, item, blocks, clocks
            if kind == "block":
                cell, instance, offset = item
                inner = self.modules[cell]
                bit = inner.bits(self.scan_in_port)[offset]
                inner_flops, inner_polarity, exit_bit, _, inner_clocks = self.trace(cell, bit, f"{path}{instance}/")
                pins = self.pins_of(module_name, instance)
                for inner_clock in inner_clocks:
                    port = inner_clock.split("[")[0]
                    offset = inner.bits(port).index(inner_clock)
                    outer = pins.get(port, [])
                    root = self.clock_root(module_name, outer[offset]) if offset < len(outer) else None
                    if root is None:
                        raise ChainError(f"the clock {inner_clock} of {path}{instance} reaches no input port")
                    clocks.add(root)
                flops += inner_flops
                polarity ^= inner_polarity
                exit_port = exit_bit.split("[")[0]
                exit_offset = inner.bits(exit_port).index(exit_bit)
                pins = self.pins_of(module_name, instance)
                if exit_port not in pins or exit_offset >= len(pins[exit_port]):
                    raise ChainError(f"{path}{instance} leaves its {exit_bit} open")
                blocks.append(f"{instance}/{bit}->{exit_bit}")
                net = pins[exit_port][exit_offset]
                continue
            cell, instance = item
            if instance in visited:
                raise ChainError(f"the chain from {path}{start_bit} passes {instance} twice")
            visited.add(instance)
            flops += 1
            role = self.roles[cell]
            pins = self.pins_of(module_name, instance)
            clock_pin = role[3].lstrip("!")
            root = self.clock_root(module_name, pins.get(clock_pin, ["?"])[0]) if pins.get(clock_pin) else None
            if root is None:
                raise ChainError(f"the clock of {path}{instance} reaches no input port")
            clocks.add(root)
            outputs = [(pin, bits[0]) for pin, bits in pins.items() if pin in role[2] and bits]
            if len(outputs) != 1:
                raise ChainError(f"{path}{instance} has {len(outputs)} connected outputs, so its chain cannot be followed")
            pin, net = outputs[0]
            polarity ^= role[2][pin]

    def scan_flops(self, module_name):
        count = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif self.roles.get(cell, (None,))[0] == "flop":
                count += 1
        return count


# Bench

BENCH = """// Scan shift bench of {top}
`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];
  int total;
  bit [31:0] state = 32'h{seed:08x};

  {top} dut (
{connections}
  );

  always #5 clock = ~clock;

  // Step a xorshift generator for the patterns
  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      checked[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = next_bit();
    end
    @(negedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle + 1;
          end
        end
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0)
        $display("Chain %0d: %0d flops, %0d bits out as shifted in", chain, LENGTH[chain], checked[chain]);
      else
        $display("Fault: chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, LENGTH[chain], errors[chain], checked[chain], first_error[chain]);
      if (checked[chain] == 0)
        total++;
      total += errors[chain];
    end
    if (total != 0)
      $fatal(1, "Scan shift fails: %0d wrong bits", total);
    $display("Scan shift passes: %0d chains", CHAINS);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its blocks'")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="chains the specification gives the level")
    parser.add_argument("--through", default="", help="block instance prefix whose copies n carry chains n*k to n*k+k-1, as PREFIX:K")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all shifted by one clock")
    parser.add_argument("--chain-clock", nargs="*", default=[],
                        help="chains on another clock than the first, as INDEX=CLOCK")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value in shift, as PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-input-pin", default="SI")
    parser.add_argument("--scan-enable-pin", default="SE")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1, help="start of the pattern generator, not 0")
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True)
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise ChainError(f"no module {options.top} in {' '.join(options.netlist)}")
        used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
        cells = read_liberty(options.liberty, used)
        roles = cell_roles(cells, options.scan_input_pin, options.scan_enable_pin)
        tracer = Tracer(modules, roles, options.scan_in, options.scan_out)
        top = modules[options.top]
        for port in (options.scan_in, options.scan_out):
            if port not in top.ports:
                raise ChainError(f"{options.top} has no port {port}")
        inputs = top.bits(options.scan_in)
        if len(inputs) != options.chains or len(top.bits(options.scan_out)) != options.chains:
            raise ChainError(f"{options.top} has {len(inputs)} scan inputs and {len(top.bits(options.scan_out))} "
                             f"scan outputs, against {options.chains} chains")

        chain_clocks = {int(item.split("=")[0]): item.split("=")[1] for item in options.chain_clock}

        # Trace each chain from its scan input to a scan output
        print(f"Tracing {options.chains} chains of {options.top}")
        lengths = []
        inverts = []
        lines = []
        chained = 0
        for bit in sorted(inputs, key=lambda item: int(item.split("[")[1].rstrip("]"))):
            index = int(bit.split("[")[1].rstrip("]"))
            flops, polarity, exit_bit, blocks, clocks = tracer.trace(options.top, bit, "")
            if len(clocks) != 1:
                raise ChainError(f"the chain from {bit} mixes the clocks {', '.join(sorted(clocks))}")
            expected_clock = chain_clocks.get(index, options.clocks[0])
            if expected_clock not in clocks:
                raise ChainError(f"the chain from {bit} is on {clocks.pop()}, not {expected_clock}")
            exit_index = int(exit_bit.split("[")[1].rstrip("]"))
            if exit_index != index:
                raise ChainError(f"{bit} comes out at {exit_bit}")
            if flops == 0:
                raise ChainError(f"{bit} reaches {exit_bit} through no flop")
            if options.through:
                prefix, per_block = options.through.split(":")
                per_block = int(per_block)
                expected = [f"{prefix}{index // per_block}/"] if index < per_block * len(
                    [1 for cell, name, _ in top.instances if name.startswith(prefix)]) else []
                passed = [item.split("/")[0] + "/" for item in blocks]
                if passed != expected:
                    raise ChainError(f"{bit} passes {passed or 'no block'}, not {expected or 'no block'}")
            chained += flops
            lengths.append(flops)
            inverts.append(polarity)
            line = f"{bit} -> {exit_bit}: {flops} flops on {clocks.pop()}, {'inverted' if polarity else 'not inverted'}"
            if blocks:
                line += f", through {' '.join(blocks)}"
            lines.append(line)
            print(line)

        total = tracer.scan_flops(options.top)
        lines.append(f"{chained} of {total} scan flops in chains")
        print(lines[-1])
        if chained != total:
            raise ChainError(f"{total - chained} scan flops are in no chain")
        with open(options.report, "w") as out:
            out.write("\n".join(lines) + "\n")

        # Write the bench, every other input held at 0
        held = {}
        for item in options.hold:
            port, value = item.split("=")
            held[port] = value
        connections = []
        for port in top.port_order:
            direction = top.ports.get(port)
            width = len(top.bits(port))
            if port in options.clocks:
                value = "clock"
            elif port == options.scan_in:
                value = "scan_in"
            elif port == options.scan_out:
                value = "scan_out"
            elif direction == "output":
                value = ""
            elif port in held:
                value = f"{width}'d{held.pop(port)}"
            else:
                value = "'0"
            connections.append(f"    .{port}({value})")
        if held:
            raise ChainError(f"{options.top} has no port {', '.join(held)}")
        missing = [clock for clock in options.clocks if clock not in top.ports]
        if missing:
            raise ChainError(f"{options.top} has no clock port {', '.join(missing)}")
        with open(options.bench, "w") as out:
            out.write(BENCH.format(top=options.top, chains=options.chains,
                                   cycles=max(lengths) + options.extra_cycles,
                                   lengths=", ".join(str(item) for item in lengths),
                                   inverts=", ".join(f"1'b{item}" for item in inverts),
                                   seed=options.seed or 1, connections=",\n".join(connections)))
    except (ChainError, ModelError, NetlistError, OSError, ValueError, IndexError) as error:
        print(f"Fault: check_scan_shift: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
