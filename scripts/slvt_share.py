#!/usr/bin/env python3
import argparse
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
MACROS = ("letaba_port", "fakeram7_256x256", "fakeram_256x128")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


class CannotRun(Exception):
    pass


def instances(path, design):
    """Masters of the instances in the design's module, in netlist order."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)

    # statements end at ';', which escaped names never hold in these netlists
    masters = []
    found = False
    inside = False
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            inside = False
            tokens = tokens[1:]
        if not tokens:
            continue
        if tokens[0] == "module":
            inside = tokens[1] == design
            found |= inside
            continue
        if not inside or tokens[0] in DECLARATIONS:
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise CannotRun(f"{path}: statement not understood: {' '.join(tokens[:8])}")
        masters.append(tokens[0])
    if not found:
        raise CannotRun(f"{path} has no module {design}")
    if not masters:
        raise CannotRun(f"{path}: module {design} holds no instance")
    return masters


def count(path, design):
    """Standard cells, SLVT cells and macro instances by master."""
    cells = 0
    slvt = 0
    macros = {}
    for master in instances(path, design):
        kind = KIT_CELL.search(master)
        if kind:
            cells += 1
            slvt += kind.group(1) == "SL"
        elif master in MACROS:
            macros[master] = macros.get(master, 0) + 1
        else:
            raise CannotRun(f"{path}: master {master} is neither a kit cell nor a known macro")
    return cells, slvt, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's final netlist and of the chip.")
    parser.add_argument("port", nargs="?", default="build/signoff/letaba_port")
    parser.add_argument("top", nargs="?", default="build/signoff/letaba_decap")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of the standard cells")
    parser.add_argument("--port-only", action="store_true", help="judge the partition alone")
    args = parser.parse_args()

    try:
        port_cells, port_slvt, _ = count(f"{args.port}/layout/final.v", "letaba_port")
        shares = [("letaba_port", port_cells, port_slvt)]
        if not args.port_only:
            top_cells, top_slvt, macros = count(f"{args.top}/layout/final.v", "letaba_decap")
            copies = macros.get("letaba_port", 0)
            if not copies:
                raise CannotRun(f"{args.top}/layout/final.v instantiates no letaba_port")
            shares.append(("letaba_decap", top_cells, top_slvt))
            shares.append((f"total (top + {copies} x partition)",
                           top_cells + copies * port_cells, top_slvt + copies * port_slvt))
    except CannotRun as error:
        print(f"slvt_share: cannot run: {error}")
        return 2

    failed = False
    for name, cells, slvt in shares:
        share = 100.0 * slvt / cells
        failed |= share > args.limit
        print(f"slvt_share: {name} {slvt} of {cells} cells, {share:.1f}% (at most {args.limit:g}%) "
              f"{'FAIL' if share > args.limit else 'ok'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
