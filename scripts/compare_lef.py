#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Two LEF abstracts of tau compared pin by pin
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

SHAPES = ("RECT", "POLYGON", "PATH", "VIA")


class LefError(Exception):
    pass


def tokens(path):
    """Words of the file with comments removed, each with its line number."""
    found = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = re.sub(r"#.*", "", line)
            found += [(word, number) for word in line.replace(";", " ; ").split()]
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.position = 0
        self.start = 0

    def more(self):
        return self.position < len(self.words)

    def peek(self):
        return self.words[self.position][0] if self.more() else None

    def next(self):
        if not self.more():
            raise LefError(f"{self.path}: the file ends inside a statement")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def line(self):
        return self.start

    def statement(self):
        """Words up to the next semicolon, which is dropped."""
        self.start = self.words[self.position][1] if self.more() else 0
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        """Everything up to END name."""
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return


def number(word, reader):
    try:
        return Fraction(word)
    except ValueError:
        raise LefError(f"{reader.path} line {reader.line()}: {word} is not a number")


def parse_port(reader, pin):
    """Shapes of one PORT or OBS block as (layer, kind, coordinates in um)."""
    shapes = []
    layer = None
    while True:
        word = reader.peek()
        if word == "END":
            reader.next()
            return shapes
        words = reader.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in SHAPES:
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if words[0] == "VIA":
                shapes.append((layer, "VIA", tuple(number(value, reader) for value in values[:2]) + (values[2],)))
                continue
            if layer is None:
                raise LefError(f"{reader.path} line {reader.line()}: {pin} has a {words[0]} before any LAYER")
            shapes.append((layer, words[0], tuple(number(value, reader) for value in values)))
        elif words[0] != "CLASS":
            raise LefError(f"{reader.path} line {reader.line()}: unexpected {' '.join(words)} in {pin}")


def parse_pin(reader, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = reader.peek()
        if word == "END":
            reader.next()
            if reader.next() != name:
                raise LefError(f"{reader.path} line {reader.line()}: PIN {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            reader.next()
            pin["ports"].append(parse_port(reader, f"PIN {name}"))
            continue
        words = reader.statement()
        if words and words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words and words[0] == "USE":
            pin["use"] = " ".join(words[1:])


def parse_macro(reader, name):
    macro = {"name": name, "size": None, "origin": None, "pins": {}, "order": [], "obstructions": []}
    while True:
        word = reader.peek()
        if word == "END":
            reader.next()
            if reader.next() != name:
                raise LefError(f"{reader.path} line {reader.line()}: MACRO {name} is not closed by END {name}")
            return macro
        if word == "PIN":
            reader.next()
            pin = reader.next()
            if pin in macro["pins"]:
                raise LefError(f"{reader.path} line {reader.line()}: pin {pin} appears twice")
            macro["pins"][pin] = parse_pin(reader, pin)
            macro["order"].append(pin)
            continue
        if word == "OBS":
            reader.next()
            macro["obstructions"] += parse_port(reader, "OBS")
            continue
        words = reader.statement()
        if words and words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{reader.path} line {reader.line()}: unparsed SIZE {' '.join(words[1:])}")
            macro["size"] = (number(words[1], reader), number(words[3], reader))
        elif words and words[0] == "ORIGIN":
            macro["origin"] = (number(words[1], reader), number(words[2], reader))


def parse_lef(path):
    """Database unit and macros of a LEF file."""
    reader = Reader(path)
    units = None
    macros = []
    while reader.more():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros.append(parse_macro(reader, name))
        elif word == "UNITS":
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            reader.skip_block("UNITS")
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            reader.skip_block(reader.next())
        elif word == "PROPERTYDEFINITIONS":
            reader.skip_block("PROPERTYDEFINITIONS")
        elif word == "END" and reader.peek() == "LIBRARY":
            break
        else:
            reader.position -= 1
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not exactly one")
    return units, macros[0]


def in_units(values, unit):
    """Coordinates rounded to database units, via names as they are."""
    return tuple(round(value * unit) if isinstance(value, Fraction) else value for value in values)


def show(values):
    return " ".join(str(float(value)) if isinstance(value, Fraction) else str(value) for value in values)


def port_shapes(pin, unit):
    """Shapes of every port, each port as a sorted tuple, in a sorted list."""
    return sorted(tuple(sorted((layer, kind, in_units(values, unit)) for layer, kind, values in port))
                  for port in pin["ports"])


def outline(macro, unit):
    """Left, bottom, right and top of the macro in its own coordinates, in database units."""
    width, height = in_units(macro["size"], unit)
    origin_x, origin_y = in_units(macro["origin"] or (Fraction(0), Fraction(0)), unit)
    return -origin_x, -origin_y, width - origin_x, height - origin_y


def pin_place(pin, bounds, unit):
    """Layers of a pin, the edges that its shapes touch and, for each edge, its lowest coordinate along it."""
    left, bottom, right, top = bounds
    layers = set()
    places = {}
    for port in pin["ports"]:
        for layer, kind, values in port:
            layers.add(layer or "none")
            points = [value for value in in_units(values, unit) if isinstance(value, int)]
            xs, ys = points[0::2], points[1::2]
            for edge, touches, along in (("west", min(xs) == left, min(ys)), ("east", max(xs) == right, min(ys)),
                                         ("south", min(ys) == bottom, min(xs)), ("north", max(ys) == top, min(xs))):
                if touches:
                    places[edge] = min(places.get(edge, along), along)
    return layers, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF abstract to compare against")
    parser.add_argument("candidate", help="LEF abstract that must match it")
    parser.add_argument("--macro", help="name that the candidate's macro must have, by default the reference's")
    parser.add_argument("--derivative", action="store_true",
                        help="outline and pin positions free; edges, layers and the order along each edge held")
    arguments = parser.parse_args()

    try:
        units_a, macro_a = parse_lef(arguments.reference)
        units_b, macro_b = parse_lef(arguments.candidate)
    except (OSError, LefError) as error:
        print(f"compare_lef: FAIL {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"compare_lef: FAIL a statement of the LEF files cannot be read: {error}")
        return 1

    # Coordinates are compared in the finer of the two database units. A file
    # without UNITS takes the LEF default of 100 per micron.
    unit = max(units_a or 100, units_b or 100)
    differences = []

    if arguments.macro and macro_b["name"] != arguments.macro:
        differences.append(f"MACRO {macro_b['name']} in the candidate, not {arguments.macro}")
    elif not arguments.macro and macro_a["name"] != macro_b["name"]:
        differences.append(f"MACRO {macro_a['name']} in the reference, {macro_b['name']} in the candidate")
    for key, default in (("size", None), ("origin", (Fraction(0), Fraction(0)))):
        value_a = macro_a[key] or default
        value_b = macro_b[key] or default
        if value_a is None or value_b is None:
            differences.append(f"{key.upper()} missing from the {'reference' if value_a is None else 'candidate'}")
        elif in_units(value_a, unit) != in_units(value_b, unit) and not arguments.derivative:
            differences.append(f"{key.upper()} {show(value_a)} in the reference, {show(value_b)} in the candidate")
    if arguments.derivative and (macro_a["size"] is None or macro_b["size"] is None):
        print("compare_lef: FAIL the edges of the pins need the SIZE of both macros")
        return 1

    # Pins present in both, then their order
    pins_a, pins_b = macro_a["pins"], macro_b["pins"]
    for name in macro_a["order"]:
        if name not in pins_b:
            differences.append(f"pin {name} is missing from the candidate")
    for name in macro_b["order"]:
        if name not in pins_a:
            differences.append(f"pin {name} is not in the reference")
    common_a = [name for name in macro_a["order"] if name in pins_b]
    common_b = [name for name in macro_b["order"] if name in pins_a]
    place_b = {name: index for index, name in enumerate(common_b)}
    for index, name in enumerate(common_a):
        if place_b[name] != index:
            differences.append(f"pin {name} is at position {index} of the common pins in the reference, "
                               f"{place_b[name]} in the candidate")

    # Direction, use and port shapes of each pin. A derivative is held to the
    # layers and edges of each pin and to the order of the pins along each
    # edge, counting only the pins that lie on that edge in both.
    shapes = 0
    along = {}
    for name in common_a:
        pin_a, pin_b = pins_a[name], pins_b[name]
        for key in ("direction", "use"):
            if pin_a[key] != pin_b[key]:
                differences.append(f"pin {name} {key.upper()} {pin_a[key]} in the reference, "
                                   f"{pin_b[key]} in the candidate")
        if arguments.derivative:
            layers_a, places_a = pin_place(pin_a, outline(macro_a, unit), unit)
            layers_b, places_b = pin_place(pin_b, outline(macro_b, unit), unit)
            if layers_a != layers_b:
                differences.append(f"pin {name} LAYER {' '.join(sorted(layers_a))} in the reference, "
                                   f"{' '.join(sorted(layers_b))} in the candidate")
            if set(places_a) != set(places_b):
                differences.append(f"pin {name} EDGE {' '.join(sorted(places_a)) or 'none'} in the reference, "
                                   f"{' '.join(sorted(places_b)) or 'none'} in the candidate")
            for edge in set(places_a) & set(places_b):
                along.setdefault(edge, []).append((name, places_a[edge], places_b[edge]))
            continue
        shapes_a = port_shapes(pin_a, unit)
        shapes_b = port_shapes(pin_b, unit)
        shapes += sum(len(port) for port in shapes_a)
        if shapes_a != shapes_b:
            only_a = Counter(shape for port in shapes_a for shape in port)
            only_b = Counter(shape for port in shapes_b for shape in port)
            only_a, only_b = only_a - only_b, only_b - only_a
            text = "; ".join([f"reference {layer} {kind} {show(values)}" for layer, kind, values in sorted(only_a)] +
                             [f"candidate {layer} {kind} {show(values)}" for layer, kind, values in sorted(only_b)])
            differences.append(f"pin {name} port shapes differ ({text or 'grouped into other ports'}), "
                               f"in database units of {unit} per um")

    for edge, placed in sorted(along.items()):
        order_a = [item[0] for item in sorted(placed, key=lambda item: item[1])]
        order_b = [item[0] for item in sorted(placed, key=lambda item: item[2])]
        for index, (name_a, name_b) in enumerate(zip(order_a, order_b)):
            if name_a != name_b:
                start = "west" if edge in ("south", "north") else "south"
                differences.append(f"pins along the {edge} edge differ in order at position {index} from the "
                                   f"{start}: {name_a} in the reference, {name_b} in the candidate")
                break

    # Obstructions, as a summary only
    obstructions_a = Counter((layer, kind, in_units(values, unit)) for layer, kind, values in macro_a["obstructions"])
    obstructions_b = Counter((layer, kind, in_units(values, unit)) for layer, kind, values in macro_b["obstructions"])
    layers = sorted({shape[0] for shape in obstructions_a | obstructions_b})
    obstruction_rows = []
    for layer in layers:
        count_a = sum(count for shape, count in obstructions_a.items() if shape[0] == layer)
        count_b = sum(count for shape, count in obstructions_b.items() if shape[0] == layer)
        only_a = sum(count for shape, count in (obstructions_a - obstructions_b).items() if shape[0] == layer)
        only_b = sum(count for shape, count in (obstructions_b - obstructions_a).items() if shape[0] == layer)
        obstruction_rows.append((layer, count_a, count_b, only_a, only_b))

    for line in differences:
        print(f"compare_lef: FAIL {line}")
    print(f"compare_lef: reference {arguments.reference}")
    print(f"compare_lef: candidate {arguments.candidate}")
    print(f"compare_lef: obstructions by layer, which may differ")
    print(f"  {'Layer':8} {'Reference':>10} {'Candidate':>10} {'Only ref.':>10} {'Only cand.':>10}")
    for row in obstruction_rows:
        print(f"  {row[0]:8} {row[1]:10d} {row[2]:10d} {row[3]:10d} {row[4]:10d}")
    if differences:
        print(f"compare_lef: FAIL differences: {len(differences)}")
        return 1
    width, height = macro_a["size"]
    origin = macro_a["origin"] or (Fraction(0), Fraction(0))
    if arguments.derivative:
        edges = ", ".join(f"{len(placed)} {edge}" for edge, placed in sorted(along.items()))
        print(f"compare_lef: PASS macro {macro_b['name']}, size {show(macro_b['size'][:1])} x "
              f"{show(macro_b['size'][1:])} um, against {macro_a['name']}, {show([width])} x {show([height])} um: "
              f"{len(common_a)} pins in the same order with the same direction, use and layers, "
              f"on the same edges in the same order along them ({edges}), positions not compared")
        return 0
    print(f"compare_lef: PASS macro {macro_a['name']}, size {show([width])} x {show([height])} um, "
          f"origin {show(origin)}, {len(common_a)} pins in the same order with the same direction and use, "
          f"{shapes} port shapes in the same places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
