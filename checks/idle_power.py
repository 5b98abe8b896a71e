#!/usr/bin/env python3
"""Idle against full-load standard-cell power of one level, from the workload run on its routed netlists."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_modules  # noqa: E402
from scan_shift import write_stubs  # noqa: E402

LIMIT_PCT = 15.0
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "busy": ("busy_start_ns", "busy_end_ns")}
SCOPES = {"kvg_slice": "power_window.bench.dut.u_slice_0", "kvg_top": "power_window.bench.dut"}


def run(command, log_path, environment=None):
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log_path) as log:
        text = log.read()
    return status, text, time.time() - started


def figures_of(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, flags=re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SCOPES))
    parser.add_argument("--netlists", nargs="+", required=True, help="the slice's netlist first, then the top's")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--design", default="designs/kvg_top.json", help="design whose RTL and bench are run")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list (-f)")
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    simulator = shlex.split(arguments.simulator)

    for path in arguments.netlists + arguments.models:
        if not os.path.isfile(path):
            print(f"FAIL: missing {path}")
            return 1
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]["files"]
    plusargs = ["+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}"]

    # Windows from the RTL run
    rtl_list = os.path.join(arguments.out, "rtl.f")
    with open(rtl_list, "w") as handle:
        handle.write("\n".join(arguments.models + design["files"] + bench) + "\n")
    status, text, seconds = run(simulator + ["-f", rtl_list, "--top", "kvg_tb"] + plusargs,
                                os.path.join(arguments.out, "rtl.log"))
    figures = figures_of(text)
    print(f"RTL workload: {seconds:.0f} s, exit {status}, " +
          ", ".join(f"{name} {figures[name]}" for pair in WINDOWS.values() for name in pair if name in figures))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in figures]
    if status != 0 or "BENCH PASS" not in text or missing:
        print(f"FAIL: the RTL workload run gave no windows (exit {status}, missing {' '.join(missing) or 'nothing'})")
        return 1

    # Activity of each window from the netlist run, which ends at the window's end
    if arguments.level == "kvg_slice":
        rtl = [path for path in design["files"] if os.path.basename(path) != "kvg_slice.sv"]
    else:
        rtl = [path for path in design["files"] if os.path.basename(path) == "kvg_pkg.sv"]
    stubs = write_stubs(os.path.join(arguments.out, "physical_cells.v"), read_modules(arguments.netlists),
                        arguments.models)
    gate_list = os.path.join(arguments.out, "gates.f")
    with open(gate_list, "w") as handle:
        handle.write("\n".join(arguments.models + [stubs] + rtl + arguments.netlists + bench +
                               ["checks/power_window.sv"]) + "\n")
    for window, (start, end) in WINDOWS.items():
        saif = os.path.join(arguments.out, f"{window}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        command = simulator + ["-f", gate_list, "--top", "power_window", "--activity", saif,
                               "--activity-scope", SCOPES[arguments.level],
                               "--activity-from", str(figures[start] * 1000)] + plusargs + [f"+stop_ns={figures[end]}"]
        status, text, seconds = run(command, os.path.join(arguments.out, f"{window}.log"))
        netlist_figures = figures_of(text)
        print(f"{window} window {figures[start]} to {figures[end]} ns on the netlists: {seconds:.0f} s, exit {status}")
        if status != 0 or f"POWER WINDOW END {figures[end]}" not in text or not os.path.exists(saif):
            print(f"FAIL: the {window} window's netlist run did not reach {figures[end]} ns")
            return 1
        if netlist_figures.get(start) != figures[start] or re.search(r"BENCH FAIL|\$error|Assertion", text):
            print(f"FAIL: the netlist run differs from the RTL run ({start} {netlist_figures.get(start)})")
            return 1

    # Power at the typical corner with the extracted parasitics
    environment = dict(os.environ, CHECK_LEVEL=arguments.level, CHECK_CORNER="TT", CHECK_MODE="func",
                       CHECK_OUT=arguments.out, CHECK_SAIF_SCOPE=SCOPES[arguments.level].replace(".", "/"))
    status, text, seconds = run(shlex.split(arguments.timer) + ["checks/idle_power.tcl"],
                                os.path.join(arguments.out, "power.log"), environment)
    print(f"power: {seconds:.0f} s, exit {status}")
    if status != 0:
        print(f"FAIL: the power run failed, see {arguments.out}/power.log")
        return 1
    power = {}
    for window in WINDOWS:
        with open(os.path.join(arguments.out, f"annotation_{window}.txt")) as handle:
            annotation = handle.read()
        with open(os.path.join(arguments.out, f"power_{window}.json")) as handle:
            groups = json.load(handle)
        cells = groups["Total"]["total"] - groups["Macro"]["total"]
        power[window] = cells
        print(f"{arguments.level} {window}: standard cells {cells * 1e3:.3f} mW (sequential "
              f"{groups['Sequential']['total'] * 1e3:.3f}, combinational {groups['Combinational']['total'] * 1e3:.3f}, "
              f"clock {groups['Clock']['total'] * 1e3:.3f}), macros {groups['Macro']['total'] * 1e3:.3f} mW")
        print("  " + " ".join(annotation.split()))
    if power["busy"] <= 0:
        print("FAIL: no full-load power")
        return 1
    ratio = 100.0 * power["idle"] / power["busy"]
    print(f"{arguments.level} idle against full load: {ratio:.1f}% (limit {LIMIT_PCT:.0f}%)")
    if ratio > LIMIT_PCT:
        print(f"FAIL: idle standard-cell power is {ratio:.1f}% of full load, over {LIMIT_PCT:.0f}%")
        print(f"idle_power of {arguments.level}: FAIL")
        return 1
    print(f"idle_power of {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
