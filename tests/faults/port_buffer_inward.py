# Planted fault: the one cell on a port's net moved inward from the port's die edge

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("port")
parser.add_argument("distance", type=float, help="um")
args = parser.parse_args()

with open(args.def_file) as source:
    text = source.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
width, height = (int(value) for value in re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M).groups())

pin = re.search(r"^\s*- %s \+ NET (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)" % re.escape(args.port), text, re.M)
if not pin:
    sys.exit("no placed pin %s in %s" % (args.port, args.def_file))
net = pin.group(1)
x, y = int(pin.group(2)), int(pin.group(3))

connections = re.search(r"^\s*- %s ((?:\( [^)]* \)\s*)+)" % re.escape(net), text[text.index("\nNETS "):], re.M)
cells = [name for name, _ in re.findall(r"\( (\S+) (\S+) \)", connections.group(1)) if name != "PIN"]
if len(cells) != 1:
    sys.exit("net %s of %s reaches %d cells, not one: %s" % (net, args.port, len(cells), cells))

# Inward from the nearest die edge
step = round(args.distance * units)
edges = {(step, 0): x, (-step, 0): width - x, (0, step): y, (0, -step): height - y}
move_x, move_y = min(edges, key=edges.get)

component = re.compile(r"^(\s*- %s \S+ [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \))" % re.escape(cells[0]), re.M)
found = component.search(text)
if not found:
    sys.exit("no placed component %s in %s" % (cells[0], args.def_file))
old = (int(found.group(2)), int(found.group(3)))
new = (old[0] + move_x, old[1] + move_y)
text = text[:found.start(2)] + "%d %d" % new + text[found.end(3):]

# The DEF is replaced, not written through, since it may be a hard link to the sign-off's own copy.
with open(args.def_file + ".new", "w") as target:
    target.write(text)
os.replace(args.def_file + ".new", args.def_file)
print("%s: %s moved from %s to %s" % (args.port, cells[0], old, new))
