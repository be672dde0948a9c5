#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: traced from every scan_in port, and compared with a shift simulation."""

import argparse
import json
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.alias = {}
        self.pins_on = {}
        self.port_bit = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first


def bits_of(tokens, module):
    """Bit names, most significant first, of a connection expression."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += bits_of(item, module)
                item = []
            else:
                item.append(token)
        return bits + bits_of(item, module)
    name = tokens[0]
    if "'" in name:
        width, value = name.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    if name in module.vectors:
        high, low = module.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] not in (";", "endmodule"):
                end += 1
            if end == len(tokens):
                raise SystemExit(f"scan_chains: {path} ends inside a statement")
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                if tokens[end] == "endmodule":
                    modules[module.name] = module
                    module = None
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
                module.port_order = [token for token in statement[3:-1] if token != ","]
            elif keyword in ("input", "output", "inout", "wire"):
                if len(statement) > 1 and statement[1] == "[":
                    high, low = int(statement[2]), int(statement[4])
                    names = [token for token in statement[6:] if token != ","]
                    for name in names:
                        module.vectors[name] = (high, low)
                else:
                    names = [token for token in statement[1:] if token != ","]
                if keyword != "wire":
                    for name in names:
                        module.ports[name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                left = bits_of(statement[1:equal], module)
                right = bits_of(statement[equal + 1:], module)
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                cell, instance = statement[0], statement[1]
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        finish = start
                        while True:
                            token = statement[finish]
                            if token == "(":
                                depth += 1
                            elif token == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            finish += 1
                        pins[pin] = bits_of(statement[start:finish], module)
                        index = finish + 1
                    else:
                        index += 1
                module.instances.append((cell, instance, pins))
    for module in modules.values():
        for name, direction in module.ports.items():
            for bit in bits_of([name], module):
                module.port_bit.setdefault(module.find(bit), []).append((name, direction))
        for number, (cell, instance, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    module.pins_on.setdefault(module.find(bit), []).append((number, pin, position))
    return modules


class Tracer:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.scan_flops = self.count_scan_flops(top)

    def count_scan_flops(self, name):
        count = 0
        for cell, instance, pins in self.modules[name].instances:
            if cell in self.modules:
                count += self.count_scan_flops(cell)
            elif "scan" in self.cells.get(cell, {}):
                count += 1
        return count

    def module_of(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    def ends_from(self, path, net, seen):
        """Scan flops and top-level scan_out bits reached from a net through buffers, inverters and hierarchy."""
        key = (path, net)
        if key in seen:
            return []
        seen.add(key)
        module = self.module_of(path)
        ends = []
        for number, pin, position in module.pins_on.get(net, []):
            cell, instance, pins = module.instances[number]
            if cell in self.modules:
                child = self.modules[cell]
                if child.ports.get(pin) != "input":
                    continue
                inner = child.find(bits_of([pin], child)[position])
                ends += self.ends_from(path + (number,), inner, seen)
                continue
            summary = self.cells.get(cell)
            if summary is None:
                continue
            if "scan" in summary and pin == "SI":
                ends.append(("flop", path, number, 0))
            elif "through" in summary and pin == summary["through"]["input"]:
                output = pins.get(summary["through"]["output"])
                if output:
                    for end in self.ends_from(path, module.find(output[0]), seen):
                        kind, where, what, inversions = end
                        ends.append((kind, where, what, inversions + int(summary["through"]["inverts"])))
        for name, direction in module.port_bit.get(net, []):
            if direction != "output":
                continue
            bit = self.port_bit_name(module, name, net)
            if not path:
                if bit.startswith("scan_out["):
                    ends.append(("port", path, bit, 0))
                continue
            parent = self.module_of(path[:-1])
            cell, instance, pins = parent.instances[path[-1]]
            position = bits_of([name], module).index(bit)
            if name in pins and position < len(pins[name]):
                ends += self.ends_from(path[:-1], parent.find(pins[name][position]), seen)
        return ends

    def port_bit_name(self, module, name, net):
        for bit in bits_of([name], module):
            if module.find(bit) == net:
                return bit
        raise KeyError(name)

    def instance_name(self, path, number):
        names = []
        module = self.modules[self.top]
        for instance in path:
            names.append(module.instances[instance][1])
            module = self.modules[module.instances[instance][0]]
        names.append(module.instances[number][1])
        return "/".join(name.lstrip("\\") for name in names)

    def clock_port(self, path, number):
        """The top-level port behind a flop's clock pin, through buffers, inverters, clock gates and hierarchy."""
        module = self.module_of(path)
        net = module.find(module.instances[number][2]["CLK"][0])
        for hop in range(200):
            driver = None
            for other, pin, position in module.pins_on.get(net, []):
                cell, instance, pins = module.instances[other]
                summary = self.cells.get(cell)
                if summary is not None and pin in summary["outputs"]:
                    driver = (other, cell, pins, pin)
                elif cell in self.modules and self.modules[cell].ports.get(pin) == "output":
                    child = self.modules[cell]
                    path = path + (other,)
                    module = child
                    net = child.find(bits_of([pin], child)[position])
                    driver = "descended"
                    break
            if driver == "descended":
                continue
            if driver is not None:
                other, cell, pins, pin = driver
                summary = self.cells[cell]
                if "through" in summary:
                    source = pins[summary["through"]["input"]][0]
                elif "CLK" in summary["inputs"]:
                    source = pins["CLK"][0]
                else:
                    return f"{cell} output"
                net = module.find(source)
                continue
            inputs = [(name, direction) for name, direction in module.port_bit.get(net, []) if direction == "input"]
            if not inputs:
                return "undriven"
            name = inputs[0][0]
            if not path:
                return self.port_bit_name(module, name, net)
            bit = self.port_bit_name(module, name, net)
            position = bits_of([name], module).index(bit)
            parent = self.module_of(path[:-1])
            pins = parent.instances[path[-1]][2]
            if name not in pins:
                return "unconnected"
            module = parent
            net = parent.find(pins[name][position])
            path = path[:-1]
        return "too deep"

    def trace(self, chain):
        """Follows one chain from scan_in[chain]; returns its flops, inversions, end and clocks."""
        top = self.modules[self.top]
        net = top.find(f"scan_in[{chain}]")
        path = ()
        flops = []
        inversions = 0
        clocks = set()
        while True:
            ends = self.ends_from(path, net, set())
            if len(ends) != 1:
                where = self.instance_name(path, flops[-1][1]) if flops else f"scan_in[{chain}]"
                return {"flops": len(flops), "inversions": inversions, "end": None, "clocks": sorted(clocks),
                        "error": f"{len(ends)} scan loads after {where}"}
            kind, path, what, through = ends[0]
            inversions += through
            if kind == "port":
                break
            if (path, what) in flops:
                return {"flops": len(flops), "inversions": inversions, "end": None, "clocks": sorted(clocks),
                        "error": f"loop at {self.instance_name(path, what)}"}
            flops.append((path, what))
            module = self.module_of(path)
            cell, instance, pins = module.instances[what]
            outputs = self.cells[cell]["scan"]["outputs"]
            connected = [pin for pin in outputs if pins.get(pin)]
            if len(connected) != 1:
                return {"flops": len(flops), "inversions": inversions, "end": None, "clocks": sorted(clocks),
                        "error": f"{self.instance_name(path, what)} has {len(connected)} connected scan outputs"}
            inversions += int(outputs[connected[0]])
            clocks.add(self.clock_port(path, what))
            net = module.find(pins[connected[0]][0])
        return {"flops": len(flops), "inversions": inversions, "end": what, "clocks": sorted(clocks),
                "first": self.instance_name(*flops[0]) if flops else "-",
                "last": self.instance_name(*flops[-1]) if flops else "-",
                "members": [list(flop) for flop in flops]}


def chain_count(module):
    if "scan_in" not in module.vectors or "scan_out" not in module.vectors:
        raise SystemExit(f"scan_chains: {module.name} has no scan_in or scan_out bus")
    high, low = module.vectors["scan_in"]
    return abs(high - low) + 1


def pattern_bits(chain, length, cycles):
    """Alternating bits, then a single one that walks through the chain, then pseudo-random bits."""
    generator = random.Random(1000 + chain)
    bits = []
    for cycle in range(cycles):
        block, offset = divmod(cycle, length)
        if block == 0:
            bits.append((offset + chain) & 1)
        elif block == 1:
            bits.append(int(offset == chain % 7))
        else:
            bits.append(generator.getrandbits(1))
    return bits


def command_trace(args):
    modules = read_netlist(args.netlist)
    cells = json.load(open(args.cells))
    if args.top not in modules:
        raise SystemExit(f"scan_chains: no module {args.top} in the netlist")
    for name, module in modules.items():
        for cell, instance, pins in module.instances:
            if cell not in modules and cell not in cells and cell not in args.macro:
                raise SystemExit(f"scan_chains: {instance} of {name} is a {cell}, which has no model")
    top = modules[args.top]
    tracer = Tracer(modules, cells, args.top)
    count = chain_count(top)
    chains = [tracer.trace(chain) for chain in range(count)]
    on_chains = sum(chain["flops"] for chain in chains)
    longest = max(chain["flops"] for chain in chains)
    length = longest + 32
    cycles = 3 * length

    with open(args.patterns, "w") as out:
        streams = [pattern_bits(chain, length, cycles) for chain in range(count)]
        digits = (count + 3) // 4
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(count))
            out.write(f"{word:0{digits}x}\n")

    # Bench wrapper: shift mode, both clocks from the bench clock, every other input low
    lines = ["// Generated by tests/scan_shift/scan_chains.py for the shift bench; not for editing",
             f"module scan_shift_dut (input logic clk, input logic [{count - 1}:0] scan_in, "
             f"output logic [{count - 1}:0] scan_out);",
             f"  {args.top} u_level ("]
    connections = []
    for name in top.port_order:
        direction = top.ports[name]
        if name in ("clk", "cfg_clk"):
            connections.append(f"    .{name}(clk)")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    for needed in ("clk", "scan_en"):
        if needed not in top.ports:
            raise SystemExit(f"scan_chains: {args.top} has no {needed} port")
    lines += [",\n".join(connections), "  );", "endmodule", ""]
    open(args.wrapper, "w").write("\n".join(lines))

    json.dump({"top": args.top, "chains": chains, "cycles": cycles, "length": length,
               "scan_flops": tracer.scan_flops, "on_chains": on_chains},
              open(args.out, "w"))
    print(f"scan_chains: {count} chains, {on_chains} of {tracer.scan_flops} scan flops on them, longest {longest}, "
          f"{cycles} shift cycles")
    return 0


def command_check(args):
    traced = json.load(open(args.chains))
    chains = traced["chains"]
    count = len(chains)
    length = traced["length"]
    cycles = traced["cycles"]
    observed = [int(line, 16) for line in open(args.observed) if line.strip()]
    failed = False
    if len(observed) != cycles:
        print(f"scan_shift: {len(observed)} samples in {args.observed}, expected {cycles}")
        failed = True
    inputs = [pattern_bits(chain, length, cycles) for chain in range(count)]

    for chain, expected in enumerate(chains):
        stream = [(word >> chain) & 1 for word in observed]
        found = None
        if len(stream) == cycles:
            for delay in range(length + 1):
                for inverted in (0, 1):
                    if all(stream[cycle] == inputs[chain][cycle - delay] ^ inverted for cycle in range(delay, cycles)):
                        found = (delay, inverted)
                        break
                if found:
                    break
        clock = ",".join(expected["clocks"]) or "-"
        wanted_inverted = expected["inversions"] & 1
        wanted = f"{expected['flops']}{' inverted' if wanted_inverted else ''}"
        seen = "none" if found is None else f"{found[0]}{' inverted' if found[1] else ''}"
        problems = []
        if expected.get("error"):
            problems.append(expected["error"])
        elif expected["end"] != f"scan_out[{chain}]":
            problems.append(f"ends on {expected['end']}")
        if len(expected["clocks"]) > 1:
            problems.append("mixes clocks")
        if found != (expected["flops"], wanted_inverted):
            problems.append("shift mismatch")
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        note = f" ({'; '.join(problems)})" if problems else ""
        print(f"chain {chain} {clock}: found {seen}, expected {wanted}  {verdict}{note}")

    if traced["on_chains"] != traced["scan_flops"]:
        print(f"scan flops on chains: {traced['on_chains']} of {traced['scan_flops']}  FAIL")
        failed = True
    else:
        print(f"scan flops on chains: {traced['on_chains']} of {traced['scan_flops']}  PASS")
    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--cells", required=True)
    trace.add_argument("--macro", action="append", default=[])
    trace.add_argument("--out", required=True)
    trace.add_argument("--patterns", required=True)
    trace.add_argument("--wrapper", required=True)
    trace.add_argument("netlist", nargs="+")
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--observed", required=True)
    args = parser.parse_args()
    return command_trace(args) if args.command == "trace" else command_check(args)


if __name__ == "__main__":
    sys.exit(main())
