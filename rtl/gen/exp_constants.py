#!/usr/bin/env python3
"""Step constants of the merge exp unit: C_i = round(2^(2^-i) * 2^30), i = 1..24.

Prints the case items of merge_exp's constant table. With --check FILE it
instead compares the table in FILE with the computed one and exits 1 on any
difference.
"""
import argparse
import re
import sys
from decimal import Decimal, ROUND_FLOOR, getcontext

STEPS = 24
FRACTION_BITS = 30


def constants():
    # 80 digits decide the rounding with a wide margin: no C_i lies near a half
    getcontext().prec = 80
    log_two = Decimal(2).ln()
    table = []
    for i in range(1, STEPS + 1):
        exact = (log_two / (Decimal(2) ** i)).exp() * (Decimal(2) ** FRACTION_BITS)
        table.append(int((exact + Decimal("0.5")).to_integral_value(rounding=ROUND_FLOOR)))
    return table


def case_items(table):
    return ["      5'd%d: step_constant = 31'd%d;" % (i, c) for i, c in enumerate(table, start=1)]


def check(path, table):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"5'd(\d+):\s*step_constant\s*=\s*31'd(\d+);", text):
        found[int(match.group(1))] = int(match.group(2))
    expected = dict(enumerate(table, start=1))
    if found != expected:
        for i in sorted(set(found) | set(expected)):
            if found.get(i) != expected.get(i):
                print("C_%d: file %s, computed %s" % (i, found.get(i), expected.get(i)))
        return 1
    print("constant table of %s matches (%d entries)" % (path, len(table)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", metavar="FILE", help="compare the table in FILE")
    args = parser.parse_args()
    table = constants()
    if args.check:
        return check(args.check, table)
    print("\n".join(case_items(table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
