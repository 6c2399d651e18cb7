#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
# clock mux selects, not clock sources
NOT_CLOCKS = {"scan_mode", "scan_en"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        items = TOKEN.findall(text)
        position = 0
        while position < len(items):
            if items[position] == "module":
                module, position = parse_module(items, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def parse_module(items, position):
    module = Module(items[position])
    position += 1
    if items[position] == "(":
        end = items.index(")", position)
        module.ports = [item for item in items[position + 1:end] if item != ","]
        position = end + 1
    position = items.index(";", position) + 1
    while items[position] != "endmodule":
        keyword = items[position]
        end = items.index(";", position)
        statement = items[position + 1:end]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
            declared_range = None
            if statement and statement[0] == "[":
                declared_range = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                if declared_range:
                    module.ranges[name] = declared_range
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
        elif keyword == "assign":
            parts = split_top(statement, ",")
            for part in parts:
                equals = part.index("=")
                module.assigns.append((part[:equals], part[equals + 1:]))
        elif keyword not in ("supply0", "supply1", "parameter", "localparam", "specify"):
            module.instances.append(parse_instance(keyword, statement))
        position = end + 1
    return module, position + 1


def split_top(items, separator):
    parts, depth, current = [], 0, []
    for item in items:
        if item in ("(", "{", "["):
            depth += 1
        elif item in (")", "}", "]"):
            depth -= 1
        if item == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(item)
    if current:
        parts.append(current)
    return parts


def parse_instance(master, statement):
    if statement[0] == "#":
        depth, position = 0, 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0:
                break
        statement = statement[position:]
    name = statement[0]
    connections = {}
    for part in split_top(statement[2:-1], ","):
        if part and part[0] == ".":
            connections[part[1]] = part[3:-1]
    return master, name, connections


def expand(module, expression):
    bits = []
    for part in split_top(expression[1:-1], ",") if expression and expression[0] == "{" else [expression]:
        if not part:
            continue
        head = part[0]
        if "'" in head:
            width, value = head.split("'")
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])
            bits += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        elif head == "{":
            bits += expand(module, part)
        elif len(part) == 1:
            if head in module.ranges:
                msb, lsb = module.ranges[head]
                step = -1 if msb >= lsb else 1
                bits += [f"{head}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(head)
        elif len(part) == 4:
            bits.append(f"{head}[{part[2]}]")
        else:
            msb, lsb = int(part[2]), int(part[4])
            step = -1 if msb >= lsb else 1
            bits += [f"{head}[{bit}]" for bit in range(msb, lsb + step, step)]
    return bits


class Level:
    def __init__(self, module, modules, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            for left_bit, right_bit in zip(expand(module, left), expand(module, right)):
                self.union(left_bit, right_bit)

        self.loads = {}
        self.drivers = {}
        self.pins = []
        for master, name, connections in module.instances:
            block = modules.get(master)
            pins = {}
            for pin, expression in connections.items():
                bits = expand(module, expression)
                if block is not None and pin in block.ranges:
                    msb, lsb = block.ranges[pin]
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    pins[pin_bit] = net
                    direction = self.direction(master, block, pin)
                    if direction == "output":
                        self.drivers[net] = (len(self.pins), pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((len(self.pins), pin_bit))
            self.pins.append((master, name, pins))

        self.outputs = {}
        self.inputs = {}
        for port in module.ports:
            for bit in expand(module, [port]):
                target = self.outputs if module.directions.get(port) == "output" else self.inputs
                target.setdefault(self.find(bit), []).append(bit)

    def direction(self, master, block, pin):
        if block is not None:
            return block.directions.get(pin, "input")
        return self.cells.get(master, {}).get("pins", {}).get(pin, "input")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.results = {}
        self.problems = []

    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        level = Level(module, self.modules, self.cells)
        clock_sources = {}
        chained = set()
        chains = {}

        for port in expand(module, ["scan_in"]) if "scan_in" in module.directions else []:
            net = level.find(port)
            chain = {"length": 0, "invert": False, "end": None, "domains": set(), "problem": None}
            while chain["end"] is None and chain["problem"] is None:
                terminals = self.follow(level, net)
                if not terminals:
                    chain["problem"] = f"ends after {chain['length']} flops, no scan input or scan_out beyond"
                    break
                if len(terminals) > 1:
                    chain["problem"] = f"forks into {len(terminals)} scan inputs after {chain['length']} flops"
                    break
                kind, where, parity = terminals[0]
                chain["invert"] ^= parity
                if kind == "port":
                    chain["end"] = where
                    break
                position, pin = where
                master, instance, pins = level.pins[position]
                if (position, pin) in chained:
                    chain["problem"] = f"reaches {instance} {pin} a second time after {chain['length']} flops"
                    break
                chained.add((position, pin))
                if kind == "flop":
                    cell = self.cells[master]
                    chain["length"] += 1
                    chain["invert"] ^= cell["invert"]
                    chain["domains"].add(self.clock_source(level, pins.get(cell["clock"]), clock_sources))
                    net = pins.get(cell["output"])
                    if net is None:
                        chain["problem"] = f"ends at {instance}, {cell['output']} unconnected"
                else:
                    inner = self.trace(master)[pin]
                    if inner["problem"]:
                        chain["problem"] = f"{instance} {pin} {inner['problem']}"
                        break
                    chain["length"] += inner["length"]
                    chain["invert"] ^= inner["invert"]
                    chain["domains"] |= {f"{instance}.{domain}" for domain in inner["domains"]}
                    net = pins.get(inner["end"])
                    if net is None:
                        chain["problem"] = f"{instance} {inner['end']} unconnected"
            expected = port.replace("scan_in", "scan_out")
            if chain["end"] is not None and chain["end"] != expected:
                chain["problem"] = f"leaves on {chain['end']} after {chain['length']} flops"
            elif chain["end"] is not None and chain["length"] == 0:
                chain["problem"] = "holds no flop"
            elif chain["end"] is not None and len(chain["domains"]) > 1:
                chain["problem"] = f"crosses clock domains {' '.join(sorted(chain['domains']))}"
            chains[port] = chain

        off_chain = [name for position, (master, name, pins) in enumerate(level.pins)
                     if self.cells.get(master, {}).get("class") == "scan_flop"
                     and (position, self.cells[master]["scan_in"]) not in chained]
        if off_chain:
            self.problems.append(f"{module.name}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        self.results[name] = chains
        return chains

    def follow(self, level, net):
        # A chain may pass buffers and inverters only, so a chain that runs through any other
        # cell is reported as ending there.
        terminals = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in level.outputs.get(net, []):
                if port.startswith("scan_out"):
                    terminals.append(("port", port, parity))
            for position, pin in level.loads.get(net, []):
                master, _, pins = level.pins[position]
                cell = self.cells.get(master)
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        terminals.append(("block", (position, pin), parity))
                elif cell is None:
                    continue
                elif cell["class"] in ("buffer", "inverter") and pin == cell["input"]:
                    frontier.append((pins.get(cell["output"]), parity ^ (cell["class"] == "inverter")))
                elif cell["class"] == "scan_flop" and pin == cell["scan_in"]:
                    terminals.append(("flop", (position, pin), parity))
        return terminals

    def clock_source(self, level, net, memo, depth=0):
        # clock gates are followed by their clock pin only, other logic by every input
        if net is None:
            return "unconnected"
        if net in memo:
            return memo[net]
        memo[net] = "loop"
        sources = set()
        if net in level.inputs:
            sources.update(port for port in level.inputs[net] if port not in NOT_CLOCKS)
        elif net in level.drivers and depth < 64:
            position, _ = level.drivers[net]
            master, _, pins = level.pins[position]
            cell = self.cells.get(master, {})
            if cell.get("class") in ("buffer", "inverter"):
                sources.add(self.clock_source(level, pins.get(cell["input"]), memo, depth + 1))
            elif cell.get("class") == "clock_gate":
                sources.add(self.clock_source(level, pins.get(cell["clock"]), memo, depth + 1))
            elif cell.get("class") == "logic":
                for pin, direction in cell["pins"].items():
                    if direction == "input":
                        source = self.clock_source(level, pins.get(pin), memo, depth + 1)
                        if source not in ("", "unconnected", "loop"):
                            sources.add(source)
        sources.discard("")
        memo[net] = "+".join(sorted(sources))
        return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose scan ports are traced")
    parser.add_argument("--cells", required=True, help="cell summary from kit_models.py")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cells = json.loads(Path(arguments.cells).read_text())
    modules = parse_netlists(arguments.netlists)
    if arguments.top not in modules:
        print(f"module {arguments.top} not found", file=sys.stderr)
        return 1
    tracer = Tracer(modules, cells)
    chains = tracer.trace(arguments.top)
    if not chains:
        tracer.problems.append(f"{arguments.top}: no scan_in port")

    lines = []
    for port, chain in chains.items():
        index = int(re.search(r"(\d+)\]$", port).group(1)) if "[" in port else 0
        if chain["problem"]:
            lines.append(f"{index} 0 0 {port} {chain['problem']}")
        else:
            domain = "+".join(sorted(chain["domains"]))
            lines.append(f"{index} {chain['length']} {int(chain['invert'])} {port} {domain}")
    lines += [f"-1 0 0 {problem}" for problem in tracer.problems]
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
