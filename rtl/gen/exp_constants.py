#!/usr/bin/env python3
"""Power-of-two tables of the merge exp unit: T_k[j] = round(2^(j / 2^(6(k+1))) * 2^30), k = 0..3, j = 0..63.

Prints the four table functions of merge_exp.sv. With --check FILE it instead
compares the tables in FILE with the computed ones and exits 1 on any difference.
"""
import argparse
import re
import sys
from decimal import Decimal, ROUND_FLOOR, getcontext

TABLES = 4
DIGIT_BITS = 6
ENTRIES = 1 << DIGIT_BITS
FRACTION_BITS = 30

# Entries of tables 1 to 3 exceed 2^30 by less than 2^(24 - 6k), and the unit keeps only those bits
DELTA_BITS = [31, 24, 18, 12]


def tables():
    # 80 digits; every entry must lie far from a rounding half, which the margin check below confirms
    getcontext().prec = 80
    log_two = Decimal(2).ln()
    margin = Decimal(10) ** -40
    result = []
    for k in range(TABLES):
        denominator = Decimal(2) ** (DIGIT_BITS * (k + 1))
        table = []
        for j in range(ENTRIES):
            exact = (log_two * j / denominator).exp() * (Decimal(2) ** FRACTION_BITS)
            shifted = exact + Decimal("0.5")
            rounded = int(shifted.to_integral_value(rounding=ROUND_FLOOR))
            if shifted - rounded < margin or rounded + 1 - shifted < margin:
                raise ArithmeticError("T_%d[%d] lies too near a rounding half" % (k, j))
            if k > 0 and rounded - (1 << FRACTION_BITS) >= 1 << DELTA_BITS[k]:
                raise ArithmeticError("T_%d[%d] exceeds its %d stored bits" % (k, j, DELTA_BITS[k]))
            table.append(rounded)
        result.append(table)
    return result


def functions(values):
    lines = []
    for k, table in enumerate(values):
        name = "power_table_%d" % k
        lines.append("  function automatic logic [30:0] %s(input logic [5:0] digit);" % name)
        lines.append("    case (digit)")
        for j, entry in enumerate(table):
            lines.append("      6'd%d: %s = 31'h%08X;" % (j, name, entry))
        lines.append("    endcase")
        lines.append("  endfunction")
        if k != len(values) - 1:
            lines.append("")
    return lines


def check(path, values):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"6'd(\d+):\s*power_table_(\d)\s*=\s*31'h([0-9A-Fa-f]+);", text):
        found[(int(match.group(2)), int(match.group(1)))] = int(match.group(3), 16)
    expected = {(k, j): entry for k, table in enumerate(values) for j, entry in enumerate(table)}
    if found != expected:
        for key in sorted(set(found) | set(expected)):
            if found.get(key) != expected.get(key):
                print("T_%d[%d]: file %s, computed %s" % (key[0], key[1], found.get(key), expected.get(key)))
        return 1
    print("power tables of %s match (%d entries)" % (path, len(expected)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", metavar="FILE", help="compare the tables in FILE")
    args = parser.parse_args()
    values = tables()
    if args.check:
        return check(args.check, values)
    print("\n".join(functions(values)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
