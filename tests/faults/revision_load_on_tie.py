# Planted fault: one load pin of a revision bit taken off the bit's net onto a tie cell of its own, of the same
# value, as placement did to bit 1 of the first release 4.0 engine. Prints the pin as instance/pin.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("bit", type=int)
args = parser.parse_args()

with open(args.def_file) as source:
    text = source.read()

nets_start = text.index("\nNETS ")
ties = {kind: re.search(r"^\s*- revision_%s_%d (\S+) " % (kind, args.bit), text, re.M) for kind in ("hi", "lo")}
if not all(ties.values()):
    sys.exit("no revision pair of bit %d in %s" % (args.bit, args.def_file))

# The bit's net: the one on either tie of the pair
connections = re.compile(r"^\s*- (\S+) ((?:\( [^)]* \)\s*)+)", re.M)
for net in connections.finditer(text, nets_start):
    pins = re.findall(r"\( (\S+) (\S+) \)", net.group(2))
    tie = [(name, pin) for name, pin in pins if name in ("revision_hi_%d" % args.bit, "revision_lo_%d" % args.bit)]
    if tie:
        break
else:
    sys.exit("no net on the revision pair of bit %d in %s" % (args.bit, args.def_file))
loads = sorted(pin for pin in pins if pin not in tie)
if not loads:
    sys.exit("net %s of bit %d has no load" % (net.group(1), args.bit))
load_name, load_pin = loads[-1]
tie_name, tie_pin = tie[0]
tie_master = ties[tie_name.split("_")[1]].group(1)

# The new tie stands on the load's place.
load = re.search(r"^\s*- %s \S+ [^;]*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))" % re.escape(load_name), text, re.M)
if not load:
    sys.exit("no placed component %s in %s" % (load_name, args.def_file))
new_tie = load_name + "_1"
while re.search(r"^\s*- %s " % re.escape(new_tie), text, re.M):
    new_tie += "_1"

kept = net.group(2).replace("( %s %s )" % (load_name, load_pin), "", 1)
text = text[:net.start(2)] + kept + text[net.end(2):]
end = text.index("\nEND NETS")
text = text[:end] + "\n    - %s_net ( %s %s ) ( %s %s ) + USE SIGNAL ;" % (new_tie, new_tie, tie_pin, load_name, load_pin) \
    + text[end:]
end = text.index("\nEND COMPONENTS")
text = text[:end] + "\n    - %s %s + PLACED %s N ;" % (new_tie, tie_master, load.group(1)) + text[end:]
for section in ("COMPONENTS", "NETS"):
    text = re.sub(r"^%s (\d+) ;" % section, lambda count: "%s %d ;" % (section, int(count.group(1)) + 1), text, count=1, flags=re.M)

# The DEF is replaced, not written through, since it may be a hard link to the sign-off's own copy.
with open(args.def_file + ".new", "w") as target:
    target.write(text)
os.replace(args.def_file + ".new", args.def_file)
print("%s/%s" % (load_name.replace("\\", ""), load_pin))
