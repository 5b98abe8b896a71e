"""A level's netlist ports against its pin map: every port bit has a row, and every row is a port bit.

python3 checks/map_ports.py --netlist synth.v --module kvg_top --map flow/kvg_top/pin_map.csv
"""

import argparse
import csv
import re
import sys


def netlist_ports(path, module):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",")]
    bits = set()
    declared = set()
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        found = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement)
        if not found:
            continue
        direction, high, low, names = found.groups()
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise ValueError(f"{path}: unread port declaration '{statement}'")
            declared.add(name)
            if high is None:
                bits.add(name)
            else:
                first, last = sorted((int(high), int(low)))
                bits.update(f"{name}[{bit}]" for bit in range(first, last + 1))
    undeclared = [name for name in header if name not in declared]
    if undeclared:
        raise ValueError(f"{path}: ports without a declaration: {' '.join(undeclared[:10])}")
    return bits


def map_rows(path):
    with open(path) as source:
        reader = csv.reader(line for line in source if line.strip() and not line.startswith("#"))
        rows = list(reader)
    if not rows or rows[0] != ["name", "edge", "layer", "x", "y", "width", "height"]:
        raise ValueError(f"{path} is no pin map")
    names = [row[0] for row in rows[1:]]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise ValueError(f"{path}: rows named twice: {' '.join(twice[:10])}")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()
    supplies = {"VDD", "VSS"}
    ports = netlist_ports(args.netlist, args.module) - supplies
    rows = map_rows(args.map)
    missing = sorted(ports - rows)
    extra = sorted(rows - ports)
    for name in missing[:20]:
        print(f"FAIL: map_ports {args.module}: port {name} has no row in {args.map}")
    for name in extra[:20]:
        print(f"FAIL: map_ports {args.module}: row {name} of {args.map} is no port")
    verdict = "PASS" if not missing and not extra else "FAIL"
    print(f"map_ports {args.module}: {len(ports)} port bits, {len(rows)} rows, {len(missing)} without a row, "
          f"{len(extra)} rows without a port: {verdict}")
    return 0 if verdict == "PASS" else 1


try:
    sys.exit(main())
except (OSError, ValueError) as error:
    print(f"FAIL: map_ports: {error}")
    sys.exit(1)
