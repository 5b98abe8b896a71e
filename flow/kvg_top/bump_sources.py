#!/usr/bin/env python3
"""Print the [power] table of signoff/kvg_top.common.toml: the package bumps as feed points on the M9 straps.

usage: bump_sources.py FINAL.def
"""

import re
import sys

PITCH = 50.0
PAD = 16.0
ALONG = (-8.0, -6.0, -4.0, -2.0, 0.0, 2.0, 4.0, 6.0, 8.0)


def m9_straps(def_path):
    """x in um of every M9 strap of VDD and VSS, and the die's size."""
    straps = {"VDD": [], "VSS": []}
    net = None
    inside = False
    die = None
    with open(def_path) as source:
        for line in source:
            found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                die = (int(found.group(3)) / 1000, int(found.group(4)) / 1000)
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (VDD|VSS)\b", line)
            if found:
                net = found.group(1)
            found = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
            if found and net and found.group(1) == found.group(2):
                straps[net].append(int(found.group(1)) / 1000)
    if die is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"bump_sources: no die area or no M9 straps in {def_path}")
    return straps, die


def centres(length, shift):
    """Bump centres along one side: a grid centred on the die, moved by shift, that keeps a pad inside it."""
    count = int(length // PITCH)
    first = (length - (count - 1) * PITCH) / 2 + shift
    while first - PITCH >= PAD / 2:
        first -= PITCH
    found = []
    x = first
    while x <= length - PAD / 2:
        found.append(x)
        x += PITCH
    return found


def bumps(width, height, shift):
    """Bump centres of one rail. The other rail's grid is shifted by half a pitch both ways, and each rail
    takes the longer set of centres along one side, so that both have about as many bumps."""
    for y in centres(height, shift[1]):
        for x in centres(width, shift[0]):
            yield x, y


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    straps, (width, height) = m9_straps(sys.argv[1])
    print("[power]")
    print(f"# Package bumps on a {PITCH:.0f} um grid for each rail, the two grids half a pitch apart. Each bump is")
    print(f"# a {PAD:.0f} um pad, fed every 2 um along every M9 strap of its rail under it. Written by")
    print("# flow/kvg_top/bump_sources.py from the routed DEF.")
    for net, shift in (("VDD", (0.0, PITCH / 2)), ("VSS", (PITCH / 2, 0.0))):
        points = []
        for x, y in bumps(width, height, shift):
            for strap in straps[net]:
                if abs(strap - x) <= PAD / 2:
                    points.extend(f'["M9", {strap:.1f}, {y + along:.1f}]' for along in ALONG)
        rows = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
        print(f"sources.{net} = [")
        print(",\n".join("    " + row for row in rows))
        print("]")


if __name__ == "__main__":
    main()
