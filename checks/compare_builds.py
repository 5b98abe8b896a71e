"""Two builds of both levels compared file by file: GDS by record, the rest by line.

python3 checks/compare_builds.py --new BUILD --ref OTHER_BUILD

A file is equal when its bytes are. Three kinds of difference are named and allowed: GDS records that hold
only the dates of writing (BGNLIB and BGNSTR), DEF pin lines that differ only in the placement status (PLACED
against FIXED), and the ``*DATE`` line of a SPEF header. Every other difference is printed with its first
place, and the builds then differ. A file missing on either side fails.
"""

import argparse
import os
import struct
import sys

LEVELS = {
    "kvg_slice": ["final.gds", "final.def", "final.v", "final.spef", "views/kvg_slice.lef",
                  "views/kvg_slice_ss.lib", "views/kvg_slice_tt.lib", "views/kvg_slice_ff.lib"],
    "kvg_top": ["final.gds", "final_cells.gds", "final.def", "final.v", "final.spef", "views/kvg_top.lef",
                "views/kvg_top_ss.lib", "views/kvg_top_tt.lib", "views/kvg_top_ff.lib"],
}
SIGNOFF_FILES = ["layout/final.def", "layout/final.v", "parasitics/SS.spef", "parasitics/TT.spef",
                 "parasitics/FF.spef"]

# GDS record types that hold nothing but dates
DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_records(path):
    with open(path, "rb") as source:
        data = source.read()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: cut record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        records.append((kind, data[offset + 4:offset + length]))
        offset += length
        if kind == 0x0400:
            break
    return records


def compare_gds(new, ref):
    new_records = gds_records(new)
    ref_records = gds_records(ref)
    if len(new_records) != len(ref_records):
        return False, f"{len(new_records)} records against {len(ref_records)}"
    dates = 0
    for index, ((new_kind, new_data), (ref_kind, ref_data)) in enumerate(zip(new_records, ref_records)):
        if new_kind == ref_kind and new_data == ref_data:
            continue
        if new_kind == ref_kind and new_kind in DATE_RECORDS and len(new_data) == len(ref_data) == 24:
            dates += 1
            continue
        return False, f"record {index} (type 0x{new_kind:04x}) differs"
    if dates:
        return True, f"{len(new_records)} records, equal but for {dates} date records (BGNLIB, BGNSTR)"
    return True, f"{len(new_records)} records, equal"


def pin_status_only(new_line, ref_line):
    for first, second in (("+ FIXED (", "+ PLACED ("), ("+ PLACED (", "+ FIXED (")):
        if first in new_line and new_line.replace(first, second) == ref_line:
            return True
    return False


def compare_text(new, ref, allow_pin_status, allow_date):
    with open(new, "rb") as source:
        new_lines = source.read().split(b"\n")
    with open(ref, "rb") as source:
        ref_lines = source.read().split(b"\n")
    if len(new_lines) != len(ref_lines):
        return False, f"{len(new_lines)} lines against {len(ref_lines)}"
    status = 0
    dates = 0
    in_pins = False
    for number, (new_line, ref_line) in enumerate(zip(new_lines, ref_lines), 1):
        if new_line.startswith(b"PINS "):
            in_pins = True
        elif new_line.startswith(b"END PINS"):
            in_pins = False
        if new_line == ref_line:
            continue
        if allow_pin_status and in_pins and pin_status_only(new_line.decode(), ref_line.decode()):
            status += 1
            continue
        if allow_date and new_line.startswith(b"*DATE ") and ref_line.startswith(b"*DATE "):
            dates += 1
            continue
        return False, f"line {number} differs"
    if dates:
        return True, f"{len(new_lines)} lines, equal but for the header's date"
    if status:
        return True, f"{len(new_lines)} lines, equal but for {status} pin placement states"
    return True, f"{len(new_lines)} lines, equal"


def compare(new, ref):
    for path in (new, ref):
        if not os.path.isfile(path):
            return False, f"missing {path}"
    with open(new, "rb") as first, open(ref, "rb") as second:
        if first.read() == second.read():
            return True, "equal byte for byte"
    if new.endswith(".gds"):
        return compare_gds(new, ref)
    return compare_text(new, ref, new.endswith(".def"), new.endswith(".spef"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="build folder of the new layouts")
    parser.add_argument("--ref", required=True, help="build folder to compare with")
    args = parser.parse_args()

    pairs = []
    for level, files in LEVELS.items():
        pairs += [(f"{level}/{name}", f"{level}/{name}") for name in files]
        pairs += [(f"signoff/{level}/{name}", f"signoff/{level}/{name}") for name in SIGNOFF_FILES]
    same = True
    for new_name, ref_name in pairs:
        try:
            equal, words = compare(os.path.join(args.new, new_name), os.path.join(args.ref, ref_name))
        except (OSError, ValueError) as error:
            equal, words = False, str(error)
        print(f"compare_builds: {new_name}: {'same' if equal else 'DIFFERS'}, {words}")
        same = same and equal
    print(f"compare_builds: {'SAME LAYOUTS' if same else 'DIFFERENT'}")
    return 0 if same else 1


sys.exit(main())
