# Planted fault: one signal pin of a LEF abstract or DEF moved along its edge by a number of tracks of its
# layer (half a track puts it off the grid). Prints the pin and its move.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view", help="a copy of a LEF or DEF, changed in place")
parser.add_argument("pin")
parser.add_argument("--tracks-file", required=True, help="the kit's make_tracks script")
parser.add_argument("--tracks", type=float, default=1.0)
args = parser.parse_args()

with open(args.view) as source:
    text = source.read()

# Track pitch of each layer across x and y, in nanometres
pitches = {}
for layer, x_pitch, y_pitch in re.findall(r"^make_tracks (\w+) .*-x_pitch ([\d.]+) .*-y_pitch ([\d.]+)",
                                          open(args.tracks_file).read(), re.M):
    pitches.setdefault(layer, (round(float(x_pitch) * 1000), round(float(y_pitch) * 1000)))


def step(layer, along_x):
    if layer not in pitches:
        sys.exit("no tracks of %s in %s" % (layer, args.tracks_file))
    distance = pitches[layer][0 if along_x else 1] * args.tracks
    if distance != int(distance):
        sys.exit("%g tracks of %s are off the nanometre grid" % (args.tracks, layer))
    return int(distance)


name = re.escape(args.pin)
if args.view.endswith(".lef"):
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pin = re.search(r"^\s*PIN %s\n.*?^\s*END %s\n" % (name, name), text, re.M | re.S)
    if not size or not pin:
        sys.exit("no SIZE or no pin %s in %s" % (args.pin, args.view))
    height = round(float(size.group(2)) * 1000)
    layers = re.findall(r"^\s*LAYER (\w+) ;", pin.group(0), re.M)
    rects = list(re.finditer(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", pin.group(0), re.M))
    if len(layers) != 1 or len(rects) != 1:
        sys.exit("pin %s of %s has %d layers and %d rectangles, not one" % (args.pin, args.view, len(layers), len(rects)))
    layer = layers[0]
    x1, y1, x2, y2 = (round(float(value) * 1000) for value in rects[0].groups()[1:5])
    along_x = y1 == 0 or y2 == height
    distance = step(layer, along_x)
    dx, dy = (distance, 0) if along_x else (0, distance)
    moved = " ".join("%g" % (value / 1000) for value in (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
    rect = rects[0]
    changed = pin.group(0)[:rect.start(2)] + moved + pin.group(0)[rect.end(5):]
    text = text[:pin.start()] + changed + text[pin.end():]
else:
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS", text, re.M | re.S)
    if not die or not pins:
        sys.exit("no DIEAREA or PINS section in %s" % args.view)
    pin = re.compile(r"^\s*- %s \+ NET [^;]*?\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                     r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;" % name, re.M).search(text, pins.start(), pins.end())
    if not pin:
        sys.exit("no pin %s with one shape placed N in %s" % (args.pin, args.view))
    layer = pin.group(1)
    y1, y2 = (int(pin.group(8)) + int(pin.group(index)) for index in (3, 5))
    along_x = y1 == int(die.group(2)) or y2 == int(die.group(4))
    distance = step(layer, along_x)
    x, y = int(pin.group(7)) + (distance if along_x else 0), int(pin.group(8)) + (0 if along_x else distance)
    text = text[:pin.start(7)] + "%d %d" % (x, y) + text[pin.end(8):]

# The copy is replaced, not written through, in case it is a hard link.
with open(args.view + ".new", "w") as target:
    target.write(text)
os.replace(args.view + ".new", args.view)
print("%s moved %g um along %s (%g %s track)" % (args.pin, distance / 1000, "x" if along_x else "y", args.tracks, layer))
