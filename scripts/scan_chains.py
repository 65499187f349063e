#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write the table that the shift bench checks."""

import argparse
import re
import sys
from collections import Counter

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*;", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb) or (direction, None, None)
        self.widths = {}         # every declared bus: (msb, lsb)
        self.instances = []      # (master, name, {pin: [net bits, msb first]})

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    escaped = False
    for char in text:
        statement.append(char)
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        elif char == ";" and not escaped:
            yield "".join(statement)
            statement = []


def expand(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation in {module.name}: {expression[:60]}")
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits += expand(part, module)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        return [f"1'b{index}" for index in range(width)]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?", expression)
    if not match:
        raise NetlistError(f"unparsed net expression in {module.name}: {expression[:60]}")
    name = match.group(1)
    if match.group(2):
        msb = int(match.group(3))
        lsb = int(match.group(5)) if match.group(5) else msb
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def split_top_level(text):
    parts, depth, current, escaped = [], 0, [], False
    for char in text:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if not escaped and char in "({":
            depth += 1
        if not escaped and char in ")}":
            depth -= 1
        if char == "," and depth == 0 and not escaped:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def parse_connections(body, module):
    pins = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            break
        depth, index, escaped = 1, match.end(), False
        while depth:
            if index >= len(body):
                raise NetlistError(f"unbalanced connection in {module.name}")
            char = body[index]
            if char == "\\":
                escaped = True
            elif escaped and char.isspace():
                escaped = False
            elif not escaped and char == "(":
                depth += 1
            elif not escaped and char == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = expand(body[match.end():index - 1], module)
        position = index
    return pins


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        module = None
        for statement in split_statements(text):
            header = re.match(r"\s*(endmodule\s*)?module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
            if header:
                module = Module(header.group(2))
                if module.name in modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                modules[module.name] = module
                continue
            if module is None:
                continue
            statement = re.sub(r"^\s*endmodule", "", statement)
            declaration = DECLARATION.match(statement)
            if declaration:
                kind = declaration.group(1)
                msb = int(declaration.group(3)) if declaration.group(2) else None
                lsb = int(declaration.group(4)) if declaration.group(2) else None
                for name in IDENTIFIER.findall(declaration.group(5)):
                    name = name.strip()
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if kind != "wire":
                        module.ports[name] = (kind, msb, lsb)
                continue
            if re.match(r"\s*assign\b", statement):
                raise NetlistError(f"assign statement in {module.name}; write the netlist without them")
            instance = INSTANCE.match(statement)
            if instance:
                master, name, body = instance.groups()
                module.instances.append((master, name, parse_connections(body, module)))
            elif statement.strip() and not statement.strip().startswith("endmodule"):
                raise NetlistError(f"unparsed statement in {module.name}: {statement.strip()[:80]}")
    if not modules:
        raise NetlistError("no module in " + ", ".join(paths))
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.memo = {}
        self.flops = {}
        self.plain = {}
        self.flop_pins = {}
        self.drivers = {}
        self.roots = {}
        self.instances = {}

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        flops = set()
        plain = 0
        flop_pins = {}
        drivers = {}
        for master, name, pins in module.instances:
            if SCAN_FLOP.match(master):
                flops.add(name)
                flop_pins[name] = pins
            elif PLAIN_FLOP.match(master):
                plain += 1
            elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
                drivers[pins["Y"][0]] = pins["A"][0]
            elif CLOCK_GATE.match(master) and "CLK" in pins and "GCLK" in pins:
                drivers[pins["GCLK"][0]] = pins["CLK"][0]
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    loads.setdefault(net, []).append((master, name, pin, offset, pins))
        self.loads[module.name] = loads
        self.flops[module.name] = flops
        self.plain[module.name] = plain
        self.flop_pins[module.name] = flop_pins
        self.drivers[module.name] = drivers
        return loads

    def clock_root(self, module_name, net):
        """Input port bit reached back from a net through buffers, inverters and clock gates."""
        key = (module_name, net)
        if key not in self.roots:
            module = self.modules[module_name]
            self.index(module)
            inputs = {bit for name, (direction, _, _) in module.ports.items() if direction == "input"
                      for bit in module.port_bits(name)}
            drivers = self.drivers[module_name]
            seen = set()
            while net in drivers and net not in seen:
                seen.add(net)
                net = drivers[net]
            if net in inputs:
                self.roots[key] = net
            elif net in drivers:
                self.roots[key] = f"a loop at {net}"
            else:
                self.roots[key] = f"net {net}"
        return self.roots[key]

    def flop_clock(self, top_name, flop):
        """Clock root at the top for a flop given as (instance, ..., flop name) from the top down."""
        *instances, name = flop
        levels = [(top_name, None)]
        for instance in instances:
            master, pins = self.named(levels[-1][0])[instance]
            levels.append((master, pins))
        pins = self.named(levels[-1][0])[name][1]
        if "CLK" not in pins:
            return "no clock pin"
        root = self.clock_root(levels[-1][0], pins["CLK"][0])
        for level in range(len(levels) - 1, 0, -1):
            module_name, instance_pins = levels[level]
            module = self.modules[module_name]
            port = re.sub(r"\[\d+\]$", "", root)
            if port not in module.ports:
                return root
            offset = module.port_bits(port).index(root)
            if port not in instance_pins:
                return f"{instances[level - 1]}.{port} unconnected"
            root = self.clock_root(levels[level - 1][0], instance_pins[port][offset])
        return root

    def named(self, module_name):
        if module_name not in self.instances:
            self.instances[module_name] = {name: (master, pins)
                                           for master, name, pins in self.modules[module_name].instances}
        return self.instances[module_name]

    def trace(self, module_name, start):
        """Endings reached from a net: (output port bit, flops passed, inversions mod 2, flop names)."""
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        loads = self.index(module)
        outputs = {bit for name, (direction, _, _) in module.ports.items() if direction == "output"
                   for bit in module.port_bits(name)}
        endings = []
        stack = [(start, 0, 0, ())]
        seen = set()
        while stack:
            net, length, parity, path = stack.pop()
            if (net, length) in seen:
                continue
            seen.add((net, length))
            if net in outputs:
                endings.append((net, length, parity, path))
            for master, name, pin, offset, pins in loads.get(net, []):
                if master in self.modules:
                    sub = self.modules[master]
                    sub_bits = sub.port_bits(pin)
                    for end_bit, sub_length, sub_parity, sub_path in self.trace(master, sub_bits[offset]):
                        end_port = re.sub(r"\[\d+\]$", "", end_bit)
                        end_offset = sub.port_bits(end_port).index(end_bit)
                        parent_net = pins.get(end_port, [None] * (end_offset + 1))[end_offset]
                        if parent_net:
                            stack.append((parent_net, length + sub_length, parity ^ sub_parity,
                                          path + tuple((name,) + flop for flop in sub_path)))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    output = pins.get("QN") or pins.get("Q")
                    if output:
                        stack.append((output[0], length + 1, parity ^ (1 if "QN" in pins else 0), path + ((name,),)))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"][0], length, parity ^ (1 if INVERTER.match(master) else 0), path))
        self.memo[key] = endings
        return endings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--inputs", required=True, help="scan input ports in bench order, e.g. scan_in,tile_scan_in")
    parser.add_argument("--outputs", required=True, help="scan output ports in bench order")
    parser.add_argument("--table", required=True, help="table for the bench: one line an output bit")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
    except NetlistError as error:
        print(f"scan_chains: {error}")
        return 1
    if args.top not in modules:
        print(f"scan_chains: no module {args.top}")
        return 1
    top = modules[args.top]
    input_bits, output_bits = [], []
    for group, names in ((input_bits, args.inputs), (output_bits, args.outputs)):
        for name in names.split(","):
            if name not in top.ports:
                print(f"scan_chains: {args.top} has no port {name}")
                return 1
            group += list(reversed(top.port_bits(name)))

    tracer = Tracer(modules)
    reached = {}
    failed = False
    for input_index, bit in enumerate(input_bits):
        endings = [ending for ending in tracer.trace(args.top, bit) if ending[0] in output_bits]
        if not endings:
            print(f"FAIL: {bit} reaches no scan output")
            failed = True
        for output_bit, length, parity, path in endings:
            if output_bit in reached:
                print(f"FAIL: {output_bit} is reached from {input_bits[reached[output_bit][0]]} and {bit}")
                failed = True
            reached[output_bit] = (input_index, length, parity, path)

    # every scan flop of every module on exactly one chain of its own level
    for name, module in modules.items():
        tracer.index(module)
        on_chain = set()
        for entry in reached.values():
            for flop in entry[3]:
                if (name == args.top) == (len(flop) == 1):
                    on_chain.add(flop[-1])
        if tracer.plain[name]:
            print(f"FAIL: {name} has {tracer.plain[name]} flip-flops or latches without scan")
            failed = True
        missing = tracer.flops[name] - on_chain
        if tracer.flops[name] and missing:
            print(f"FAIL: {len(missing)} of {len(tracer.flops[name])} scan flops of {name} are on no chain "
                  f"(first: {sorted(missing)[0]})")
            failed = True

    with open(args.table, "w") as table:
        print(f"{'output':22} {'input':22} {'length':>6} {'inverted':>8}  clock")
        for output_index, bit in enumerate(output_bits):
            if bit not in reached:
                print(f"FAIL: {bit} is reached from no scan input")
                failed = True
                table.write("fff 0000 0\n")
                continue
            input_index, length, parity, path = reached[bit]
            clocks = Counter(tracer.flop_clock(args.top, flop) for flop in path)
            print(f"{bit:22} {input_bits[input_index]:22} {length:6d} {'yes' if parity else 'no':>8}  "
                  + ", ".join(clocks))
            if len(clocks) > 1:
                print(f"FAIL: {bit} has flops on {len(clocks)} clocks: "
                      + ", ".join(f"{count} on {clock}" for clock, count in clocks.most_common()))
                failed = True
            if length == 0:
                print(f"FAIL: {bit} has no flop on its chain")
                failed = True
            table.write(f"{input_index:03x} {length:04x} {parity:x}\n")
    print("FAIL" if failed else f"{len(output_bits)} chains traced")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
