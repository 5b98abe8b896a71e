#!/usr/bin/env python3
"""Holds the hand-off's LVS netlist to the sign-off's export of the same layout: the same instances of the
same cells, and decaps besides."""

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(path):
    found = {}
    with open(path) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", handle.read(), flags=re.M):
            if match.group(1) not in KEYWORDS:
                found[match.group(2)] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lvs", required=True, help="the hand-off's LVS netlist")
    parser.add_argument("--signoff", required=True, help="the sign-off's export with supply pins")
    arguments = parser.parse_args()
    try:
        ours = instances(arguments.lvs)
        theirs = instances(arguments.signoff)
    except OSError as error:
        print(f"lvs_netlist: FAIL: {error}")
        return 1
    if not ours or not theirs:
        print("lvs_netlist: FAIL: a netlist holds no instance")
        return 1
    missing = sorted(name for name in theirs if name not in ours)
    changed = sorted(name for name in theirs if name in ours and ours[name] != theirs[name])
    extra = sorted(name for name in ours if name not in theirs)
    not_decaps = [name for name in extra if not ours[name].startswith("DECAP")]
    for label, names in (("missing", missing), ("of another cell", changed), ("neither decap nor in the export", not_decaps)):
        if names:
            print(f"lvs_netlist: FAIL: {len(names)} instances {label}, such as {', '.join(names[:3])}")
    print(f"lvs_netlist: {len(ours)} instances, {len(theirs)} as in the sign-off's export and {len(extra)} decaps")
    if missing or changed or not_decaps:
        return 1
    print("lvs_netlist: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
