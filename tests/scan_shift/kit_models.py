#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KEPT_GROUPS = {"cell", "pin", "ff", "latch", "statetable"}
KEPT_ATTRIBUTES = {"direction", "function", "state_function", "internal_node", "clock", "clocked_on",
                   "next_state", "clear", "preset", "clear_preset_var1", "enable", "data_in", "table",
                   "clock_gating_integrated_cell", "clock_gate_clock_pin"}

GROUP_OPEN = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')
COMPLEX_ATTRIBUTE = re.compile(r'\s*\w+\s*\([^{;]*?\)\s*;')
NETLIST_INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?', re.M)
MODULE = re.compile(r'^\s*module\s+([A-Za-z_]\w*)', re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "always", "initial", "parameter", "localparam", "integer", "genvar", "tri", "specify"}


def liberty_files(corner="SS"):
    files = []
    for group in LIBRARY_GROUPS:
        for vt in ("LVT", "RVT", "SLVT"):
            files += sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    return files


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    stack = []
    skip_depth = 0
    logical = ""
    with opener(path, "rt") as lib:
        for line in lib:
            if skip_depth:
                skip_depth += line.count("{") - line.count("}")
                continue
            stripped = line.rstrip()
            if stripped.endswith("\\"):
                logical += stripped[:-1] + " "
                continue
            text = logical + stripped
            logical = ""
            while text.strip():
                match = GROUP_OPEN.match(text)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    text = text[match.end():]
                    keep = kind in KEPT_GROUPS and (kind != "cell" or name in wanted) and \
                        (kind == "cell" or (stack and stack[-1] is not None))
                    if kind == "library":
                        stack.append(None)
                        continue
                    if not keep:
                        depth = 1 + text.count("{") - text.count("}")
                        if depth > 0:
                            skip_depth = depth
                        break
                    group = {"kind": kind, "name": name, "attributes": {}, "groups": []}
                    if kind == "cell":
                        if name not in cells:
                            cells[name] = group
                        else:
                            group = {"kind": kind, "name": name, "attributes": {}, "groups": []}
                    else:
                        stack[-1]["groups"].append(group)
                    stack.append(group)
                    continue
                match = ATTRIBUTE.match(text)
                if match:
                    if stack and stack[-1] is not None and match.group(1) in KEPT_ATTRIBUTES:
                        stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
                    text = text[match.end():]
                    continue
                match = COMPLEX_ATTRIBUTE.match(text)
                if match:
                    text = text[match.end():]
                    continue
                stripped_text = text.lstrip()
                if stripped_text.startswith("}"):
                    if stack:
                        stack.pop()
                    text = stripped_text[1:]
                    continue
                break


def tokens(expression):
    return re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)


def parse_function(expression):
    # precedence: not, xor, and (also by juxtaposition), or
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = or_expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token == "!":
            return ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"bad function {expression!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_expression():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def and_expression():
        terms = [xor_expression()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(xor_expression())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def or_expression():
        terms = [and_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(and_expression())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = or_expression()
    if position != len(items):
        raise ValueError(f"trailing tokens in function {expression!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog(term) for term in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def edge(expression):
    tree = parse_function(expression)
    if tree[0] == "var":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}"
    raise ValueError(f"clock expression {expression!r}")


def cell_model(cell):
    name = cell["name"]
    pins = {}
    outputs = {}
    for group in cell["groups"]:
        if group["kind"] == "pin" and group["attributes"].get("direction") in ("input", "output"):
            pins[group["name"]] = group["attributes"]["direction"]
            if group["attributes"]["direction"] == "output":
                function = group["attributes"].get("function") or group["attributes"].get("state_function")
                if function is None:
                    raise ValueError(f"{name}: output {group['name']} has no function")
                outputs[group["name"]] = function

    body = []
    states = {}
    clock_pin = None
    for group in cell["groups"]:
        attributes = group["attributes"]
        if group["kind"] == "ff":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            sensitivity = [edge(attributes["clocked_on"])]
            clock_pin = sorted(variables(parse_function(attributes["clocked_on"])))[0]
            update = f"{state} <= {verilog(parse_function(attributes['next_state']))};"
            if "clear" in attributes or "preset" in attributes:
                lines = []
                for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                    if kind in attributes:
                        body.append(f"  wire {state}_{kind} = {verilog(parse_function(attributes[kind]))};")
                        sensitivity.append(f"posedge {state}_{kind}")
                        lines.append(f"if ({state}_{kind}) {state} <= {value};")
                update = " else ".join(lines + [f"begin {update} end"])
            body.append(f"  reg {state};")
            body.append(f"  wire {inverse} = ~{state};")
            body.append(f"  always @({' or '.join(sensitivity)}) {update}")
            states[state] = ("ff", attributes)
        elif group["kind"] == "latch":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            body.append(f"  reg {state};")
            body.append(f"  wire {inverse} = ~{state};")
            body.append(f"  always @(*) if ({verilog(parse_function(attributes['enable']))}) "
                        f"{state} <= {verilog(parse_function(attributes['data_in']))};")
            states[state] = ("latch", attributes)
            clock_pin = sorted(variables(parse_function(attributes["enable"])))[0]
        elif group["kind"] == "statetable":
            inputs, nodes = [part.strip().strip('"').split() for part in group["name"].split(",")]
            if len(nodes) != 1:
                raise ValueError(f"{name}: statetable with {len(nodes)} nodes")
            node = nodes[0]
            body.append(f"  reg {node};")
            rows = []
            for row in attributes["table"].split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or len(fields[0]) != len(inputs):
                    raise ValueError(f"{name}: statetable row {row!r}")
                terms = [pin if level == "H" else f"~{pin}" for pin, level in zip(inputs, fields[0]) if level in "HL"]
                action = {"L": f"{node} = 1'b0;", "H": f"{node} = 1'b1;", "N": ""}[fields[2][0]]
                rows.append((" & ".join(terms) or "1'b1", action))
            body.append("  always @(*)")
            body.append("    " + "\n    else ".join(f"if ({condition}) begin {action} end" for condition, action in rows))
            states[node] = ("statetable", attributes)
            clock_pin = cell["attributes"].get("clock_gating_integrated_cell") and next(
                (group["name"] for group in cell["groups"] if group["kind"] == "pin"
                 and group["attributes"].get("clock_gate_clock_pin") == "true"), None)

    for pin, function in outputs.items():
        body.append(f"  assign {pin} = {verilog(parse_function(function))};")

    ports = sorted(pins)
    text = [f"module {name} ({', '.join(ports)});"]
    text += [f"  {pins[pin]} {pin};" for pin in ports]
    text += body
    text.append("endmodule")
    return "\n".join(text) + "\n", {"pins": pins, **classify(cell, pins, outputs, states, clock_pin)}


def classify(cell, pins, outputs, states, clock_pin):
    inputs = sorted(pin for pin, direction in pins.items() if direction == "input")
    if not states and len(inputs) == 1 and len(outputs) == 1:
        (output, function), = outputs.items()
        tree = parse_function(function)
        if tree == ("var", inputs[0]):
            return {"class": "buffer", "input": inputs[0], "output": output}
        if tree == ("not", ("var", inputs[0])):
            return {"class": "inverter", "input": inputs[0], "output": output}
    if not states:
        return {"class": "logic"}
    if any(kind == "statetable" for kind, _ in states.values()):
        return {"class": "clock_gate", "clock": clock_pin}
    flops = [(state, attributes) for state, (kind, attributes) in states.items() if kind == "ff"]
    if len(flops) == 1 and "SI" in pins and "SE" in pins and len(outputs) == 1:
        state, attributes = flops[0]
        next_state = parse_function(attributes["next_state"])
        (output, function), = outputs.items()
        output_tree = parse_function(function)
        inverse = cell_inverse(cell, state)

        # scan data to output polarity with scan enable high, every other input low
        shifted = []
        for scan_data in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update(SE=1, SI=scan_data)
            stored = evaluate(next_state, values)
            shifted.append(evaluate(output_tree, {**values, state: stored, inverse: 1 - stored}))
        if shifted in ([0, 1], [1, 0]):
            return {"class": "scan_flop", "clock": clock_pin, "scan_in": "SI", "output": output,
                    "invert": shifted == [1, 0]}
    return {"class": "sequential", "clock": clock_pin}


def cell_inverse(cell, state):
    for group in cell["groups"]:
        if group["kind"] == "ff" and group["name"].split(",")[0].strip() == state:
            return group["name"].split(",")[1].strip()
    return state + "_inverse"


def netlist_cells(paths):
    used = {}
    defined = set()
    for path in paths:
        text = Path(path).read_text()
        defined.update(MODULE.findall(text))
        for master, _, empty in NETLIST_INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            used[master] = used.get(master, True) and bool(empty)
    return {master: empty for master, empty in used.items() if master not in defined}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="Verilog output")
    parser.add_argument("--cells", required=True, help="JSON summary of pins and cell classes")
    parser.add_argument("sources", nargs="+", help="netlists and any other Verilog the simulation reads")
    arguments = parser.parse_args()

    # The kit's Verilog models are built on UDP tables, which Verilator rejects, so every model
    # is written from the Liberty function, ff, latch and statetable groups instead.
    used = netlist_cells(arguments.sources)
    library = {}
    if not liberty_files():
        print(f"no Liberty files in {KIT}", file=sys.stderr)
        return 1
    for path in liberty_files():
        read_liberty(path, set(used), library)

    models = []
    summary = {}
    missing = []
    for master in sorted(used):
        if master in library:
            text, summary[master] = cell_model(library[master])
            models.append(text)
        # fill and tap cells have no Liberty entry and no connected pin
        elif used[master]:
            models.append(f"module {master} ();\nendmodule\n")
            summary[master] = {"pins": {}, "class": "physical"}
        else:
            missing.append(master)
    if missing:
        print(f"no Liberty model for {' '.join(missing)}", file=sys.stderr)
        return 1

    Path(arguments.models).write_text("\n".join(models))
    Path(arguments.cells).write_text(json.dumps(summary, indent=1, sort_keys=True))
    return 0


if __name__ == "__main__":
    sys.exit(main())
