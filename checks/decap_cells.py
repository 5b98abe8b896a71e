#!/usr/bin/env python3
"""Generates the table of the kit's decap cells: width, capacitance between VDD and VSS, and leakage."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

THRESHOLDS = ("L", "R", "SL")
SIZES = ("x1", "x2", "x2b", "x4", "x6", "x10")
SUPPLY = 0.7
STEP = 0.01

# The Liberty files of the slow corner are characterized at 100 C, so the leakage at SS is taken there too.
CORNERS = {"TT": 25.0, "SS": 100.0}

NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def cell_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    widths[macro] = float(words[1])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return widths


def subcircuits(netlist_path, cell):
    """The cell's extracted subcircuit with the parasitic subcircuits it calls, ready for the OSDI model."""
    begin = re.compile(rf"^\.subckt\s+(PM_)?{re.escape(cell)}[\s%]", re.IGNORECASE)
    lines = []
    inside = False
    with open(netlist_path) as handle:
        for line in handle:
            if not inside and begin.match(line):
                inside = True
            if inside:
                line = re.sub(r"\$\w+=\S*", "", line)
                # The compiled model takes fins, not a width, and wants its instances named N.
                if re.match(r"^M\w+\s", line):
                    line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
                lines.append(line.rstrip() + "\n")
                if re.match(r"^\.ends", line, re.IGNORECASE):
                    inside = False
    if not any(re.match(rf"^\.subckt\s+{re.escape(cell)}\s", line, re.IGNORECASE) for line in lines):
        fail(f"{cell} not found in {netlist_path}")
    if not any(line.startswith("N") for line in lines):
        fail(f"{cell} has no transistors in {netlist_path}")
    return "".join(lines)


def pin_order(text, cell):
    header = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.+)$", text, re.IGNORECASE | re.MULTILINE)
    return [pin.upper() for pin in header.group(1).split()]


def measure(ngspice, work, models, cell, pins, corner):
    deck = os.path.join(work, f"{cell}_{corner}.sp")
    nodes = " ".join("vdd" if pin == "VDD" else "0" for pin in pins)
    with open(deck, "w") as handle:
        handle.write(f"""* {cell} between VDD and VSS at {corner}
.include {os.path.join(models, f"7nm_{corner}.pm")}
.include {cell}.sp
.temp {CORNERS[corner]}
.option abstol=1e-16
Xcell {nodes} {cell}
Vsupply vdd 0 pwl(0 0 1n {SUPPLY} 6n {SUPPLY} 6.01n {SUPPLY + STEP})
.control
tran 1p 9n uic
let current = -i(vsupply)
meas tran leak avg current from=5n to=6n
meas tran charge integ current from=5.9n to=8.9n
let cap = (charge - leak * 3n) / {STEP}
print leak cap
.endc
.end
""")
    try:
        run = subprocess.run([ngspice, "-b", os.path.basename(deck)], cwd=work, capture_output=True, text=True,
                             env=dict(os.environ, OMP_NUM_THREADS="1"), timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"ngspice timed out on {deck}")
    with open(deck[:-3] + ".log", "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"ngspice exited with {run.returncode} on {deck}")
    values = {}
    for name in ("leak", "cap"):
        found = re.findall(rf"^{name} = {NUMBER}$", run.stdout, re.MULTILINE)
        if len(found) != 1:
            fail(f"no single '{name} = value' line in {deck[:-3]}.log")
        values[name] = float(found[0])
        if values[name] <= 0:
            fail(f"{name} of {cell} at {corner} is {values[name]:g}, not positive")
    return values


def characterize(ngspice, work, models, netlist, cell, width):
    text = subcircuits(netlist, cell)
    with open(os.path.join(work, f"{cell}.sp"), "w") as handle:
        handle.write(text)
    pins = pin_order(text, cell)
    if sorted(pins) != ["VDD", "VSS"]:
        fail(f"{cell} has pins {pins}, not VDD and VSS")
    typical = measure(ngspice, work, models, cell, pins, "TT")
    slow = measure(ngspice, work, models, cell, pins, "SS")
    print(f"{cell}: {typical['cap'] * 1e15:.3f} fF", flush=True)
    return cell, width, typical["cap"] * 1e15, typical["leak"] * SUPPLY * 1e9, slow["leak"] * SUPPLY * 1e9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--work", default="build/decap_cells")
    parser.add_argument("--out", default="doc/decap_cells.csv")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    ngspice = shutil.which(args.ngspice)
    if not ngspice:
        fail(f"{args.ngspice} not found")
    osdi = os.path.join(args.pdk, "models", "osdi", "bsimcmg.osdi")
    models = os.path.join(args.pdk, "models", "ngspice")
    for path in (osdi, models):
        if not os.path.exists(path):
            fail(f"{path} missing")
    lefs = [os.path.join(args.lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS]
    for path in lefs:
        if not os.path.exists(path):
            fail(f"{path} missing")
    widths = cell_widths(lefs)

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    with open(os.path.join(work, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {osdi}\n")

    cells = []
    for vt in THRESHOLDS:
        netlist = os.path.join(args.pdk, "netlist", f"asap7sc7p5t_28_{vt}.sp")
        for size in SIZES:
            cell = f"DECAP{size}_ASAP7_75t_{vt}"
            if cell not in widths:
                fail(f"{cell} not in the kit's LEFs")
            cells.append((netlist, cell, widths[cell]))
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        rows = list(pool.map(lambda job: characterize(ngspice, work, models, *job), cells))

    with open(args.out, "w") as handle:
        handle.write(f"# generated by checks/decap_cells.py: extracted netlists of the kit with its BSIM-CMG models, "
                     f"capacitance from the charge of a {STEP * 1e3:g} mV step at {SUPPLY} V and TT {CORNERS['TT']:g} C, "
                     f"leakage power at {SUPPLY} V, TT {CORNERS['TT']:g} C and SS {CORNERS['SS']:g} C\n")
        handle.write("cell,width_um,cap_fF,leakage_tt_nW,leakage_ss_nW\n")
        for cell, width, cap, leak_tt, leak_ss in rows:
            handle.write(f"{cell},{width:.3f},{cap:.4f},{leak_tt:.5f},{leak_ss:.5f}\n")
    print(f"{len(rows)} cells written to {args.out}")


if __name__ == "__main__":
    main()
