#!/usr/bin/env python3
"""Port clock latency of the engine at each corner, from the flat timing's port reference lines."""

import argparse
import re
import sys

CLOCKS = ("clk", "ring_clk")
REFERENCE = re.compile(
    r"^kvg_top (\w+) func reference (\w+): (-?[\d.]+) ps, mean of (\d+) registers, at \S+ \(-?[\d.]+ ps\); "
    r"(\d+) port registers from (-?[\d.]+) to (-?[\d.]+) ps, mean -?[\d.]+ ps$")

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", metavar="CORNER=LOG", help="a flat timing session's log of each corner")
args = parser.parse_args()

failures = []
rows = []
for item in args.logs:
    corner, _, path = item.partition("=")
    found = {}
    try:
        with open(path) as log:
            for line in log:
                match = REFERENCE.match(line.strip())
                if match and match.group(1) == corner:
                    found[match.group(2)] = match
    except OSError as error:
        failures.append(f"{corner}: {error}")
        continue
    missing = [clock for clock in CLOCKS if clock not in found]
    if missing:
        failures.append(f"{corner}: no reference of {' and '.join(missing)} in {path}")
        continue
    rows.append((corner, [found[clock] for clock in CLOCKS]))

# Each clock's mean, its register count, and where its port registers lie against the mean
print("Port clock latency, mean clock arrival at the engine's own registers (flat timing, functional mode)")
print(f"{'Corner':8}" + "".join(f"{clock + ', ps':>14}{'registers':>11}{'port registers, ps':>26}" for clock in CLOCKS))
for corner, matches in rows:
    cells = []
    for match in matches:
        mean = float(match.group(3))
        spread = f"{match.group(5)}, {float(match.group(6)) - mean:+.1f} to {float(match.group(7)) - mean:+.1f}"
        cells.append(f"{mean:14.1f}{int(match.group(4)):11d}{spread:>26}")
    print(f"{corner:8}" + "".join(cells))

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    print("port_latency: FAIL")
    sys.exit(1)
print("port_latency: PASS")
