# Abstract against layout: a hardened block's LEF outline and pins against its GDS
#
# klayout -zz -r checks/lef_gds.py -rd cell=NAME -rd lef=NAME.lef -rd gds=NAME.gds -rd tech=KIT.lyt

import re
import sys

import pya

# Coordinates are compared in whole nanometres, the kit's manufacturing grid.
NM = 1000


class Unread(Exception):
    pass


def stream_layers(tech_path):
    """Layer and datatype of each name in the technology's LEF/DEF map (M3, M3.PIN, M3.LABEL, DIEAREA)."""
    with open(tech_path) as source:
        text = source.read()
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if "DIEAREA" not in found:
        raise Unread(f"no DIEAREA layer in the map of {tech_path}")
    return found


def nm(value):
    return int(round(float(value) * NM))


def read_lef(path, cell):
    """SIZE and the rectangles of every pin, by layer, of one MACRO. A line that is not understood stops it."""
    pins = {}
    size = None
    state = "outside"
    other = None
    pin = None
    layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"{path}:{number}"

            if state == "outside":
                if keyword == "MACRO" and words[1] == cell:
                    state = "macro"
                elif keyword == "MACRO":
                    state = "other"
                    other = words[1]
                continue
            if state == "other":
                if words == ["END", other]:
                    state = "outside"
                continue

            if state == "macro":
                if keyword in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"):
                    continue
                if keyword == "FOREIGN":
                    if len(words) > 2 and (nm(words[2]) != 0 or nm(words[3]) != 0):
                        raise Unread(f"{where}: FOREIGN point other than 0 0")
                elif keyword == "ORIGIN":
                    if nm(words[1]) != 0 or nm(words[2]) != 0:
                        raise Unread(f"{where}: ORIGIN other than 0 0")
                elif keyword == "SIZE":
                    size = (nm(words[1]), nm(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    pins.setdefault(pin, {"use": "SIGNAL", "rects": []})
                    state = "pin"
                elif keyword == "OBS":
                    state = "obs"
                elif keyword == "END" and words[1:] == [cell]:
                    state = "done"
                    break
                else:
                    raise Unread(f"{where}: unread line in the macro: {line}")
            elif state == "pin":
                if keyword == "USE":
                    pins[pin]["use"] = words[1]
                elif keyword in ("DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                                 "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY") or keyword.startswith("ANTENNA"):
                    continue
                elif keyword == "PORT":
                    state = "port"
                    layer = None
                elif keyword == "END" and words[1:] == [pin]:
                    state = "macro"
                else:
                    raise Unread(f"{where}: unread line in pin {pin}: {line}")
            elif state == "port":
                if keyword == "CLASS":
                    continue
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    if layer is None or len(values) != 4:
                        raise Unread(f"{where}: unread rectangle in pin {pin}: {line}")
                    x1, y1, x2, y2 = (nm(value) for value in values)
                    pins[pin]["rects"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif keyword == "END" and len(words) == 1:
                    state = "pin"
                else:
                    raise Unread(f"{where}: pin {pin} has a shape that this check does not read: {line}")
            elif state == "obs":
                if keyword == "END" and len(words) == 1:
                    state = "macro"

    if state != "done":
        raise Unread(f"{path}: no complete MACRO {cell}")
    if size is None:
        raise Unread(f"{path}: MACRO {cell} has no SIZE")
    return size, pins


def box_nm(box):
    return (nm(box.left), nm(box.bottom), nm(box.right), nm(box.top))


def read_gds_pins(layout, top, layers, metals):
    """Pin boxes {(layer, box)} and labels [(layer, text, x, y)] of the top cell on each metal's PIN and LABEL
    layers, in nanometres, and a message for each pin shape that is no box or lies off the nanometre grid."""
    per_nm = 1 / (layout.dbu * NM)
    step = max(1, round(per_nm))
    boxes = set()
    labels = []
    unread = []
    if min(abs(per_nm - round(per_nm)), abs(1 / per_nm - round(1 / per_nm))) > 1e-6:
        unread.append(f"the database unit {layout.dbu} um is no whole multiple or fraction of a nanometre")
    for layer in metals:
        for kind in ("PIN", "LABEL"):
            if f"{layer}.{kind}" not in layers:
                continue
            index = layout.find_layer(*layers[f"{layer}.{kind}"])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if kind == "LABEL" and shape.is_text():
                    text = shape.dtext
                    labels.append((layer, text.string, nm(text.x), nm(text.y)))
                elif kind == "PIN" and not shape.is_box():
                    unread.append(f"a pin shape on {layer} is not a box: {shape}")
                elif kind == "PIN" and any(value % step for value in (shape.box.left, shape.box.bottom,
                                                                      shape.box.right, shape.box.top)):
                    unread.append(f"a pin shape on {layer} is off the nanometre grid: {shape}")
                elif kind == "PIN":
                    boxes.add((layer, box_nm(shape.dbox)))
    return boxes, labels, unread


def show(box):
    return "(" + " ".join(f"{value / NM:g}" for value in box) + ")"


def main():
    failures = []
    layers = stream_layers(tech)
    size, pins = read_lef(lef, cell)

    layout = pya.Layout()
    layout.read(gds)
    if not layout.has_cell(cell):
        raise Unread(f"{gds} has no cell {cell}")
    top = layout.cell(cell)
    if top.parent_cells() != 0:
        failures.append(f"{cell} is placed inside another cell of {gds}")

    # Outline
    outline_layer = layout.find_layer(*layers["DIEAREA"])
    outlines = [] if outline_layer is None else list(top.shapes(outline_layer).each())
    expected = (0, 0, size[0], size[1])
    if len(outlines) != 1 or not outlines[0].is_box():
        failures.append(f"the GDS has {len(outlines)} outline shapes on DIEAREA {layers['DIEAREA']}, not one box")
        outline = None
    else:
        outline = box_nm(outlines[0].dbox)
        if outline != expected:
            failures.append(f"the GDS outline {show(outline)} differs from the LEF's SIZE {show(expected)}")
    print(f"lef_gds {cell}: LEF size {size[0] / NM:g} x {size[1] / NM:g} um, GDS outline "
          f"{show(outline) if outline else 'none'}")

    # Layout within the outline. Each layer's extent is taken over the whole hierarchy.
    names = {pair: name for name, pair in layers.items()}
    over = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == layers["DIEAREA"]:
            continue
        extent = top.dbbox_per_layer(index)
        if extent.empty():
            continue
        x1, y1, x2, y2 = box_nm(extent)
        beyond = max(expected[0] - x1, expected[1] - y1, x2 - expected[2], y2 - expected[3])
        if beyond > 0:
            pair = (info.layer, info.datatype)
            over.append((beyond, names.get(pair, f"{info.layer}/{info.datatype}"), show((x1, y1, x2, y2))))
    for beyond, name, extent in sorted(over, reverse=True):
        failures.append(f"layer {name} reaches {beyond / NM:g} um past the LEF outline, extent {extent}")

    # Pin shapes: every LEF rectangle is a pin shape of the GDS on the same layer, and the other way round.
    lef_shapes = {}
    for pin, entry in pins.items():
        for layer, box in entry["rects"]:
            owner = lef_shapes.setdefault((layer, box), pin)
            if owner != pin:
                failures.append(f"pins {owner} and {pin} share the shape {layer} {show(box)}")
    metals = sorted({layer for layer, _ in lef_shapes} | {name[:-4] for name in layers if name.endswith(".PIN")})
    failures += [f"the technology maps no pin layer for {layer}" for layer in metals if f"{layer}.PIN" not in layers]
    gds_shapes, labels, unread = read_gds_pins(layout, top, layers, metals)
    failures += unread
    for layer, box in sorted(set(lef_shapes) - gds_shapes):
        failures.append(f"pin {lef_shapes[(layer, box)]}: {layer} {show(box)} is no pin shape in the GDS")
    for layer, box in sorted(gds_shapes - set(lef_shapes)):
        failures.append(f"GDS pin shape {layer} {show(box)} belongs to no LEF pin")

    # Labels: each lies on a rectangle of the LEF pin that it names, and every pin has one.
    labelled = set()
    for layer, name, x, y in labels:
        inside = [box for pin_layer, box in pins.get(name, {"rects": []})["rects"]
                  if pin_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if name not in pins:
            failures.append(f"GDS label {name} on {layer} names no LEF pin")
        elif not inside:
            failures.append(f"GDS label {name} on {layer} at {show((x, y))} lies on none of its LEF shapes")
        else:
            labelled.add(name)
    for pin in sorted(set(pins) - labelled):
        failures.append(f"pin {pin} has no label on its shapes in the GDS")

    signal = sum(1 for entry in pins.values() if entry["use"] not in ("POWER", "GROUND"))
    print(f"lef_gds {cell}: {len(pins)} LEF pins ({signal} signal), {len(lef_shapes)} LEF pin shapes, "
          f"{len(gds_shapes)} GDS pin shapes, {len(labels)} GDS labels")

    for failure in failures[:25]:
        print(f"FAIL: {failure}")
    if len(failures) > 25:
        print(f"FAIL: and {len(failures) - 25} more")
    print(f"lef_gds {cell}: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


# The readers above are also imported by checks/pin_map_check.py, which must not run this check.
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL: lef_gds {cell}: {error}")
        status = 1
    sys.exit(status)
