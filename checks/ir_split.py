#!/usr/bin/env python3
"""Reads the sign-off's ir folder (NET.tcl, NET.current.csv, NET.voltage.csv) and the DEF it judged, and splits the
drop at the worst node by layer and via level."""

import argparse
import collections
import csv
import math
import os
import random
import re
import sys

import numpy

# Currents in the report carry four digits, so a load-free node balances to this share of its currents.
BALANCE = 5e-4
# The split must add up to the solver's own drop at the node within this share.
CLOSURE = 0.05
# Share of the node's current that may end at nodes whose directions are unknown (loads, mostly).
LOST = 0.01


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty file {path}")
    return path


# Sign-off's drop script: supply, layer resistances and feed points
def read_script(path):
    text = open(need(path)).read()
    volts = re.search(r'set ::so::volts "([\d.eE+-]+)"', text)
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    if not volts or not ohms:
        raise Failure(f"{path}: no supply voltage or layer resistances")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(words) % 2 or not words:
        raise Failure(f"{path}: unparsed layer resistances")
    resistance = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in re.findall(
        r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)]
    if not sources:
        raise Failure(f"{path}: no feed points (::so::sources)")
    return float(volts.group(1)), resistance, sources


def read_currents(path):
    edges = []
    with open(need(path)) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise Failure(f"{path}: not a current report (header {header})")
        for number, row in enumerate(rows, 2):
            try:
                first = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                second = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                edges.append((first, second, float(row[6])))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line {row}")
    if not edges:
        raise Failure(f"{path}: no resistors")
    return edges


def read_voltages(path):
    found = []
    with open(need(path)) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 6 or header[5] != "Voltage":
            raise Failure(f"{path}: not a voltage report (header {header})")
        for number, row in enumerate(rows, 2):
            try:
                found.append((row[0], row[2], round(float(row[3]) * 1000), round(float(row[4]) * 1000),
                              float(row[5])))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line {row}")
    if not found:
        raise Failure(f"{path}: no node voltages")
    return found


# Layout: the net's wires and vias from the DEF, and the pins of hard macros from their LEF
def read_lef_pins(paths, net):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "rects": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin == net:
                box = [round(float(value) * 1000) for value in words[1:5]]
                macro["rects"].append((layer, box))
    return {name: macro for name, macro in macros.items() if macro["rects"]}


def placed(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    else:
        raise Failure(f"macro orientation {orient} is not handled")
    return (corners[0] + origin[0], corners[1] + origin[1], corners[2] + origin[0], corners[3] + origin[1])


def read_def(path, net, macros):
    wires = collections.defaultdict(list)
    vias = []
    definitions = {}
    section = None
    current = None
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    for line in open(need(path)):
        if line.startswith("VIAS "):
            section = "vias"
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("SPECIALNETS "):
            section = "special"
        elif line.startswith("END "):
            section = None
            if line.startswith("END SPECIALNETS"):
                break
        if section == "vias":
            found = re.match(r"\s*- (\S+)", line)
            if found:
                definitions[found.group(1)] = line
            elif definitions:
                last = list(definitions)[-1]
                definitions[last] += line
        elif section == "components":
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in macros:
                macro = macros[found.group(2)]
                origin = (int(found.group(3)), int(found.group(4)))
                for layer, box in macro["rects"]:
                    wires[layer].append(placed(box, origin, found.group(5), macro["size"]))
        elif section == "special":
            found = re.match(r"\s*- (\S+)", line)
            if found:
                current = found.group(1)
            if current != net:
                continue
            found = re.search(r"(M\d+) (\d+) \+ SHAPE \S+ " + point + r"(?: " + point + r")?(?: (\S+))?\s*;?\s*$", line)
            if not found:
                if re.search(r"\+ SHAPE|ROUTED|NEW ", line):
                    raise Failure(f"{path}: unparsed special wire: {line.strip()}")
                continue
            layer, width, x0, y0, x1, y1, via = found.groups()
            x0, y0 = int(x0), int(y0)
            if x1 is None:
                if via not in definitions:
                    raise Failure(f"{path}: via {via} is not defined")
                vias.append((via, x0, y0))
                continue
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) // 2
            if y0 == y1:
                wires[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            elif x0 == x1:
                wires[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                raise Failure(f"{path}: diagonal special wire: {line.strip()}")
    if not wires:
        raise Failure(f"{path}: no special wires of {net}")
    return wires, [via_box(definitions[name], name, x, y) for name, x, y in vias]


def via_box(text, name, x, y):
    """Cut layer, cut count and the cut array's extent of a placed via."""
    rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS \S+ (\S+) \S+.*CUTSPACING (\d+) (\d+).*?(?:ROWCOL (\d+) (\d+))?\s*;",
                     text, re.S)
    if rule:
        width, height, cut, across, up = (rule.group(index) for index in range(1, 6))
        rows, columns = int(rule.group(6) or 1), int(rule.group(7) or 1)
        span_x = columns * int(width) + (columns - 1) * int(across)
        span_y = rows * int(height) + (rows - 1) * int(up)
        offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
        if offset:
            raise Failure(f"via {name}: OFFSET is not handled")
        return cut, rows * columns, (x - span_x // 2, y - span_y // 2, x + span_x // 2, y + span_y // 2)
    cuts = re.findall(r"\+ RECT (V\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not cuts:
        raise Failure(f"via {name}: unparsed definition")
    boxes = [tuple(int(value) for value in cut[1:]) for cut in cuts]
    return cuts[0][0], len(cuts), (x + min(box[0] for box in boxes), y + min(box[1] for box in boxes),
                                   x + max(box[2] for box in boxes), y + max(box[3] for box in boxes))


class Shapes:
    """Rectangles on a layer, binned by x for lookup."""

    BIN = 20000

    def __init__(self, boxes):
        self.bins = collections.defaultdict(list)
        for box in boxes:
            for column in range(box[0] // self.BIN, box[2] // self.BIN + 1):
                self.bins[column].append(box)

    def holding(self, x, y, margin=0):
        return [box for box in self.bins.get(x // self.BIN, ())
                if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin]


def nearest(boxes, first, second):
    """The via array that a resistor between two nodes belongs to: the one closest to both."""
    def distance(box, node):
        return math.hypot(max(box[0] - node[1], 0, node[1] - box[2]), max(box[1] - node[2], 0, node[2] - box[3]))
    return min(boxes, key=lambda box: (distance(box, first) + distance(box, second), box))


def shape_width(box, first, second):
    """Width of a wire across the resistor: the extent of the shape across it, for a resistor that runs along
    either axis, and its narrow side otherwise."""
    if first[2] == second[2]:
        return box[3] - box[1]
    if first[1] == second[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def cut_layer(first, second):
    low, high = sorted((int(first[1:]), int(second[1:])))
    if not (first.startswith("M") and second.startswith("M")) or high != low + 1:
        raise Failure(f"a via from {first} to {second} is not handled")
    return f"V{low}"


def resistances(edges, indices, wires, vias, ohms):
    """Resistance of the given resistors: sheet resistance times length over the width of the wire that holds
    both nodes, and a via array's cut resistance over its cuts, shared among the resistors the solver made of
    it. A resistor with neither under it gets none, and the split fails if it carries current."""
    wire_index = {layer: Shapes(boxes) for layer, boxes in wires.items()}
    via_index = collections.defaultdict(list)
    for cut, count, box in vias:
        via_index[cut].append(box)
    via_shapes = {cut: Shapes(boxes) for cut, boxes in via_index.items()}
    via_cuts = {(cut, box): count for cut, count, box in vias}
    result = {}
    arrays = {}
    for index in indices:
        first, second, _ = edges[index]
        if first[0] == second[0]:
            shapes = wire_index.get(first[0])
            held = [] if shapes is None else [box for box in shapes.holding(first[1], first[2], 1)
                                              if box in shapes.holding(second[1], second[2], 1)]
            if not held:
                continue
            width = max(shape_width(box, first, second) for box in held)
            length = math.hypot(first[1] - second[1], first[2] - second[2])
            result[index] = ohms[first[0]] * length / width
        else:
            cut = cut_layer(first[0], second[0])
            shapes = via_shapes.get(cut)
            near = set() if shapes is None else set(shapes.holding(first[1], first[2], 200)) | set(
                shapes.holding(second[1], second[2], 200))
            if not near:
                continue
            arrays[index] = (cut, nearest(near, first, second))

    # The solver splits a via array into several resistors between the nodes on either side of it.
    needed = collections.defaultdict(set)
    for cut, box in arrays.values():
        needed[cut].add(box)
    needed_shapes = {cut: Shapes(boxes) for cut, boxes in needed.items()}
    parts = collections.Counter()
    for first, second, _ in edges:
        if first[0] == second[0]:
            continue
        cut = cut_layer(first[0], second[0])
        if cut not in needed_shapes:
            continue
        near = set(needed_shapes[cut].holding(first[1], first[2], 200)) | set(
            needed_shapes[cut].holding(second[1], second[2], 200))
        if near:
            parts[(cut, nearest(near, first, second))] += 1
    for index, array in arrays.items():
        result[index] = ohms[array[0]] * max(parts[array], 1) / via_cuts[array]
    return result


def classify(first, second):
    if first[0] == second[0]:
        return first[0]
    low, high = sorted((first[0], second[0]), key=lambda layer: int(layer[1:]))
    return f"{cut_layer(low, high)} ({low}-{high})"


def patterns(node, neighbours, known, slack):
    """Sign patterns (+1 from the feed side) of the currents at a load-free node that balance within the
    report's rounding and the currents left out, and agree with the directions already known."""
    free = [position for position, (_, _, index) in enumerate(neighbours) if index not in known]
    currents = numpy.array([current for _, current, _ in neighbours])
    fixed = sum(known[index] * current for _, current, index in neighbours if index in known)
    if len(free) > 18:
        raise Failure(f"node {node} has {len(free)} resistors of unknown direction")
    signs = 1 - 2 * ((numpy.arange(1 << len(free))[:, None] >> numpy.arange(len(free))) & 1)
    totals = numpy.abs(fixed + signs @ currents[free]) if free else numpy.array([abs(fixed)])
    limit = BALANCE * currents.sum() + slack
    found = []
    for row in numpy.flatnonzero(totals <= limit)[numpy.argsort(totals[totals <= limit])]:
        pattern = dict(known)
        for slot, position in enumerate(free):
            pattern[neighbours[position][2]] = int(signs[row, slot]) if free else 0
        found.append(pattern)
    return found


def feed_graph(edges, start, sources, terminals, radius):
    """The resistors that feed each node, from the start node back to the feed points. The report gives
    magnitudes only, so the directions are those that balance the currents at every load-free node within
    the radius, each node's choices pruned against its neighbours' until they agree. Resistors that carry
    less than a millionth of the start node's current are left out."""
    total = sum(current for first, second, current in edges if start in (first, second))
    if total <= 0:
        raise Failure(f"no current reaches {start}")
    neighbours = collections.defaultdict(list)
    left_out = collections.Counter()
    for index, (first, second, current) in enumerate(edges):
        if current >= 1e-6 * total:
            neighbours[first].append((second, current, index))
            neighbours[second].append((first, current, index))
        else:
            left_out[first] += current
            left_out[second] += current
    if start not in neighbours:
        raise Failure(f"no node at {start} in the current report")

    # Directions that balance each node, then only those that its neighbours can meet
    domains = {start: [{index: 1 for _, _, index in neighbours[start]}]}
    loads = set()
    for node in neighbours:
        if node[0] in terminals and node != start:
            loads.add(node)
            continue
        if node in sources or node == start or \
                max(abs(node[1] - start[1]), abs(node[2] - start[2])) > radius:
            continue
        known = {index: 1 for other, _, index in neighbours[node] if other in sources}
        found = patterns(node, neighbours[node], known, left_out[node])
        if not found:
            loads.add(node)
        elif len(found) <= 64:
            domains[node] = found
    queue = collections.deque(domains)
    waiting = set(domains)
    while queue:
        node = queue.popleft()
        waiting.discard(node)
        kept = domains[node]
        for other, _, index in neighbours[node]:
            if other in domains:
                allowed = {-pattern[index] for pattern in domains[other]}
                kept = [pattern for pattern in kept if pattern[index] in allowed]
        if not kept:
            raise Failure(f"no directions at {node} agree with its neighbours'")
        if len(kept) < len(domains[node]):
            domains[node] = kept
            for other, _, _ in neighbours[node]:
                if other in domains and other not in waiting:
                    waiting.add(other)
                    queue.append(other)

    # Feeds from the start back to the feed points
    feeds = {}
    unknown = {}
    order = []
    queue = collections.deque([start])
    seen = {start}
    ambiguous = 0
    while queue:
        node = queue.popleft()
        order.append(node)
        if node in sources:
            continue
        if node not in domains:
            where = "a load" if node in loads else ("outside the radius" if max(
                abs(node[1] - start[1]), abs(node[2] - start[2])) > radius else "too many ways to balance")
            unknown[node] = where
            continue
        ambiguous += len({tuple(sorted(pattern.items())) for pattern in domains[node]}) > 1
        feeds[node] = {index for index, sign in domains[node][0].items() if sign > 0}
        for other, _, index in neighbours[node]:
            if index in feeds[node] and other not in seen:
                seen.add(other)
                queue.append(other)
    return neighbours, feeds, unknown, order, ambiguous


def split(neighbours, feeds, unknown, order, ohms_of, start, sources):
    """Drop by layer and via level, averaged over the paths that feed the start node in proportion to the
    current that each carries. Any one path gives the whole drop, so the shares differ by path, not the sum."""
    users = collections.Counter()
    for node in order:
        for other, _, index in neighbours[node]:
            if index in feeds.get(node, ()):
                users[other] += 1
    weight = collections.Counter({start: 1.0})
    drops = collections.Counter()
    ready = collections.deque([start])
    reached = 0.0
    lost = collections.Counter()
    while ready:
        node = ready.popleft()
        if node in sources:
            reached += weight[node]
            continue
        if node in unknown:
            lost[unknown[node]] += weight[node]
            continue
        inflow = sum(current for _, current, index in neighbours[node] if index in feeds[node])
        for other, current, index in neighbours[node]:
            if index not in feeds[node]:
                continue
            share = weight[node] * current / inflow
            if index not in ohms_of:
                raise Failure(f"no wire or via under the resistor from {node} to {other}, which carries "
                              f"{share:.1%} of the start node's current")
            drops[classify(node, other)] += share * current * ohms_of[index]
            weight[other] += share
            users[other] -= 1
            if users[other] == 0:
                ready.append(other)
    if reached < 1.0 - LOST:
        where = ", ".join(f"{share:.1%} at nodes {why}" for why, share in lost.items())
        raise Failure(f"only {reached:.1%} of the start node's current was traced back to the feed points "
                      f"({where or 'the rest nowhere'})")

    # Single paths, drawn in proportion to their current: each should carry the whole drop.
    chance = random.Random(1)
    sums = []
    for _ in range(200):
        node = start
        total = 0.0
        while node not in sources and node not in unknown:
            choices = [(other, current, index) for other, current, index in neighbours[node] if index in feeds[node]]
            other, current, index = chance.choices(choices, weights=[choice[1] for choice in choices])[0]
            total += current * ohms_of[index]
            node = other
        sums.append(total)
    return drops, reached, min(sums), max(sums)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the sign-off's ir folder (NET.tcl, NET.current.csv, NET.voltage.csv)")
    parser.add_argument("--net", action="append", help="VDD or VSS (default both)")
    parser.add_argument("--def", dest="def_path", help="the DEF that the run read (default: its layout folder)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro whose supply pins carry load")
    parser.add_argument("--radius", type=float, default=150.0,
                        help="um around the node within which directions are found (default 150)")
    parser.add_argument("--instance", help="split the drop at this instance's node (default: the worst node)")
    arguments = parser.parse_args()
    def_path = arguments.def_path or os.path.join(arguments.ir, os.pardir, "layout", "final.def")
    failed = False
    for net in arguments.net or ["VDD", "VSS"]:
        try:
            report(arguments.ir, net, def_path, arguments.lef, arguments.instance, arguments.radius * 1000)
        except Failure as failure:
            print(f"FAIL: ir_split {net}: {failure}")
            failed = True
    return 1 if failed else 0


def report(folder, net, def_path, lefs, instance, radius):
    volts, ohms, feed_boxes = read_script(os.path.join(folder, f"{net}.tcl"))
    edges = read_currents(os.path.join(folder, f"{net}.current.csv"))
    voltages = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
    ground = net == "VSS"
    if instance:
        chosen = [entry for entry in voltages if entry[0] == instance]
        if not chosen:
            raise Failure(f"no instance {instance} in the voltage report")
    else:
        chosen = voltages
    name, layer, x, y, voltage = max(chosen, key=lambda entry: entry[4] if ground else -entry[4])
    drop = voltage if ground else volts - voltage

    # The report names a macro's node by the cell's layer: take the one node at that place.
    at = {node for first, second, _ in edges for node in (first, second) if node[1] == x and node[2] == y}
    start = (layer, x, y) if (layer, x, y) in at else (next(iter(at)) if len(at) == 1 else None)
    if start is None:
        raise Failure(f"{len(at)} nodes at ({x / 1000}, {y / 1000}) for {name}")

    macros = read_lef_pins(lefs, net)
    wires, vias = read_def(def_path, net, macros)
    feed_shapes = {layer: Shapes([box for other, box in feed_boxes if other == layer])
                   for layer in {layer for layer, _ in feed_boxes}}
    sources = {node for first, second, _ in edges for node in (first, second)
               if node[0] in feed_shapes and feed_shapes[node[0]].holding(node[1], node[2])}
    if not sources:
        raise Failure("no node of the current report lies on a feed point")
    # Cells draw their current anywhere along the rails of their pin layer, so no node there need balance.
    terminals = {layer for _, layer, _, _, _ in voltages}
    neighbours, feeds, unknown, order, ambiguous = feed_graph(edges, start, sources, terminals, radius)
    used = {index for node in feeds for index in feeds[node]}
    ohms_of = resistances(edges, used, wires, vias, ohms)
    drops, reached, lowest, highest = split(neighbours, feeds, unknown, order, ohms_of, start, sources)
    nodes = len(order)
    traced = sum(drops.values())
    print(f"ir_split {net}: {name} at ({x / 1000:.3f}, {y / 1000:.3f}) on {start[0]}, drop {drop * 1000:.2f} mV "
          f"({100 * drop / volts:.3f}% of {volts} V) in the solver's report")
    print(f"  {nodes} nodes feed it through {len(used)} resistors ({ambiguous} nodes with more than one way "
          f"to balance their currents), {reached:.2%} of its current traced to the feed points")
    print(f"  {'layer or via':16s} {'mV':>7s} {'share':>7s}")
    for key in sorted(drops, key=lambda key: (int(re.search(r"\d+", key).group()), key[0] == "M")):
        if drops[key] >= 5e-6:
            print(f"  {key:16s} {drops[key] * 1000:7.2f} {100 * drops[key] / traced:6.1f}%")
    print(f"  {'sum':16s} {traced * 1000:7.2f} against {drop * 1000:.2f} mV in the report "
          f"(single paths {lowest * 1000:.2f} to {highest * 1000:.2f} mV)")
    if abs(traced - drop) > CLOSURE * drop:
        raise Failure(f"the split adds up to {traced * 1000:.2f} mV, not the report's {drop * 1000:.2f} mV, "
                      "so the resistances assumed here are not the solver's")


if __name__ == "__main__":
    sys.exit(main())
