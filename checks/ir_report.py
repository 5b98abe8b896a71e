#!/usr/bin/env python3
"""Static drop of each level as the sign-off's ir check judged it, read from its report."""

import argparse
import hashlib
import json
import os
import re
import sys

# The specification's 3% is shared between the levels, since their drops add.
SHARE_PCT = {"kvg_slice": 1.0, "kvg_top": 2.0}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def judge(level, folder):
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
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LEVEL=FOLDER, the sign-off's out folder of each level")
    arguments = parser.parse_args()
    failures = []
    for entry in arguments.reports:
        level, folder = entry.split("=", 1)
        failures += judge(level, folder)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"ir_report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
