#!/usr/bin/env python3
"""Distance from every signal pin to its port register, through buffers and delay cells, by interface."""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from netlist import read_modules  # noqa: E402
from pin_map import Unread, read_def_pins, section_statements  # noqa: E402

# Inverters count singly as well as in pairs, so the walk does not follow polarity
BUFFERING = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL = {"register", "macro"}
FLIPPED = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


class Cell:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.size = (0.0, 0.0)
        self.pins = {}
        self.shapes = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def kind(self):
        if self.block:
            return "macro"
        if "CLK" in self.inputs():
            return "register"
        if not self.inputs():
            return "tie"
        if BUFFERING.match(self.name) and len(self.inputs()) == 1 and len(self.outputs()) == 1:
            return "buffer"
        return "logic"


def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        in_port = False
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], Cell(words[1]))
                elif cell is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == cell.name:
                    cell = None
                elif words[0] == "CLASS" and pin is None:
                    cell.block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    cell.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION":
                    cell.pins[pin] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END":
                    in_port = False
                elif in_port and words[0] == "RECT" and pin not in cell.shapes:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    cell.shapes[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return cells


def def_name(text):
    return text.replace("\\", "")


def read_def(path):
    units, _, def_pins = read_def_pins(path)
    with open(path) as source:
        text = source.read()
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match:
        raise Unread(f"{path}: no DESIGN line")
    design = match.group(1)

    # Components
    count, statements = section_statements(text, "COMPONENTS", path)
    places = {}
    for statement in statements:
        head = re.match(r"^- (\S+) (\S+)( .*)?$", statement)
        if not head:
            raise Unread(f"{path}: unread component '{statement[:80]}'")
        spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        origin = (int(spot.group(1)) / units, int(spot.group(2)) / units, spot.group(3)) if spot else None
        places[def_name(head.group(1))] = (head.group(2), origin)
    if len(places) != count:
        raise Unread(f"{path}: COMPONENTS says {count}, {len(places)} read")

    # Pin centres, the middle of the box around all of a pin's shapes
    pins = {}
    for name, (use, shapes) in def_pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            raise Unread(f"{path}: pin {name} has no shape")
        xs = [x for _, rect in shapes for x in (rect[0], rect[2])]
        ys = [y for _, rect in shapes for y in (rect[1], rect[3])]
        pins[def_name(name)] = ((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units)
    return design, places, pins


class Circuit:
    def __init__(self, module, cells):
        self.masters = {}
        self.connections = {}
        self.drivers = {}
        self.loads = {}
        for master, name, connections in module.instances:
            if master not in cells:
                raise Unread(f"{name}: no LEF holds {master}")
            cell = cells[master]
            self.masters[name] = cell
            self.connections[name] = connections
            for pin in connections:
                for bit, net in self.bits(name, pin):
                    direction = cell.pins.get(bit)
                    if direction is None:
                        raise Unread(f"{name}: {master} has no pin {bit} in its LEF")
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            raise Unread(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, bit)
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append((name, bit))

    def bits(self, name, pin):
        nets = self.connections[name].get(pin, [])
        if len(nets) == 1:
            return [(pin, nets[0])]
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]

    def forward(self, net, outputs):
        ends = []
        through = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ends.append(("port", net, None))
            for name, pin in self.loads.get(net, []):
                kind = self.masters[name].kind()
                if kind == "buffer":
                    through.append(name)
                    pending += [bit_net for _, bit_net in self.bits(name, self.masters[name].outputs()[0])]
                elif kind == "register" and pin == "CLK":
                    ends.append(("clock", name, pin))
                else:
                    ends.append((kind, name, pin))
        return ends, through

    def backward(self, net, inputs):
        through = []
        while True:
            if net in inputs:
                return ("port", net, None), through
            if net not in self.drivers:
                return ("undriven", net, None), through
            name, pin = self.drivers[net]
            kind = self.masters[name].kind()
            if kind != "buffer":
                return (kind, name, pin), through
            through.append(name)
            nets = self.bits(name, self.masters[name].inputs()[0])
            if not nets:
                return ("undriven", name, None), through
            net = nets[0][1]


def point_of(name, pin, places, masters):
    if name not in places:
        raise Unread(f"{name} is in the netlist but not among the DEF's components")
    master, origin = places[name]
    if origin is None:
        raise Unread(f"{name} ({master}) is not placed")
    x, y, orient = origin
    cell = masters[name]

    # A register is measured to its placed origin. A macro is measured to the pin's centre instead, because a
    # slice's origin can stand more than 100 um from the pin.
    if not cell.block:
        return x, y
    if orient not in FLIPPED:
        raise Unread(f"{name}: orientation {orient} of a macro is not read")
    if pin not in cell.shapes:
        raise Unread(f"{name}: {cell.name} pin {pin} has no shape in its LEF")
    px, py = cell.shapes[pin]
    flip_x, flip_y = FLIPPED[orient]
    width, height = cell.size
    return x + (width - px if flip_x else px), y + (height - py if flip_y else py)


def interface_of(port):
    base = port.split("[")[0]
    return base.split("_")[0] + "_" if "_" in base else base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's routed netlist (final.v)")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF (final.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEFs, for pin directions")
    parser.add_argument("--build", default="", help="a label of the build, for the table")
    parser.add_argument("--fanout", type=int, default=4,
                        help="an input that reaches more registers than this is listed apart as a fan-out net")
    parser.add_argument("--ports", help="write every port's row to this file")
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef)
        design, places, pin_points = read_def(args.def_path)
        modules = read_modules([args.netlist])
        if design not in modules:
            raise Unread(f"{args.netlist} holds no module {design}, the DEF's design")
        module = modules[design]
        circuit = Circuit(module, cells)
        missing = [name for name in circuit.masters if name not in places]
        if missing:
            raise Unread(f"{len(missing)} netlist instances are not among the DEF's components, "
                         f"the first {missing[0]}")
        inputs = {bit for port, (direction, _, _) in module.ports.items() if direction == "input"
                  for bit in module.port_bits(port)}
        outputs = {bit for port, (direction, _, _) in module.ports.items() if direction == "output"
                   for bit in module.port_bits(port)}
        extra = sorted(set(pin_points) - inputs - outputs)
        if extra:
            raise Unread(f"{len(extra)} DEF pins are not ports of {design}, the first {extra[0]}")

        # Walk every port
        rows = []
        for port in module.order:
            direction = module.ports[port][0]
            for bit in module.port_bits(port):
                if bit not in pin_points:
                    raise Unread(f"port {bit} has no pin in {args.def_path}")
                px, py = pin_points[bit]
                if direction == "input":
                    ends, through = circuit.forward(bit, outputs)
                elif direction == "output":
                    end, through = circuit.backward(bit, inputs)
                    ends = [end]
                else:
                    raise Unread(f"port {bit} is {direction}, which is not walked")
                kinds = sorted({kind for kind, _, _ in ends})
                registers = [(name, pin) for kind, name, pin in ends if kind in SEQUENTIAL]
                verdict = "+".join(kinds) if ends else "no load"
                if len(registers) > args.fanout and set(kinds) <= SEQUENTIAL:
                    verdict = "fan-out"
                distance = None
                farthest = "-"
                if registers:
                    reach = []
                    for name, pin in registers:
                        x, y = point_of(name, pin, places, circuit.masters)
                        reach.append((abs(x - px) + abs(y - py), name))
                    distance, farthest = max(reach)
                rows.append((bit, direction, interface_of(bit), verdict, distance, len(registers), len(through),
                             farthest))
    except (Unread, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        print("port_reach: FAIL")
        sys.exit(1)

    label = f"{design} {args.build}".strip()
    if args.ports:
        with open(args.ports, "w") as table:
            table.write("port\tdirection\tinterface\tend\tdistance_um\tregisters\tcells_through\tfarthest\n")
            for row in rows:
                distance = "-" if row[4] is None else f"{row[4]:.3f}"
                table.write("\t".join([*row[:4], distance, str(row[5]), str(row[6]), row[7]]) + "\n")

    # Interfaces
    print(f"{'level, build':28} {'interface':20} {'dir':4} {'count':>5} {'mean um':>8} {'max um':>8}  farthest port")
    measured = [row for row in rows if row[3] in SEQUENTIAL]
    apart = [row for row in rows if row[3] not in SEQUENTIAL]
    groups = {}
    for row in measured:
        groups.setdefault((row[2], row[1], row[3]), []).append(row)
    for (interface, direction, verdict), members in sorted(groups.items()):
        worst = max(members, key=lambda row: row[4])
        name = interface if verdict == "register" else f"{interface} ({verdict})"
        print(f"{label:28} {name:20} {direction[:3]:4} {len(members):5d} "
              f"{statistics.mean(row[4] for row in members):8.1f} {worst[4]:8.1f}  {worst[0]}")

    # Ports apart, by interface and what the walk ended on
    summary = {}
    for row in apart:
        summary.setdefault((row[2], row[1], row[3]), []).append(row)
    for (interface, direction, verdict), members in sorted(summary.items()):
        names = ", ".join(row[0] for row in members[:6]) + (", ..." if len(members) > 6 else "")
        print(f"{label:28} {interface:20} {direction[:3]:4} {len(members):5d} apart, ends on {verdict}: {names}")
    print(f"{label}: {len(rows)} ports, {len(measured)} reach a register or macro, {len(apart)} listed apart")
    print("port_reach: PASS")


if __name__ == "__main__":
    main()
