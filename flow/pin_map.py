"""Pin map of a level from a routed layout's DEF.

python3 flow/pin_map.py --def final.def --level NAME --source "TEXT" --out pin_map.csv

Writes one row for each signal pin of the DEF's PINS section: name, edge, layer, and the centre and size of its
one rectangle in microns. Supply pins are left out, since the power grid makes them. A pin with more than one
shape, a shape off the die's edge, or a DEF line of the PINS section that is not read stops it with an error.
The rows are sorted by edge and position. The floorplan stage checks the map against the pin rules when it
places from it; make pin-map runs that stage on the new map before it takes it.
"""

import argparse
import re
import sys


PIN_KEYWORDS = {"NET", "DIRECTION", "USE", "SPECIAL", "PORT", "LAYER", "PLACED", "FIXED", "COVER"}


class Unread(Exception):
    pass


def section_statements(text, section, path):
    """The count that a DEF section declares and its statements, each on one line."""
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise Unread(f"{path}: no {section} section")
    statements = [" ".join(statement.split()) for statement in match.group(2).split(";")]
    return int(match.group(1)), [statement for statement in statements if statement]


def read_def_pins(path):
    """Units, die rectangle and {name: (use, [(layer, rect, point, orient)])} of the DEF's pins."""
    units = None
    die = None
    pins = {}
    with open(path) as source:
        text = source.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unread(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Unread(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) for value in match.groups())
    count, statements = section_statements(text, "PINS", path)
    for statement in statements:
        head = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not head:
            raise Unread(f"{path}: unread pin statement '{statement[:80]}'")
        name = head.group(1)
        for keyword in re.findall(r"\+ (\w+)", statement):
            if keyword not in PIN_KEYWORDS:
                raise Unread(f"{path}: pin {name} has '+ {keyword}', which this generator does not read")
        use = re.search(r"\+ USE (\w+)", statement)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        # Each PORT (or the pin itself) holds LAYER rectangles followed by one placement
        ports = statement.split("+ PORT") if "+ PORT" in statement else [statement]
        for port in ports[1:] if "+ PORT" in statement else ports:
            layers = re.findall(r"\+ LAYER (\w+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers and not place:
                continue
            if not layers or not place:
                raise Unread(f"{path}: pin {name} has a port without shapes or placement")
            if len(layers) != port.count("+ LAYER "):
                raise Unread(f"{path}: pin {name} has a LAYER shape with a rule (SPACING or DESIGNRULEWIDTH)")
            if re.search(r"\+ (POLYGON|VIA) ", port):
                raise Unread(f"{path}: pin {name} has a polygon or via shape, which this generator does not read")
            px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if orient != "N":
                raise Unread(f"{path}: pin {name} has orientation {orient}; only N is read")
            for layer, x1, y1, x2, y2 in layers:
                rect = (px + int(x1), py + int(y1), px + int(x2), py + int(y2))
                shapes.append((layer, rect))
        if name in pins:
            raise Unread(f"{path}: pin {name} appears twice")
        pins[name] = (use, shapes)
    if len(pins) != count:
        raise Unread(f"{path}: PINS says {count} pins, {len(pins)} read")
    return units, die, pins


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    edges = []
    if y1 == die[1]:
        edges.append("bottom")
    if y2 == die[3]:
        edges.append("top")
    if x1 == die[0]:
        edges.append("left")
    if x2 == die[2]:
        edges.append("right")
    return edges


def microns(value, units, digits):
    return f"{value / units:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True, help="what layout the DEF is, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_def_pins(args.def_path)
    rows = []
    faults = []
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes, not one")
            continue
        layer, rect = shapes[0]
        edges = edge_of(rect, die)
        if len(edges) != 1:
            faults.append(f"{name} touches {len(edges)} edges of the die, not one")
            continue
        if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
            faults.append(f"{name} reaches outside the die")
            continue
        edge = edges[0]
        along = (rect[0] + rect[2]) if edge in ("bottom", "top") else (rect[1] + rect[3])
        rows.append((("bottom", "right", "top", "left").index(edge), along, name, edge, layer, rect))
    if faults:
        for fault in faults[:25]:
            print(f"FAIL: pin_map: {fault}")
        raise Unread(f"{len(faults)} pins cannot be written to a map")

    # Centres on half database units need one more digit than the units give
    digits = len(str(units)) - 1 + (1 if any((r[5][0] + r[5][2]) % 2 or (r[5][1] + r[5][3]) % 2 for r in rows) else 0)
    with open(args.out, "w") as target:
        target.write(f"# Pin map of {args.level}: every signal pin's layer, centre and size in microns, one rectangle each.\n")
        target.write(f"# Generated by flow/pin_map.py from {args.source}.\n")
        target.write(f"# {len(rows)} pins, die {die[2] / units:g} x {die[3] / units:g} um. A pin moves only by a change of this map, listed by\n")
        target.write("# release in the integration notes, section Outline and pins.\n")
        target.write("name,edge,layer,x,y,width,height\n")
        for _, _, name, edge, layer, (x1, y1, x2, y2) in sorted(rows):
            target.write(",".join([name, edge, layer,
                                   microns((x1 + x2) / 2, units, digits), microns((y1 + y2) / 2, units, digits),
                                   microns(x2 - x1, units, digits), microns(y2 - y1, units, digits)]) + "\n")
    print(f"pin_map {args.level}: {len(rows)} signal pins of {args.def_path} written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unread as error:
        print(f"FAIL: pin_map: {error}")
        sys.exit(1)
