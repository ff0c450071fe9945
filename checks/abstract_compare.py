#!/usr/bin/env python3
"""A top abstract against the released one: signal pins, outline, routing obstructions and supply straps."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


# Tokens of a LEF file, comments dropped and quoted strings kept whole
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return [word for word in TOKEN.findall(text) if not word.startswith("#")]


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise CheckError(f"{self.path}: the file ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return


# Technology: layer types and directions, and the spacing tables of routing layers
def read_technology(path):
    reader = Reader(path)
    layers = {}
    while reader.peek() is not None:
        word = reader.next()
        if word == "LAYER":
            name = reader.next()
            layers[name] = read_layer(reader, name)
        elif word in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            reader.skip_block(reader.next())
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            reader.skip_block(word)
        elif word == "END":
            reader.next()
        else:
            reader.statement()
    if not layers:
        raise CheckError(f"{path}: no LAYER")
    return layers


def read_layer(reader, name):
    layer = {"type": None, "direction": None, "spacing": [], "table": None}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise CheckError(f"{reader.path}: LAYER {name} ends with another name")
            return layer
        rest = reader.statement()
        if word in ("TYPE", "DIRECTION"):
            layer[word.lower()] = rest[0]
        elif word == "SPACING" and rest:
            layer["spacing"].append(float(rest[0]))
        elif word == "SPACINGTABLE" and rest and rest[0] == "PARALLELRUNLENGTH":
            layer["table"] = parallel_run_table(reader.path, name, rest[1:])


def parallel_run_table(path, layer, words):
    lengths = []
    while words and words[0] != "WIDTH":
        lengths.append(float(words.pop(0)))
    rows = []
    while words:
        if words.pop(0) != "WIDTH" or len(words) < len(lengths) + 1:
            raise CheckError(f"{path}: layer {layer}: spacing table not read")
        width = float(words.pop(0))
        rows.append((width, [float(words.pop(0)) for _ in lengths]))
    return lengths, rows


# Least spacing between two parallel shapes, from the layer's table by the wider width and the run length
def required_spacing(layer, width_one, width_two, run):
    if layer["table"]:
        lengths, rows = layer["table"]
        width = max(width_one, width_two)
        row = [values for limit, values in rows if width > limit]
        values = row[-1] if row else rows[0][1]
        column = max([index for index, limit in enumerate(lengths) if run > limit] or [0])
        return values[column]
    if layer["spacing"]:
        return max(layer["spacing"])
    raise CheckError("the strap layer has no spacing rule in the technology LEF")


# One macro of an abstract, coordinates in database units
def read_abstract(path, macro):
    reader = Reader(path)
    units = 1000
    found = None
    while reader.peek() is not None:
        word = reader.next()
        if word == "UNITS":
            while True:
                word = reader.next()
                if word == "END" and reader.peek() == "UNITS":
                    reader.next()
                    break
                if word == "DATABASE":
                    units = int(float(reader.statement()[1]))
        elif word == "MACRO":
            name = reader.next()
            if name == macro:
                found = read_macro(reader, name, units)
            else:
                reader.skip_block(name)
    if found is None:
        raise CheckError(f"{path}: no MACRO {macro}")
    found["units"] = units
    return found


def read_macro(reader, name, units):
    macro = {"header": {}, "pins": {}, "obstructions": []}

    def scaled(values):
        return tuple(round(float(value) * units) for value in values)

    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise CheckError(f"{reader.path}: MACRO {name} ends with another name")
            return macro
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["header"][word] = " ".join(reader.statement())
        elif word == "PIN":
            pin_name = reader.next()
            macro["pins"][pin_name] = read_pin(reader, pin_name, scaled)
        elif word == "OBS":
            macro["obstructions"] = read_shapes(reader, scaled)
        elif word == "PROPERTY":
            reader.statement()
        else:
            raise CheckError(f"{reader.path}: MACRO {name}: statement {word} not read")


def read_pin(reader, name, scaled):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise CheckError(f"{reader.path}: PIN {name} ends with another name")
            return pin
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(reader.statement())
        elif word == "PORT":
            pin["shapes"].extend(read_shapes(reader, scaled))
        elif word.startswith("ANTENNA") or word in ("PROPERTY", "TAPERRULE"):
            reader.statement()
        else:
            raise CheckError(f"{reader.path}: PIN {name}: statement {word} not read")


# Shapes of a PORT or OBS block as (layer, kind, coordinates)
def read_shapes(reader, scaled):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "CLASS":
            continue
        elif word in ("RECT", "POLYGON"):
            if words and words[0] == "MASK":
                words = words[2:]
            if layer is None or (word == "RECT" and len(words) != 4):
                raise CheckError(f"{reader.path}: {word} {' '.join(words)} not read")
            coordinates = scaled(words)
            if word == "RECT":
                coordinates = (min(coordinates[0], coordinates[2]), min(coordinates[1], coordinates[3]),
                               max(coordinates[0], coordinates[2]), max(coordinates[1], coordinates[3]))
            shapes.append((layer, word, coordinates))
        else:
            raise CheckError(f"{reader.path}: shape statement {word} not read")


def is_supply(pin):
    return pin["USE"] in ("POWER", "GROUND")


# Straps: supply rectangles on the strap layer, with the axis across them first
def straps(macro, layer_name, vertical):
    found = []
    for name, pin in macro["pins"].items():
        if not is_supply(pin):
            continue
        for layer, kind, coordinates in pin["shapes"]:
            if layer != layer_name:
                continue
            if kind != "RECT":
                raise CheckError(f"{name} has a {kind} on {layer_name}, which the check does not compare")
            x_low, y_low, x_high, y_high = coordinates
            across = (x_low, x_high) if vertical else (y_low, y_high)
            along = (y_low, y_high) if vertical else (x_low, x_high)
            found.append({"net": name, "low": across[0], "high": across[1], "along": along})
    return sorted(found, key=lambda strap: (strap["low"] + strap["high"], strap["net"]))


class Result:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, passed_text):
        if problems:
            for problem in problems[:20]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {name}: and {len(problems) - 20} more")
            self.failed.append(name)
        else:
            print(f"PASS {name}: {passed_text}")


def um(value, units):
    return f"{value / units:.3f}"


# Outline statements with numbers in database units, and the defaults of LEF where one is left out
def outline(macro, name):
    units = macro["units"]
    header = dict(macro["header"])
    header.setdefault("ORIGIN", "0 0")
    header.setdefault("FOREIGN", f"{name} 0 0")
    normal = {}
    for key, text in header.items():
        words = text.split()
        try:
            if key == "SIZE":
                normal[key] = (round(float(words[0]) * units), round(float(words[2]) * units))
            elif key == "ORIGIN":
                normal[key] = (round(float(words[0]) * units), round(float(words[1]) * units))
            elif key == "FOREIGN":
                offset = words[1:3] if len(words) >= 3 else ["0", "0"]
                normal[key] = (words[0], round(float(offset[0]) * units), round(float(offset[1]) * units))
            else:
                normal[key] = " ".join(words)
        except (IndexError, ValueError):
            raise CheckError(f"{key} {text} not read")
    return normal


def compare_header(reference, abstract, name, result):
    problems = []
    old, new = outline(reference, name), outline(abstract, name)
    for key in sorted(set(old) | set(new)):
        if old.get(key) != new.get(key):
            problems.append(f"{key} is '{abstract['header'].get(key)}', released '{reference['header'].get(key)}'")
    result.item("outline", problems, f"SIZE {reference['header'].get('SIZE')}, "
                f"FOREIGN {reference['header'].get('FOREIGN')}, CLASS {reference['header'].get('CLASS')}")


def compare_signal_pins(reference, abstract, result):
    units = reference["units"]
    problems = []
    old_pins = {name: pin for name, pin in reference["pins"].items() if not is_supply(pin)}
    new_pins = {name: pin for name, pin in abstract["pins"].items() if not is_supply(pin)}
    for name in sorted(set(old_pins) - set(new_pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        problems.append(f"pin {name} is not in the released abstract")
    shapes = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("DIRECTION", "USE"):
            if old[key] != new[key]:
                problems.append(f"pin {name}: {key} {new[key]}, released {old[key]}")
        old_shapes, new_shapes = sorted(old["shapes"]), sorted(new["shapes"])
        shapes += len(old_shapes)
        if old_shapes != new_shapes:
            describe = lambda found: "; ".join(
                f"{layer} {' '.join(um(value, units) for value in coordinates)}" for layer, _, coordinates in found)
            problems.append(f"pin {name}: shapes {describe(new_shapes)}, released {describe(old_shapes)}")
    result.item("signal_pins", problems, f"{len(old_pins)} pins with {shapes} shapes, each with its direction, "
                f"layer and rectangle equal")


def compare_supply_pins(reference, abstract, strap_layer, result):
    problems = []
    old_pins = {name: pin["USE"] for name, pin in reference["pins"].items() if is_supply(pin)}
    new_pins = {name: pin["USE"] for name, pin in abstract["pins"].items() if is_supply(pin)}
    if old_pins != new_pins:
        problems.append(f"supply pins {sorted(new_pins.items())}, released {sorted(old_pins.items())}")
    layers = sorted({layer for pin in reference["pins"].values() if is_supply(pin) for layer, _, _ in pin["shapes"]}
                    - {strap_layer})
    result.item("supply_pins", problems, " ".join(f"{name} ({use})" for name, use in sorted(old_pins.items()))
                + (f"; their shapes on {', '.join(layers)} are not compared" if layers else ""))


def compare_obstructions(reference, abstract, technology, result):
    def routing(macro):
        return sorted(shape for shape in macro["obstructions"]
                      if technology.get(shape[0], {}).get("type") == "ROUTING")
    old, new = routing(reference), routing(abstract)
    problems = []
    if old != new:
        old_layers = sorted({shape[0] for shape in old})
        new_layers = sorted({shape[0] for shape in new})
        problems.append(f"routing obstructions on {' '.join(new_layers)} ({len(new)} shapes), released on "
                        f"{' '.join(old_layers)} ({len(old)} shapes), or the same layers with other shapes")
    result.item("obstructions", problems, f"{len(old)} shapes on routing layers "
                f"{' '.join(sorted({shape[0] for shape in old}))} equal; other layers are not compared")


# Gaps between neighbouring straps against the layer's spacing, in database units
def gaps(found, layer, units):
    measured = []
    for left, right in zip(found, found[1:]):
        run = min(left["along"][1], right["along"][1]) - max(left["along"][0], right["along"][0])
        gap = right["low"] - left["high"]
        need = round(required_spacing(layer, (left["high"] - left["low"]) / units,
                                      (right["high"] - right["low"]) / units, run / units) * units)
        measured.append((left, right, gap, need))
    return measured


def pitches(found):
    values = set()
    for net in {strap["net"] for strap in found}:
        centres = [strap["low"] + strap["high"] for strap in found if strap["net"] == net]
        values |= {(second - first) / 2 for first, second in zip(centres, centres[1:])}
    return values


# Each released strap must keep its net, centre and length, and may only widen about its centre, as long as every
# gap to a neighbouring strap keeps the layer's spacing. A strap added, moved or taken away changes the pitch or
# the net order, where a chip lands its bumps.
def compare_straps(reference, abstract, technology, layer_name, result):
    units = reference["units"]
    layer = technology.get(layer_name)
    if layer is None:
        raise CheckError(f"the technology LEF has no layer {layer_name}")
    vertical = layer["direction"] == "VERTICAL"
    axis = "x" if vertical else "y"
    old, new = straps(reference, layer_name, vertical), straps(abstract, layer_name, vertical)
    if not old:
        raise CheckError(f"the released abstract has no supply strap on {layer_name}")
    label = f"{layer_name.lower()}_straps"
    problems = []

    def centre(strap):
        return f"{axis} {(strap['low'] + strap['high']) / 2 / units:.4f}"

    new_by_key = {}
    for strap in new:
        new_by_key.setdefault((strap["net"], strap["low"] + strap["high"]), []).append(strap)
    widened = 0
    for strap in old:
        matches = new_by_key.pop((strap["net"], strap["low"] + strap["high"]), [])
        if not matches:
            others = [other for other in new if other["net"] == strap["net"]]
            nearest = min(others, key=lambda other: abs(other["low"] + other["high"] - strap["low"] - strap["high"]),
                          default=None)
            problems.append(f"{strap['net']} strap at {centre(strap)} is missing" +
                            (f", the nearest {strap['net']} strap is at {centre(nearest)}" if nearest else ""))
            continue
        if len(matches) > 1:
            problems.append(f"{strap['net']} strap at {centre(strap)} is there {len(matches)} times")
        match = matches[0]
        width, new_width = strap["high"] - strap["low"], match["high"] - match["low"]
        if match["along"] != strap["along"]:
            problems.append(f"{strap['net']} strap at {centre(strap)} runs from {um(match['along'][0], units)} to "
                            f"{um(match['along'][1], units)}, released {um(strap['along'][0], units)} to "
                            f"{um(strap['along'][1], units)}")
        if new_width < width:
            problems.append(f"{strap['net']} strap at {centre(strap)} is {um(new_width, units)} um wide, "
                            f"narrower than the released {um(width, units)} um")
        elif new_width > width:
            widened += 1
    for (net, _), extra in sorted(new_by_key.items(), key=lambda item: item[0][1]):
        for strap in extra:
            problems.append(f"{net} strap at {centre(strap)} is not in the released abstract")

    for left, right, gap, need in gaps(new, layer, units):
        if gap < need:
            problems.append(f"{left['net']} strap at {centre(left)} and {right['net']} strap at {centre(right)} "
                            f"are {um(gap, units)} um apart, under the {um(need, units)} um spacing of {layer_name}")

    old_order = [strap["net"] for strap in old]
    order = " ".join(old_order[:4]) + (" ..." if len(old_order) > 4 else "")
    counts = ", ".join(f"{old_order.count(net)} {net}" for net in sorted(set(old_order)))
    old_gaps = gaps(old, layer, units)
    room = min(gap - need for _, _, gap, need in old_gaps) if old_gaps else 0
    widths = sorted({um(strap["high"] - strap["low"], units) for strap in old})
    result.item(label, problems,
                f"{counts}, centres equal, pitch {' '.join(f'{value / units:.3f}' for value in sorted(pitches(old)))} "
                f"um per net, order from the low {axis} edge {order}, released widths {' '.join(widths)} um"
                f"{f', {widened} widened about their centres' if widened else ''}")
    released_gap = min(gap for _, _, gap, _ in old_gaps) if old_gaps else 0
    print(f"note {label}: a strap may widen about its own centre only while each gap to its neighbours keeps the "
          f"spacing of {layer_name}; the released gaps are {um(released_gap, units)} um against a spacing of "
          f"{um(released_gap - room, units)} um, so {um(room, units)} um of growth is left in each gap")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the released top")
    parser.add_argument("--abstract", required=True, help="abstract to compare with it")
    parser.add_argument("--technology", required=True, help="technology LEF with the layer rules")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--strap-layer", required=True)
    arguments = parser.parse_args()

    result = Result()
    try:
        technology = read_technology(arguments.technology)
        reference = read_abstract(arguments.reference, arguments.macro)
        abstract = read_abstract(arguments.abstract, arguments.macro)
        compare_header(reference, abstract, arguments.macro, result)
        compare_signal_pins(reference, abstract, result)
        compare_supply_pins(reference, abstract, arguments.strap_layer, result)
        compare_obstructions(reference, abstract, technology, result)
        compare_straps(reference, abstract, technology, arguments.strap_layer, result)
    except CheckError as error:
        print(f"FAIL abstract_compare: {error}")
        sys.exit(1)

    if result.failed:
        print(f"FAIL abstract_compare {arguments.abstract}: {', '.join(result.failed)} differ from "
              f"{arguments.reference}")
        sys.exit(1)
    print(f"PASS abstract_compare {arguments.abstract}: pins, outline, obstructions and {arguments.strap_layer} "
          f"straps keep those of {arguments.reference}")


if __name__ == "__main__":
    main()
