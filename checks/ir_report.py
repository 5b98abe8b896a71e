#!/usr/bin/env python3
"""Static drop of each level as the sign-off's ir check judged it, read from its report, and the same drop with
the macros' power at the grade's clock."""

import argparse
import hashlib
import json
import os
import re
import sys

# The specification's 3% is shared between the levels, since their drops add.
SHARE_PCT = {"kvg_slice": 1.0, "kvg_top": 2.0}

# The specification's macro power is a full-load figure at 800 MHz. The sign-off keeps it and draws the logic
# at the grade's clock, so scaling the whole drop by the clock ratio bounds the drop with the macros scaled too,
# counting the logic's share twice (specification, section Speed grades).
MACRO_PERIOD_PS = 1250.0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def judge(level, folder, period_ps):
    scale = max(1.0, MACRO_PERIOD_PS / period_ps)
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return [f"{level}: missing {report_path}"]
    with open(report_path) as handle:
        report = json.load(handle)
    failures = []

    # The report must be of the layout that stands in the build now.
    for path, recorded in report.get("inputs", {}).items():
        if not path.endswith(".def"):
            continue
        if not os.path.isfile(path):
            failures.append(f"{level}: {path}, the layout of the report, is missing")
        elif digest(path) != recorded:
            failures.append(f"{level}: the report is of an older {path}")

    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        return failures + [f"{level}: the sign-off's ir check did not run"]
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    drops = [item for item in check.get("items", []) if item["name"].startswith("drop/")]
    if figure is None or not drops:
        return failures + [f"{level}: the ir check gives no drop"]
    print(f"{level} static drop: {figure:.3f}% (the specification's share {SHARE_PCT[level]:.1f}%), "
          f"ir check {check['status']}")
    for item in check["items"]:
        print(f"  {item['status']:5s} {item['name']}: {item['text']}")
        if item in drops:
            limit = re.search(r"at most ([\d.]+)", item["text"])
            if not limit or abs(float(limit.group(1)) - SHARE_PCT[level]) > 1e-6:
                failures.append(f"{level}: {item['name']} is judged against {limit.group(1) if limit else 'no limit'}, "
                                f"not the {SHARE_PCT[level]}% share")
            if item["status"] != "pass":
                failures.append(f"{level}: {item['name']} {item['status']}: {item['text']}")
            drop = re.match(r"([\d.]+) %", item["text"])
            if not drop:
                failures.append(f"{level}: no drop in {item['name']}: {item['text']}")
                continue
            scaled = float(drop.group(1)) * scale
            verdict = "pass" if scaled <= SHARE_PCT[level] else "FAIL"
            print(f"  {verdict:5s} {item['name']} with the macros at {1e6 / period_ps:.0f} MHz: at most {scaled:.3f}% "
                  f"({scale:.4f} times the sign-off's)")
            if verdict != "pass":
                failures.append(f"{level}: {item['name']} with the macros at the grade's clock, {scaled:.3f}%, is over "
                                f"the {SHARE_PCT[level]}% share")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LEVEL=FOLDER, the sign-off's out folder of each level")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core period in ps")
    arguments = parser.parse_args()
    failures = []
    for entry in arguments.reports:
        level, folder = entry.split("=", 1)
        failures += judge(level, folder, arguments.period_ps)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"ir_report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
