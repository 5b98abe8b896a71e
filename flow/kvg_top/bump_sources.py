#!/usr/bin/env python3
"""Print the [power] table of signoff/kvg_top.toml: the package bumps as feed points on the M9 straps.

usage: bump_sources.py FINAL.def SLICE_WIDTHxSLICE_HEIGHT (um, from the slice LEF)
"""

import re
import sys

PAD = 16.0
ALONG = (-8.0, -6.0, -4.0, -2.0, 0.0, 2.0, 4.0, 6.0, 8.0)
PAIR = 12.0


def read_def(def_path):
    """x in um of every M9 strap of VDD and VSS, the die's size and the slices' lower left corners."""
    straps = {"VDD": [], "VSS": []}
    slices = []
    net = None
    inside = False
    die = None
    with open(def_path) as source:
        for line in source:
            found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                die = (int(found.group(3)) / 1000, int(found.group(4)) / 1000)
            found = re.match(r"\s*- (u_slice_\d+) kvg_slice \+ \w+ \( (\d+) (\d+) \)", line)
            if found:
                slices.append((int(found.group(2)) / 1000, int(found.group(3)) / 1000))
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
    if die is None or not straps["VDD"] or not straps["VSS"] or len(slices) != 8:
        sys.exit(f"bump_sources: no die area, M9 straps or eight slices in {def_path}")
    return straps, die, slices


def lattice(start, pitch, length):
    """Positions start + k * pitch that keep a pad inside 0 to length."""
    while start - pitch >= PAD / 2:
        start -= pitch
    found = []
    while start <= length - PAD / 2:
        found.append(start)
        start += pitch
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    straps, (width, height), slices = read_def(sys.argv[1])
    slice_width, slice_height = (float(value) for value in sys.argv[2].split("x"))
    centres_x = sorted({x + slice_width / 2 for x, _ in slices})
    centres_y = sorted({y + slice_height / 2 for _, y in slices})
    pitch_x = (centres_x[1] - centres_x[0]) / 3
    pitch_y = (centres_y[1] - centres_y[0]) / 3
    rows = lattice(centres_y[0], pitch_y, height)
    print("[power]")
    print(f"# Package bumps in rows {pitch_y:.2f} um apart, a VDD and a VSS bump {2 * PAIR:.0f} um apart every")
    print(f"# {pitch_x:.2f} um along a row (about 50 um a rail). The grid is locked to the slices, three pitches a")
    print("# column and three between the two rows of slice centres, so that every slice has a bump of each rail")
    print(f"# {PAIR:.0f} um from its centre, where its current enters. Each bump is a {PAD:.0f} um pad, fed every 2 um")
    print("# along every M9 strap of its rail under it. Written by flow/kvg_top/bump_sources.py from the routed DEF.")
    for net, side in (("VDD", -1.0), ("VSS", 1.0)):
        points = []
        for y in rows:
            for x in lattice(centres_x[0] + side * PAIR, pitch_x, width):
                for strap in straps[net]:
                    if abs(strap - x) <= PAD / 2:
                        points.extend(f'["M9", {strap:.1f}, {y + along:.1f}]' for along in ALONG)
        lines = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
        print(f"sources.{net} = [")
        print(",\n".join("    " + line for line in lines))
        print("]")


if __name__ == "__main__":
    main()
