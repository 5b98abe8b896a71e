"""Functional ECO patch of the engine: which registers' input cones changed between two synthesized netlists,
and the new cones to copy into the routed database, written as a Tcl file for eco.tcl.

A root is a register's or clock gate's data pin, a slice input pin or an output port. Its cone runs back
through combinational cells to register outputs, slice outputs, input ports and constants, which are the
leaves. Two cones are the same when they have the same cells, pins and leaves, so a restructured but equal
cone counts as changed and is copied too, which costs cells, never correctness.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        outputs = set()
        functions = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)", body):
            if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                outputs.add(pin.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    functions[pin.group(1)] = function.group(1)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
            tail = body[bus.end():bus.end() + 400]
            if re.search(r"direction\s*:\s*\"?output", tail):
                outputs.add(bus.group(1))
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
        cells[name] = {"outputs": outputs, "sequential": sequential, "functions": functions}


TOKEN = re.compile(r"\\\S+|[^\s(),;]+")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def expand_concatenation(text, path):
    bits = []
    for item in TOKEN.findall(text.strip("{} ")):
        constant = re.fullmatch(r"(\d+)'b([01]+)", item)
        if constant:
            bits.extend(f"1'b{bit}" for bit in constant.group(2).rjust(int(constant.group(1)), "0"))
        elif re.fullmatch(r"\d+'[hd]\w+", item) or ":" in item:
            sys.exit(f"eco_diff: {path}: cannot read the connection item {item}")
        else:
            bits.append(unescape(item))
    return bits


def read_netlist(path, cells):
    """Instances of the top module: name -> (master, {pin: net}), and the module's ports."""
    with open(path) as source:
        text = source.read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        names = [unescape(n.strip()) for n in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    body = text[text.index(");", text.index("module")) + 2:]
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        if master not in cells:
            sys.exit(f"eco_diff: no Liberty cell for {master} ({name}) in {path}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = expand_concatenation(net, path)
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = unescape(net)
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"eco_diff: {path} has assign statements, which this script does not read")
    return instances, ports


class Design:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances, self.ports = read_netlist(path, cells)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = cells[master]["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        sys.exit(f"eco_diff: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.hashes = {}

    def is_combinational(self, name):
        master = self.instances[name][0]
        info = self.cells[master]
        return not info["sequential"] and master != "kvg_slice" and not master.startswith("TIE")

    def roots(self):
        """(kind, instance or port, pin) -> net"""
        roots = {}
        for name, (master, pins) in self.instances.items():
            info = self.cells[master]
            if self.is_combinational(name) or master.startswith("TIE"):
                continue
            for pin, net in pins.items():
                if pin in info["outputs"] or pin in ("CLK", "SE", "SI"):
                    continue
                roots[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                roots[("port", port, "")] = port
        return roots

    def leaf(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return f"const {net[-1]}"
        if net in self.ports and self.ports[net] == "input":
            return f"port {net}"
        if net not in self.driver:
            sys.exit(f"eco_diff: net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_combinational(name):
            return None
        master = self.instances[name][0]
        if master.startswith("TIE"):
            return f"const {'1' if 'HI' in master else '0'}"
        return f"pin {name} {pin}"

    def net_hash(self, net):
        """A hash of the logic that drives a net, computed without recursion for deep cones."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [n for p, n in pins.items() if p not in self.cells[master]["outputs"]]
            missing = [n for n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            parts = [master, out_pin] + sorted(f"{p}={self.hashes[n]}" for p, n in pins.items()
                                                 if p not in self.cells[master]["outputs"])
            self.hashes[current] = hashlib.sha1(" ".join(parts).encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def cone(self, net, cells, leaves):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves[current] = leaf
                continue
            name = self.driver[current][0]
            cells.add(name)
            master, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if p not in self.cells[master]["outputs"])


def python_function(text):
    """A Liberty function (!, *, +, ^, parentheses, 0 and 1) as a Python expression on bit vectors."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s\[\]'()~&|^]", expression):
        sys.exit(f"eco_diff: cannot read the cell function {text}")
    return compile(expression, text, "eval")


class Simulator:
    """Bit-parallel evaluation of both netlists' cones on the same random leaf values."""

    def __init__(self, designs, width, seed):
        self.designs = designs
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaf_values = {}
        self.values = [dict() for _ in designs]
        self.compiled = {}

    def leaf_value(self, leaf):
        if leaf.startswith("const "):
            return self.mask if leaf.endswith("1") else 0
        if leaf not in self.leaf_values:
            # A quarter of the patterns each mostly low and mostly high, for rare conditions such as wide compares
            low = self.random.getrandbits(self.width) & self.random.getrandbits(self.width) & self.random.getrandbits(self.width)
            high = self.random.getrandbits(self.width) | self.random.getrandbits(self.width) | self.random.getrandbits(self.width)
            even = self.random.getrandbits(self.width)
            quarter = self.width // 4
            mask_low = (1 << quarter) - 1
            mask_high = mask_low << quarter
            self.leaf_values[leaf] = (low & mask_low) | (high & mask_high) | (even & ~(mask_low | mask_high) & self.mask)
        return self.leaf_values[leaf]

    def value(self, index, net):
        design = self.designs[index]
        values = self.values[index]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, out_pin = design.driver[current]
            master, pins = design.instances[name]
            inputs = {p: n for p, n in pins.items() if p not in design.cells[master]["outputs"]}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, out_pin)
            if key not in self.compiled:
                function = design.cells[master]["functions"].get(out_pin)
                if function is None:
                    sys.exit(f"eco_diff: no function for {master}/{out_pin}")
                self.compiled[key] = python_function(function)
            v = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(self.compiled[key], {}, {"v": v}) & self.mask
            stack.pop()
        return values[net]


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="the released layout's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--out", required=True, help="Tcl file for eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for each root")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    old = Design(args.old, cells)
    new = Design(args.new, cells)

    old_roots = old.roots()
    new_roots = new.roots()
    removed = sorted(set(old_roots) - set(new_roots))
    removed_registers = sorted({r[1] for r in removed if r[0] == "pin"} - set(new.instances))
    if removed_registers:
        sys.exit(f"eco_diff: registers removed by the change, which this script does not patch: {removed_registers[:5]}")
    # A root whose cone differs in structure is simulated against the released one; only a root whose value
    # differs is patched. The sign-off's equivalence check of the patched layout against the new netlist then
    # proves every root, those left alone included. A cone that reads other leaves counts as changed too, since
# random values rarely meet a wide compare such as a register key.
    simulator = Simulator([old, new], args.patterns, args.seed)
    changed = []
    added = []
    restructured = 0
    for root, net in sorted(new_roots.items()):
        if root not in old_roots:
            added.append(root)
        elif new.net_hash(net) != old.net_hash(old_roots[root]):
            restructured += 1
            old_leaves, new_leaves = {}, {}
            old.cone(old_roots[root], set(), old_leaves)
            new.cone(net, set(), new_leaves)
            if set(old_leaves.values()) != set(new_leaves.values()) \
                    or simulator.value(0, old_roots[root]) != simulator.value(1, net):
                changed.append(root)

    new_instances = sorted({r[1] for r in added if r[0] == "pin"} - set(old.instances))
    for name in new_instances:
        if not cells[new.instances[name][0]]["sequential"]:
            sys.exit(f"eco_diff: new instance {name} is not a register")

    # Cones of every changed or added root, and the new registers' own pins
    cone_cells = set()
    leaves = {}
    for root in changed + added:
        net = new_roots[root]
        if root[0] == "port":
            sys.exit(f"eco_diff: output port {root[1]} changed, which this script does not patch")
        new.cone(net, cone_cells, leaves)

    names = {name: f"eco_cell_{index}" for index, name in enumerate(sorted(cone_cells))}
    patch_nets = set()
    lines = ["# Generated by flow/kvg_top/eco_diff.py; the ECO patch that eco.tcl applies", ""]
    lines.append("set eco_cells {")
    for name in sorted(cone_cells):
        master, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if net in leaves:
                connections.append(f"{pin} {tcl_quote(leaves[net])}")
            else:
                connections.append(f"{pin} {tcl_quote('net eco_net_' + net)}")
                patch_nets.add(net)
        lines.append(f"    {{{names[name]} {master} {tcl_quote(name)} {{{' '.join(connections)}}}}}")
    lines.append("}")

    lines.append("set eco_registers {")
    for name in new_instances:
        master, pins = new.instances[name]
        clock = pins.get("CLK")
        neighbours = [n for n, (m, p) in new.instances.items()
                      if n in old.instances and cells[m]["sequential"] and p.get("CLK") == clock
                      and not m.startswith("ICG")]
        if not neighbours:
            sys.exit(f"eco_diff: no register beside {name} on its clock {clock}")
        prefix = name.rsplit(".", 1)[0]
        neighbours.sort(key=lambda n: (-len(_common_prefix(n, prefix)), n))
        outputs = {pin: f"net eco_net_{net}" for pin, net in pins.items() if pin in cells[master]["outputs"]}
        lines.append(f"    {{{tcl_quote(name)} {master} {tcl_quote(neighbours[0])} "
                     f"{{{' '.join(f'{p} {tcl_quote(v)}' for p, v in sorted(outputs.items()))}}}}}")
    lines.append("}")

    lines.append("set eco_roots {")
    for root in changed + added:
        net = new_roots[root]
        source = leaves.get(net, f"net eco_net_{net}")
        if net not in leaves:
            patch_nets.add(net)
        lines.append(f"    {{{tcl_quote(root[1])} {root[2]} {tcl_quote(source)}}}")
    lines.append("}")
    # Nets driven by a new register's output are patch nets too
    for name in new_instances:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                patch_nets.add(net)
    # A leaf that is a new register's output is reached through its patch net
    lines.append("set eco_new_register_nets {")
    for name in new_instances:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                lines.append(f"    {{{tcl_quote(name)} {pin} {tcl_quote('eco_net_' + net)}}}")
    lines.append("}")
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"roots in the released netlist {len(old_roots)}, in the new one {len(new_roots)}\n")
        report.write(f"roots whose cone differs in structure {restructured}, of which differ in value {len(changed)}\n")
        report.write(f"added roots {len(added)}, new registers {len(new_instances)}\n")
        report.write(f"cells in the new cones {len(cone_cells)}, leaves {len(leaves)}\n")
        for root in changed:
            report.write(f"changed {root[1]} {root[2]}\n")
        for root in added:
            report.write(f"added {root[1]} {root[2]}\n")
    print(open(args.report).read().split("\nchanged ")[0])


def _common_prefix(a, b):
    index = 0
    while index < min(len(a), len(b)) and a[index] == b[index]:
        index += 1
    return a[:index]


if __name__ == "__main__":
    main()
