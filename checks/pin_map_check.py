# Pins of one level's views against its committed pin map
#
# klayout -zz -r checks/pin_map_check.py -rd level=NAME -rd pin_map=pin_map.csv [-rd lef=NAME.lef]
#     [-rd def_file=final.def] [-rd gds=final.gds -rd tech=KIT.lyt]

import decimal
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_gds import NM, Unread, read_gds_pins, read_lef, show, stream_layers  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_LABELS = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("bottom", "top", "left", "right")


def read_map(path):
    """{name: (layer, rect in nm)} of the map's rows."""
    rows = {}
    header = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path}:{number}"
            fields = line.split(",")
            if header is None:
                header = fields
                if header != ["name", "edge", "layer", "x", "y", "width", "height"]:
                    raise Unread(f"{where}: header '{line}' is not name,edge,layer,x,y,width,height")
                continue
            if len(fields) != 7:
                raise Unread(f"{where}: unread row '{line}'")
            name, edge, layer = fields[:3]
            if edge not in EDGES:
                raise Unread(f"{where}: unknown edge '{edge}'")
            if name in rows:
                raise Unread(f"{where}: {name} has a second row")
            rows[name] = (layer, map_rect(fields[3:], where))
    if header is None:
        raise Unread(f"{path} has no header")
    return rows


def map_rect(values, where):
    """A centre and size in microns as a rectangle in whole nanometres. Centres lie on half nanometres."""
    try:
        x, y, width, height = (decimal.Decimal(value) * NM for value in values)
    except decimal.InvalidOperation:
        raise Unread(f"{where}: '{','.join(values)}' holds no number")
    edges = []
    for centre, size in ((x, width), (y, height)):
        low, high = centre - size / 2, centre + size / 2
        if low != low.to_integral_value() or high != high.to_integral_value():
            raise Unread(f"{where}: centre {centre / NM} and size {size / NM} um are off the nanometre grid")
        edges.append((int(low), int(high)))
    (x1, x2), (y1, y2) = edges
    return (x1, y1, x2, y2)


# Pin shapes of a DEF placement in each orientation: (x, y) -> (x', y')
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """{name: (use, [(layer, rect in nm)])} of the PINS section. Every word of the section is read."""
    units = None
    count = None
    statements = []
    with open(path) as source:
        for raw in source:
            words = raw.split()
            if count is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["PINS"]:
                    count = int(words[1])
                    statements.append([])
                continue
            if words == ["END", "PINS"]:
                break
            for word in words:
                if word == ";":
                    statements.append([])
                elif word.endswith(";"):
                    statements[-1].append(word[:-1])
                    statements.append([])
                else:
                    statements[-1].append(word)
        else:
            raise Unread(f"{path}: no complete PINS section")
    if units is None:
        raise Unread(f"{path}: no UNITS DISTANCE MICRONS before the PINS section")

    def to_nm(word):
        value = int(word) * NM
        if value % units:
            raise Unread(f"{path}: {word} at {units} units per micron is off the nanometre grid")
        return value // units

    pins = {}
    for words in statements:
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unread(f"{path}: unread pin statement '{' '.join(words[:12])}'")
        name = words[1]
        use = "SIGNAL"
        ports = [{"shapes": [], "place": None}]
        position = 2
        try:
            while position < len(words):
                if words[position] != "+":
                    raise Unread(f"'{words[position]}' where a '+' was expected")
                keyword = words[position + 1]
                position += 2
                if keyword in ("NET", "DIRECTION"):
                    position += 1
                elif keyword == "USE":
                    use = words[position]
                    position += 1
                elif keyword == "SPECIAL":
                    pass
                elif keyword == "PORT":
                    if ports[-1]["shapes"] or ports[-1]["place"]:
                        ports.append({"shapes": [], "place": None})
                elif keyword == "LAYER":
                    layer = words[position]
                    position += 1
                    while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        position += 2
                    corners = words[position:position + 8]
                    if len(corners) != 8 or corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                        raise Unread(f"unread rectangle on {layer}")
                    x1, y1, x2, y2 = (to_nm(word) for word in corners[1:3] + corners[5:7])
                    ports[-1]["shapes"].append((layer, (x1, y1, x2, y2)))
                    position += 8
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    point = words[position:position + 5]
                    if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                        raise Unread(f"unread placement '{' '.join(point)}'")
                    ports[-1]["place"] = (to_nm(point[1]), to_nm(point[2]), point[4])
                    position += 5
                else:
                    raise Unread(f"'+ {keyword}', which this check does not read")
        except (IndexError, ValueError):
            raise Unread(f"{path}: pin {name}: statement ends early or holds no number")
        except Unread as error:
            raise Unread(f"{path}: pin {name}: {error}")

        shapes = []
        for port in ports:
            if port["shapes"] and port["place"] is None:
                raise Unread(f"{path}: pin {name} has a shape without a placement")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                px, py, orient = port["place"]
                (ax, ay), (bx, by) = ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)
                shapes.append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
        if name in pins:
            raise Unread(f"{path}: pin {name} appears twice")
        pins[name] = (use, shapes)
    if len(pins) != count:
        raise Unread(f"{path}: PINS says {count} pins, {len(pins)} read")
    return pins


def lef_pins(path, level):
    _, pins = read_lef(path, level)
    return {name: (entry["use"], entry["rects"]) for name, entry in pins.items()}


def gds_pins(path, level, tech):
    """{name: (use, [(layer, rect in nm)])}: each label with the pin shapes that hold it, VDD and VSS as supplies.

    A supply's straps carry a label on one shape only, so pin shapes without a label are left out. The LEF check
    matches every GDS pin shape to a LEF pin.
    """
    layers = stream_layers(tech)
    metals = sorted(name[:-4] for name in layers if name.endswith(".PIN") and f"{name[:-4]}.LABEL" in layers)
    # Only the pin and label layers are read.
    options = pya.LoadLayoutOptions()
    wanted = pya.LayerMap()
    for number, pair in enumerate(layers[f"{metal}.{kind}"] for metal in metals for kind in ("PIN", "LABEL")):
        wanted.map(pya.LayerInfo(*pair), number)
    options.layer_map = wanted
    options.create_other_layers = False
    layout = pya.Layout()
    if not os.path.isfile(path):
        raise Unread(f"{path} does not exist")
    layout.read(path, options)
    if not layout.has_cell(level):
        raise Unread(f"{path} has no cell {level}")
    top = layout.cell(level)
    boxes, labels, unread = read_gds_pins(layout, top, layers, metals)
    if unread:
        raise Unread(f"{path}: {unread[0]}")

    pins = {}
    for metal, name, x, y in labels:
        held = [box for layer, box in boxes if layer == metal and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        entry = pins.setdefault(name, (SUPPLY_LABELS.get(name, "SIGNAL"), []))
        entry[1].extend((metal, box) for box in sorted(held) or [(x, y)] if (metal, box) not in entry[1])
    return pins


def describe(shapes):
    """A pin's shapes for a message. A GDS label on no pin shape stands as its point."""
    found = [f"{layer} {show(box)}" if len(box) == 4 else f"{layer} label at {show(box)} on no pin shape"
             for layer, box in shapes]
    return ", ".join(found) or "no shape"


def compare(kind, path, rows, pins):
    """Faults of one view against the map, and its summary line."""
    faults = []
    signal = {name: shapes for name, (use, shapes) in pins.items() if use not in SUPPLY_USES}
    missing = sorted(set(rows) - set(signal))
    extra = sorted(set(signal) - set(rows))
    moved = []
    for name in sorted(set(rows) & set(signal)):
        layer, rect = rows[name]
        if signal[name] != [(layer, rect)]:
            moved.append(name)
            faults.append(f"{kind}: {name} moved: map {layer} {show(rect)}, {kind} {describe(signal[name])}")
    faults[:0] = [f"{kind}: {name} of the map is missing" for name in missing]
    faults += [f"{kind}: {name} is no row of the map: {describe(signal[name])}" for name in extra]
    verdict = "PASS" if not faults else "FAIL"
    summary = (f"{kind} {path}: {len(signal)} signal pins, {len(pins) - len(signal)} supply pins ignored, "
               f"{len(missing)} missing, {len(extra)} extra, {len(moved)} moved: {verdict}")
    return faults, summary


def main():
    given = {key: globals()[key] for key in ("lef", "def_file", "gds") if key in globals()}
    if not given:
        raise Unread("no view to check: give lef, def_file or gds")
    rows = read_map(pin_map)
    print(f"check-pins of {level}: map {pin_map}, {len(rows)} signal pins")

    failed = False
    readers = {"lef": ("LEF", lambda path: lef_pins(path, level)), "def_file": ("DEF", read_def),
               "gds": ("GDS", lambda path: gds_pins(path, level, tech))}
    for key, path in given.items():
        kind, reader = readers[key]
        try:
            faults, summary = compare(kind, path, rows, reader(path))
        except Exception as error:
            faults, summary = [f"{kind}: {error}"], f"{kind} {path}: unread: FAIL"
        for fault in faults[:25]:
            print(f"FAIL: {level} {fault}")
        if len(faults) > 25:
            print(f"FAIL: {level} {kind}: and {len(faults) - 25} more")
        print(f"check-pins of {level}: {summary}")
        failed = failed or bool(faults)
    return failed


try:
    status = 1 if main() else 0
except Exception as error:
    print(f"FAIL: check-pins of {globals().get('level', '?')}: {error}")
    status = 1
print(f"check-pins of {globals().get('level', '?')}: {'PASS' if status == 0 else 'FAIL'}")
sys.exit(status)
