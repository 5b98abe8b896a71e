#!/usr/bin/env python3
"""Tells whether any level's constraints limit the slew on clock paths."""

import glob
import re
import sys


def main():
    files = sorted(glob.glob("constraints/*/*.sdc"))
    if not files:
        print("FAIL: no constraints found under constraints/")
        return 1
    limits = []
    for path in files:
        with open(path) as handle:
            text = re.sub(r"\\\n", " ", handle.read())
        for line in text.splitlines():
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                limits.append(f"{path}: {line.strip()}")
    print(f"clock_slew: read {len(files)} constraint files ({' '.join(files)})")
    if not limits:
        print("clock_slew: no constraint file limits the slew on clock paths (no set_max_transition -clock_path), "
              "so there is no clock-path slew limit to measure; clock_report prints the largest clock slew")
        print("clock_slew: PASS")
        return 0

    # A limit needs the slew at every clock-tree pin in each corner and mode, which this check does not measure.
    for limit in limits:
        print(f"FAIL: clock-path slew limit set but not measured: {limit}")
    print("clock_slew: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
