"""Pins that moved between two pin maps of one level (flow/pin_map.py writes a map from a DEF).

python3 flow/pin_moves.py --before OLD.csv --after NEW.csv [--list moved.txt]
"""

import argparse
import csv
import sys


def read_map(path):
    with open(path) as source:
        rows = list(csv.DictReader(line for line in source if not line.startswith("#")))
    if not rows or list(rows[0].keys()) != ["name", "edge", "layer", "x", "y", "width", "height"]:
        sys.exit(f"FAIL: pin_moves: {path} is no pin map")
    return {row["name"]: row for row in rows}


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--list", help="one line for every moved pin, farthest first")
args = parser.parse_args()
before = read_map(args.before)
after = read_map(args.after)
if before.keys() != after.keys():
    only = sorted(before.keys() ^ after.keys())
    sys.exit(f"FAIL: pin_moves: {len(only)} pins are in one map only: {' '.join(only[:20])}")

# A pin that keeps its edge is measured along it, and one that changes edge is counted apart
moved = []
new_edge = []
for name, old in before.items():
    new = after[name]
    if new["edge"] != old["edge"]:
        new_edge.append(name)
        continue
    axis = "x" if old["edge"] in ("bottom", "top") else "y"
    distance = abs(float(new[axis]) - float(old[axis]))
    if distance > 0 or new["layer"] != old["layer"]:
        moved.append((distance, name, old["layer"], new["layer"]))

moved.sort(reverse=True)
distances = [entry[0] for entry in moved]
mean = sum(distances) / len(distances) if distances else 0.0
largest = f"{moved[0][0]:.3f} um ({moved[0][1]})" if moved else "0.000 um"
layers = sum(1 for entry in moved if entry[2] != entry[3])
print(f"pin_moves: {len(moved)} of {len(before)} pins moved along their edges, mean {mean:.3f} um, max {largest},"
      f" {layers} of them to another layer, {len(new_edge)} to another edge")
if args.list:
    with open(args.list, "w") as target:
        for distance, name, old_layer, new_layer in moved:
            target.write(f"{name} {distance:.3f} {old_layer} {new_layer}\n")
        for name in new_edge:
            target.write(f"{name} edge {before[name]['edge']} {after[name]['edge']}\n")
