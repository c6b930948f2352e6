# ============================================================================
# views_gds.py
# GDS view read back against the LEF abstract
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def parse_lef(path):
    """Names of the macro and its GDS cell, size and pin rectangles (um)."""
    names = {}
    size = None
    pins = {}
    pin = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "FOREIGN") and len(words) > 1:
                names.setdefault(words[0], words[1])
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None or not pins:
        sys.exit(f"views_gds: FAIL no SIZE or no PIN in {path}")
    return names, size, pins


def parse_layer_map(path):
    """GDS layer of each metal, its pin datatype and its label datatype, from the KLayout technology."""
    with open(path) as stream:
        text = stream.read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+?)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        found.setdefault(name, {})[purpose or "drawing"] = (int(layer), int(datatype))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--cell", default="tau", help="name of the top cell")
    parser.add_argument("--write-moved-pin", metavar="GDS",
                        help="write a copy of the GDS with one pin shape moved by 0.1 um, and stop")
    arguments = parser.parse_args()

    names, size, pins = parse_lef(arguments.lef)
    layers = parse_layer_map(arguments.layer_map)
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if top is None or top.name != arguments.cell:
        sys.exit(f"views_gds: FAIL top cell of {arguments.gds} is not {arguments.cell}")
    unit = layout.dbu

    # Faulty copy for the negative test
    if arguments.write_moved_pin:
        name = next(iter(pins))
        layer, rectangle = pins[name][0]
        box = kdb.Box(*(int(round(value / unit)) for value in rectangle))
        index = layout.layer(*layers[layer][".PIN"])
        shape = next((shape for shape in top.shapes(index).each() if shape.is_box() and shape.box == box), None)
        if shape is None:
            sys.exit(f"views_gds: FAIL no pin shape of {name} to move")
        shape.transform(kdb.Trans(0, int(round(0.1 / unit))))
        layout.write(arguments.write_moved_pin)
        print(f"views_gds: wrote {arguments.write_moved_pin} with the pin shape of {name} on {layer} moved up by 0.1 um")
        return 0

    failures = []

    # The abstract names the GDS cell that the chip merges in
    for statement in ("MACRO", "FOREIGN"):
        if names.get(statement) != top.name:
            failures.append(f"LEF {statement} {names.get(statement, 'missing')}, GDS top cell {top.name}")

    def to_box(rectangle):
        return kdb.Box(*(int(round(value / unit)) for value in rectangle))

    # Outline
    die = to_box((0.0, 0.0, size[0], size[1]))
    if "DIEAREA" not in layers:
        sys.exit("views_gds: FAIL the layer map has no DIEAREA layer")
    outline = kdb.Region(top.begin_shapes_rec(layout.layer(*layers["DIEAREA"]["drawing"])))
    if outline.bbox() != die:
        failures.append(f"outline {outline.bbox()} differs from the LEF size {die}")
    if not top.bbox().inside(die):
        failures.append(f"shapes reach {top.bbox()}, outside the LEF size {die}")

    # Pin shapes and labels
    by_layer = {}
    for name, rectangles in pins.items():
        for layer, rectangle in rectangles:
            by_layer.setdefault(layer, []).append((name, to_box(rectangle)))
    matched = 0
    for layer, expected in sorted(by_layer.items()):
        if ".PIN" not in layers.get(layer, {}) or ".LABEL" not in layers[layer]:
            failures.append(f"the layer map has no pin or label layer for {layer}")
            continue
        shapes = {shape.box for shape in top.shapes(layout.layer(*layers[layer][".PIN"])).each() if shape.is_box()}
        labels = {}
        for shape in top.shapes(layout.layer(*layers[layer][".LABEL"])).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append(kdb.Point(shape.text_pos.x, shape.text_pos.y))
        if len(shapes) != len(expected):
            failures.append(f"{layer}: {len(shapes)} pin shapes in the GDS, {len(expected)} in the LEF")
        labelled = set()
        for name, box in expected:
            if box not in shapes:
                failures.append(f"{layer}: no GDS pin shape at {box} for {name}")
                continue
            matched += 1
            if any(box.contains(point) for point in labels.get(name, [])):
                labelled.add(name)
        for name in {name for name, box in expected} - labelled:
            failures.append(f"{layer}: no label {name} on any of its pin shapes")

    print(f"views_gds: {arguments.gds} against {arguments.lef}")
    print(f"  outline       {outline.bbox().width() * unit:.3f} x {outline.bbox().height() * unit:.3f} um")
    print(f"  pin shapes    {matched} of {sum(len(value) for value in by_layer.values())} matched, "
          f"on {', '.join(sorted(by_layer))}")
    for failure in failures[:20]:
        print(f"views_gds: FAIL {failure}")
    if failures:
        print(f"views_gds: FAIL {len(failures)} mismatches")
        return 1
    print("views_gds: PASS cell name, outline and pin shapes agree with the LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
