#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def rail_drops(folder, design):
    path = f"{folder}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    if report.get("top") != design:
        raise CannotRun(f"{path} is a run of {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    if check.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{path}: the ir check ended with status {check.get('status')}")

    # item text such as "0.21714 % (at most 1), 1.52 mV at ..."
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) % ", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: item {name} not understood: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CannotRun(f"{path} gives no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, summed per rail.")
    parser.add_argument("port", nargs="?", default="build/signoff/letaba_port")
    parser.add_argument("top", nargs="?", default="build/signoff/letaba_decap")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    args = parser.parse_args()

    try:
        port = rail_drops(args.port, "letaba_port")
        top = rail_drops(args.top, "letaba_decap")
    except CannotRun as error:
        print(f"ir_sum: cannot run: {error}")
        return 2

    failed = False
    for rail in RAILS:
        total = port[rail] + top[rail]
        verdict = "ok" if total <= args.limit else "FAIL"
        failed |= total > args.limit
        print(f"ir_sum: {rail} partition {port[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% "
              f"(at most {args.limit:g}%) {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
