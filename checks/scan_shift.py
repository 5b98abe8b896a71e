#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a routed netlist with scan_en at 1 and checks what comes out.

The chains' lengths and polarities are traced from the netlist and written as a chain list (chains.txt in the
output folder), which a test program takes. --expect judges the shift against such a list instead of the trace,
and fails where the list gives a flop another name or polarity than the trace.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_modules  # noqa: E402

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"DFF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
# A spare flop that no fix has used has every input on its group's tie nets and QN open, and stands on no
# chain. One that a fix connected must stand on a chain like any other flop.
SPARE = re.compile(r"\\?spare_")
SPARE_TIE = re.compile(r"\\?spare_r\d+c\d+_tie\d+_net$")
EXTRA_CYCLES = 200


class Chain:
    """A chain from its scan input port to its scan output port. before holds, for each flop, the inversions
    between the port and the flop's SI."""

    def __init__(self, port, flops, before, inversions, end):
        self.port = port
        self.flops = flops
        self.before = before
        self.inversions = inversions
        self.end = end


def bit_of(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def loads_by_net(module):
    loads = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((cell, name, pin, position, len(bits)))
    return loads


def output_net(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def trace(module, start_port, blocks):
    """Walks one chain from a scan input port to a scan output port. blocks maps a hardened block's cell name
    to its chains by input bit."""
    loads = loads_by_net(module)
    outputs = {}
    for port, (direction, _, _) in module.ports.items():
        if direction == "output":
            for bit in module.port_bits(port):
                outputs[bit] = bit
    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    net = start_port
    flops = []
    before = []
    inversions = 0
    while True:
        # Terminals on this net, through buffers and inverters
        terminals = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and current.startswith("scan_out"):
                terminals.append(("port", current, inverted))
            for cell, name, pin, position, width in loads.get(current, []):
                if BUFFER.match(cell) or INVERTER.match(cell):
                    following = output_net(instances[name][1], "Y")
                    if following:
                        frontier.append((following, inverted + (1 if INVERTER.match(cell) else 0)))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    terminals.append(("flop", name, inverted))
                elif cell in blocks and pin == "scan_in":
                    terminals.append(("block", (name, width - 1 - position), inverted))
        if len(terminals) != 1:
            raise ValueError(f"chain from {start_port} has {len(terminals)} ways on at net {net}: {terminals[:4]}")
        kind, target, inverted = terminals[0]
        inversions += inverted
        if kind == "port":
            return Chain(start_port, flops, before, inversions, target)
        if kind == "flop":
            flops.append(target)
            before.append(inversions)
            inversions += 1
            net = output_net(instances[target][1], "QN")
            if net is None:
                raise ValueError(f"scan flop {target} has no QN net")
            continue
        name, bit = target
        block_chain = blocks[instances[name][0]][bit]
        flops += [f"{name}/{flop}" for flop in block_chain.flops]
        before += [inversions + count for count in block_chain.before]
        inversions += block_chain.inversions
        end_bit = bit_of(block_chain.end)
        pins = instances[name][1]["scan_out"]
        net = pins[len(pins) - 1 - end_bit]


def chains_of(module, blocks):
    chains = []
    for port in module.port_bits("scan_in"):
        chains.append(trace(module, port, blocks))
    return chains


def listed_flops(chain):
    return [(flop, count & 1, (chain.inversions - count) & 1) for flop, count in zip(chain.flops, chain.before)]


def write_chain_list(path, chains):
    """One line for each chain, then one for each of its flops: its place from the scan input, its name, and
    whether the bit shifted in is inverted when the flop holds it (load) and when it comes out (unload)."""
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.port} {chain.end} length {len(chain.flops)} inversions {chain.inversions}\n")
            for place, (flop, load, unload) in enumerate(listed_flops(chain)):
                handle.write(f"  {place} {flop} load {load} unload {unload}\n")


def read_chain_list(path):
    """Length, inversions and flops (name, load and unload polarity) of each chain of a chain list, by scan
    input port"""
    expected = {}
    flops = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"chain (\S+) \S+ length (\d+) inversions (\d+)$", line.strip())
            if match:
                flops = []
                expected[match.group(1)] = (int(match.group(2)), int(match.group(3)), flops)
                continue
            match = re.match(r"\d+ (\S+) load ([01]) unload ([01])$", line.strip())
            if match and flops is not None:
                flops.append((match.group(1), int(match.group(2)), int(match.group(3))))
            elif line.strip():
                raise ValueError(f"{path}:{number}: not a chain list line: {line.strip()[:80]}")
    return expected


def unused_spare(name, pins, loads):
    if not SPARE.match(name):
        return False
    for pin, bits in pins.items():
        if pin == "QN":
            if any(len(loads.get(bit, [])) > 1 for bit in bits):
                return False
        elif not all(SPARE_TIE.match(bit) for bit in bits):
            return False
    return True


def flops_in(module, modules, kind):
    found = []
    loads = loads_by_net(module)
    for cell, name, pins in module.instances:
        if kind.match(cell) and not unused_spare(name, pins, loads):
            found.append(name)
        elif cell in modules:
            found += [f"{name}/{inner}" for inner in flops_in(modules[cell], modules, kind)]
    return found


def spare_flops(module, modules):
    found = 0
    loads = loads_by_net(module)
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell) and unused_spare(name, pins, loads):
            found += 1
        elif cell in modules:
            found += spare_flops(modules[cell], modules)
    return found


def write_stubs(path, modules, model_files):
    """Empty modules for the tap, fill and decap cells, which have no Liberty function and no connection."""
    defined = set()
    for model_file in model_files:
        with open(model_file) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    physical = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in defined and cell not in modules and not pins:
                physical.add(cell)
    with open(path, "w") as handle:
        for cell in sorted(physical):
            handle.write(f"module {cell};\nendmodule\n")
    return path


def write_bench(path, module, chains, cycles, pattern_file):
    width = len(chains)
    clocks = [port for port in ("clk", "ring_clk") if port in module.ports]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        range_text = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {range_text}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  {module.name} dut ({', '.join(connections)});",
        "  integer cycle;",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
    ]
    for port in module.order:
        direction, _, _ = module.ports[port]
        if direction == "input":
            value = {"scan_en": "'1", "rst_n": "'1", "ring_rst_n": "'1"}.get(port, "'0")
            lines.append(f"    {port} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #5;",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        *[f"      {clock} = 1'b1;" for clock in clocks],
        "      #5;",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("kvg_slice", "kvg_top"))
    parser.add_argument("--netlists", nargs="+", required=True, help="the slice's netlist first, then the top's")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list (-f)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", help="a chain list to judge the shift by, in place of the netlist's trace")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for path in arguments.netlists:
        if not os.path.isfile(path):
            print(f"FAIL: missing {path}")
            return 1
    modules = read_modules(arguments.netlists)
    if arguments.level not in modules:
        print(f"FAIL: no module {arguments.level} in {' '.join(arguments.netlists)}")
        return 1

    # Chains from the netlist
    blocks = {}
    if arguments.level == "kvg_top":
        blocks["kvg_slice"] = {bit_of(chain.port): chain for chain in chains_of(modules["kvg_slice"], {})}
        for bit, chain in sorted(blocks["kvg_slice"].items()):
            print(f"kvg_slice chain {chain.port}: {len(chain.flops)} flops, {chain.inversions} inversions, "
                  f"out at {chain.end}")
    module = modules[arguments.level]
    try:
        chains = chains_of(module, blocks)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    failures = []
    for chain in chains:
        print(f"{arguments.level} chain {chain.port}: {len(chain.flops)} flops, {chain.inversions} inversions, "
              f"out at {chain.end}")
    chain_list = os.path.join(arguments.out, "chains.txt")
    write_chain_list(chain_list, chains)
    print(f"{arguments.level}: chain list in {chain_list}")
    on_chains = [flop for chain in chains for flop in chain.flops]
    print(f"{arguments.level}: {spare_flops(module, modules)} unused spare flops left off the chains")
    total = len(flops_in(module, modules, SCAN_FLOP))
    plain = flops_in(module, modules, PLAIN_FLOP)
    if plain:
        failures.append(f"{len(plain)} flops without scan stand on no chain: {', '.join(sorted(plain)[:6])}")
    if len(set(on_chains)) != len(on_chains):
        failures.append(f"{len(on_chains) - len(set(on_chains))} flops stand on more than one chain")
    if len(on_chains) != total:
        failures.append(f"{len(on_chains)} of {total} scan flops lie on a chain")
    ends = [chain.end for chain in chains]
    if len(set(ends)) != len(ends):
        failures.append("two chains end at one scan output")

    # Length and inversions that the shift is judged by
    judged = {chain.port: (len(chain.flops), chain.inversions) for chain in chains}
    if arguments.expect:
        try:
            expected = read_chain_list(arguments.expect)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1
        if set(expected) != set(judged):
            print(f"FAIL: {arguments.expect} lists the chains {sorted(expected)}, the netlist {sorted(judged)}")
            return 1
        # A shift sees only a chain's length and total inversion, so each flop's polarities are held to the trace.
        for chain in chains:
            length, inversions, flops = expected[chain.port]
            print(f"{arguments.level} {chain.port} judged by {arguments.expect}: {length} flops, "
                  f"{inversions} inversions")
            traced = listed_flops(chain)
            differ = [place for place in range(max(len(flops), len(traced)))
                      if place >= len(flops) or place >= len(traced) or flops[place] != traced[place]]
            if differ:
                place = differ[0]
                listed = " ".join(map(str, flops[place])) if place < len(flops) else "nothing"
                found = " ".join(map(str, traced[place])) if place < len(traced) else "nothing"
                failures.append(f"{chain.port}: the list differs from the netlist at {len(differ)} of {len(traced)} "
                                f"places, first {place}: listed {listed}, traced {found}")
        judged = {port: (length, inversions) for port, (length, inversions, _) in expected.items()}

    # Pattern and bench
    generator = random.Random(arguments.seed)
    longest = max(max(len(chain.flops), judged[chain.port][0]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    width = len(chains)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(arguments.out, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    write_bench(bench, module, chains, cycles, os.path.abspath(pattern_file))
    stubs = write_stubs(os.path.join(arguments.out, "physical_cells.v"), modules, arguments.models)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([os.path.abspath(path) for path in arguments.models + [stubs] + arguments.netlists] +
                               [os.path.abspath(bench)]) + "\n")

    # Simulation
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    log_path = os.path.join(arguments.out, "sim.log")
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    print(f"simulation: {time.time() - started:.0f} s, exit {status}, log {log_path}")
    samples = {}
    done = False
    with open(log_path) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line.strip())
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
            elif line.strip() == "SHIFT DONE":
                done = True
    if status != 0 or not done or len(samples) != cycles:
        print(f"FAIL: the simulation ended early ({len(samples)} of {cycles} cycles, exit {status})")
        return 1

    # Each bit comes out after as many cycles as its chain has flops, inverted once for each inversion.
    for chain in chains:
        length, inversions = judged[chain.port]
        column = width - 1 - bit_of(chain.end)
        wrong = 0
        unknown = 0
        for cycle in range(cycles - length):
            seen = samples[cycle + length][column]
            expected = pattern[cycle][bit_of(chain.port)] ^ (inversions & 1)
            if seen not in "01":
                unknown += 1
            elif int(seen) != expected:
                wrong += 1
        checked = cycles - length
        print(f"{arguments.level} {chain.port} -> {chain.end}: {checked} bits shifted through {length} flops, "
              f"{wrong} wrong, {unknown} unknown")
        if wrong or unknown:
            failures.append(f"{chain.port}: {wrong} wrong and {unknown} unknown of {checked} bits")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan_shift of {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
