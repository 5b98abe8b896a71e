#!/usr/bin/env python3
"""The flow's endpoint slacks of a routed slice against its sign-off's, hold at FF and setup at SS."""

import argparse
import hashlib
import statistics
import sys
from pathlib import Path

CHECKS = (("hold", "FF", "min"), ("setup", "SS", "max"))

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, nargs="+", help="slacks.tsv of checks/extraction_gap.tcl, a session each")
parser.add_argument("--signoff", required=True, help="the slice's sign-off run folder")
parser.add_argument("--layout", required=True, help="the slice's final.def, which the sign-off run must have read")
parser.add_argument("--count", type=int, default=100, help="worst endpoints of each side")
parser.add_argument("--shown", type=int, default=5, help="endpoints listed under each row")
parser.add_argument("--detail", help="a TSV of every endpoint that both sides time")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def stop_on_failures():
    if failures:
        print(f"extraction_gap: FAIL ({len(failures)} misses)")
        sys.exit(1)


def read_rows(path):
    if not path.is_file():
        fail(f"missing {path}")
        return []
    return [(f"{path}:{number}", line.split("\t")) for number, line in enumerate(path.read_text().splitlines(), 1)]


def picoseconds(text, where):
    try:
        return float(text) * 1000
    except ValueError:
        fail(f"{where}: no slack in '{text}'")
        return None


# Flow sessions: {(corner, delay): {(check role, endpoint): (slack in ps, startpoint)}}
flow_slacks = {}
flow_cells = {}
sessions = []
for path in map(Path, args.flow):
    found = {}
    for where, fields in read_rows(path):
        kind = fields[0]
        if kind == "session" and len(fields) == 4:
            sessions.append(f"{fields[1]} on {fields[2]}")
        elif kind == "clock" and len(fields) == 3:
            if fields[2] != "1":
                fail(f"{where}: clock {fields[1]} is ideal")
        elif kind == "instance" and len(fields) == 3:
            if flow_cells.setdefault(fields[1], fields[2]) != fields[2]:
                fail(f"{where}: {fields[1]} is {fields[2]} here and {flow_cells[fields[1]]} in another session")
        elif kind == "slack" and len(fields) == 7:
            slack = picoseconds(fields[4], where)
            if slack is not None:
                found.setdefault((fields[1], fields[2]), {})[(fields[3], fields[5])] = (slack, fields[6])
        else:
            fail(f"{where}: unread line '{'|'.join(fields)[:80]}'")
    for key, slacks in found.items():
        if key in flow_slacks:
            fail(f"{path}: a second session with {key[1]} slacks at {key[0]}")
        flow_slacks[key] = slacks
if not sessions:
    fail("no flow session")

# Sign-off runs, one corner each, in functional mode
signoff_slacks = {}
signoff_cells = {}
for check, corner, delay in CHECKS:
    slacks = {}
    cells = {}
    ended = False
    path = Path(args.signoff) / "timing" / "func" / corner / "sta.tsv"
    for where, fields in read_rows(path):
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{where}: unread slack line")
                continue
            slack = picoseconds(fields[4], where)
            if fields[1] == delay and slack is not None:
                slacks[(fields[2], fields[5])] = (slack, fields[6])
        elif fields[0] == "cell" and len(fields) >= 4:
            cells.update((instance, fields[1]) for instance in fields[3:])
        elif fields[0] == "end":
            ended = True
    if path.is_file() and not ended:
        fail(f"{path} has no end line, so its run did not finish")
    if path.is_file() and not slacks:
        fail(f"{path} holds no {delay} slack")
    signoff_slacks[corner] = slacks
    signoff_cells[corner] = cells
stop_on_failures()

# The same layout on both sides: the sign-off's DEF holds the slice's cells, nets and wires as they are, and it
# times every cell under the same name and master
def layout_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as layout:
        for line in layout:
            if not line.lstrip().startswith(b"#"):
                digest.update(line.rstrip() + b"\n")
    return digest.hexdigest()


signoff_layout = Path(args.signoff) / "layout" / "final.def"
for path in (Path(args.layout), signoff_layout):
    if not path.is_file():
        fail(f"missing {path}")
if not failures and layout_digest(args.layout) != layout_digest(signoff_layout):
    fail(f"{signoff_layout} is not {args.layout}, so the sign-off run is of another layout")
for corner, cells in signoff_cells.items():
    other = sorted(name for name, master in cells.items() if flow_cells.get(name) != master)
    missing = sorted(name for name in flow_cells if name not in cells)
    if other or missing:
        fail(f"the sign-off's {corner} run times another netlist: {len(other)} of its {len(cells)} cells are missing"
             f" in the flow's or of another master ({', '.join(other[:3])}), and {len(missing)} of the flow's"
             f" {len(flow_cells)} are not in it ({', '.join(missing[:3])})")
stop_on_failures()


# Each side's worst endpoints, with the other side's slack of the same endpoint and check. The flow's session
# leaves scan_en free, and so times the scan enable pins, which the sign-off's case analysis holds. Those are
# set apart, and every other endpoint must be on both sides.
def ranked(slacks):
    return sorted(slacks, key=lambda key: slacks[key][0])


rows = []
details = []
for check, corner, delay in CHECKS:
    flow = flow_slacks.get((corner, delay), {})
    signoff = signoff_slacks[corner]
    if not flow:
        fail(f"no flow session has {check} slacks at {corner}")
        continue
    scan_enables = {key for key in flow if key not in signoff and flow[key][1] == "scan_en"}
    for key in flow.keys() - signoff.keys() - scan_enables:
        fail(f"{check} at {corner}: the sign-off has no {key[0]} slack at {key[1]}")
    for key in signoff.keys() - flow.keys():
        fail(f"{check} at {corner}: the flow has no {key[0]} slack at {key[1]}")
    both = [key for key in ranked(flow) if key in signoff]
    apart = sum(1 for key in ranked(flow)[:args.count] if key in scan_enables)
    rows.append((check, corner, delay, "flow", both[:args.count], apart))
    rows.append((check, corner, delay, "sign-off", ranked(signoff)[:args.count], None))
    details += [(check, corner, key, flow[key][0], signoff[key][0]) for key in both]
stop_on_failures()

# Table
print(f"extraction_gap: flow session at {'; '.join(sessions)}, sign-off run {args.signoff}")
print(f"Gap: the sign-off's slack minus the flow's, on each side's worst {args.count} endpoints, in ps. Margin: the"
      " flow's slack that would have kept the sign-off's at 0 or more on all of them. Apart: scan enable pins among"
      " the flow's worst, which only the flow times.")
print(f"{'check':7}{'corner':8}{'worst of':10}{'ends':>6}{'flow worst':>12}{'sign-off worst':>16}{'mean gap':>10}"
      f"{'min gap':>9}{'max gap':>9}{'margin':>9}{'apart':>7}")
for check, corner, delay, side, worst, apart in rows:
    flow = flow_slacks[(corner, delay)]
    signoff = signoff_slacks[corner]
    gaps = [signoff[key][0] - flow[key][0] for key in worst]
    print(f"{check:7}{corner:8}{side:10}{len(worst):6d}{min(flow[key][0] for key in worst):12.1f}"
          f"{min(signoff[key][0] for key in worst):16.1f}{statistics.mean(gaps):10.1f}{min(gaps):9.1f}"
          f"{max(gaps):9.1f}{-min(gaps):9.1f}{'-' if apart is None else apart:>7}")
for check, corner, delay, side, worst, _ in rows:
    flow = flow_slacks[(corner, delay)]
    signoff = signoff_slacks[corner]
    print(f"{check} at {corner}, the {side}'s worst:")
    for key in worst[:args.shown]:
        print(f"  {key[1]:56} flow {flow[key][0]:7.1f}  sign-off {signoff[key][0]:7.1f}"
              f"  gap {signoff[key][0] - flow[key][0]:+6.1f}")
for check, corner, _ in CHECKS:
    gaps = [signoff - flow for name, place, _, flow, signoff in details if (name, place) == (check, corner)]
    print(f"{check} at {corner}, all {len(gaps)} endpoints that both time: mean gap {statistics.mean(gaps):+.1f} ps,"
          f" from {min(gaps):+.1f} to {max(gaps):+.1f} ps")

if args.detail:
    with open(args.detail, "w") as table:
        table.write("check\tcorner\trole\tendpoint\tflow_ps\tsignoff_ps\n")
        for check, corner, key, flow, signoff in details:
            table.write(f"{check}\t{corner}\t{key[0]}\t{key[1]}\t{flow:.2f}\t{signoff:.2f}\n")
print("extraction_gap: PASS")
