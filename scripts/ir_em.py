#!/usr/bin/env python3
"""Static IR drop and supply electromigration at 1.25 times peak power."""

import argparse
import json
import csv
import hashlib
import math
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

# The LEF's DC limits are for the kit's reference lifetime. 15 years at a
# 110 C junction halves them, and we then allow 70% of what is left.
LIFETIME_DERATE = 0.5
EM_SHARE = 0.7
BIN_UM = 20.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 1.5
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PIN_KINDS = {"cell pin", "macro pin", "block pin"}
# Cell pins and this level's own pins are left unjudged. Macro and partition
# supply pins are judged like our straps, because the solver can send the
# grid's current along them.
UNJUDGED = {"cell pin", "block pin"}


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


# Technology and cell LEF

class Lef:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.width = {}
        self.limit = {}
        self.unparsed_limit = {}
        self.via_cuts = {}
        self.via_layers = {}
        self.macros = {}

    def read(self, path):
        text = Path(path).read_text()
        lines = [re.sub(r"#.*", "", line).strip() for line in text.splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                index = skip_to_end(lines, index, "PROPERTYDEFINITIONS")
            elif len(words) == 2 and words[0] == "LAYER":
                index = self._layer(lines, index, words[1], path)
            elif len(words) >= 2 and words[0] == "VIA":
                index = self._via(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "MACRO":
                index = self._macro(lines, index, words[1], path)
            elif len(words) >= 2 and words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_to_end(lines, index, words[1])

    def _layer(self, lines, index, name, path):
        self.order.append(name)
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                return index
            if words[:1] == ["TYPE"] and len(words) >= 2:
                self.kind[name] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";":
                self.width.setdefault(name, number(words[1], f"{path} layer {name}"))
            elif words[:1] == ["DCCURRENTDENSITY"]:
                if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                    self.limit[name] = number(words[2], f"{path} layer {name}")
                else:
                    self.unparsed_limit[name] = lines[index - 1]
        raise CannotRun(f"{path}: layer {name} has no END")

    def _via(self, lines, index, name):
        cuts = defaultdict(int)
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                self.via_cuts[name] = dict(cuts)
                return index
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                cuts[layer] += 1
        return index

    def _macro(self, lines, index, name, path):
        macro = {"size": (0.0, 0.0), "class": "", "pins": defaultdict(list)}
        pin = None
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                self.macros[name] = macro
                return index
            if words[:1] == ["CLASS"] and len(words) >= 2 and not pin:
                macro["class"] = words[1]
            elif words[:1] == ["SIZE"] and len(words) >= 4:
                macro["size"] = (number(words[1], path), number(words[3], path))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["OBS"]:
                pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                values = [number(word, f"{path} macro {name}") for word in words[1:5]]
                macro["pins"][pin].append((layer, *values))
            elif pin and words[:1] == ["POLYGON"]:
                values = [number(word, f"{path} macro {name}") for word in words[1:] if word != ";"]
                xs, ys = values[0::2], values[1::2]
                macro["pins"][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
        raise CannotRun(f"{path}: macro {name} has no END")

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            return None
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        between = [name for name in self.order[low + 1:high] if self.kind.get(name) == "CUT"]
        return between[0] if len(between) == 1 else None


def skip_to_end(lines, index, name):
    while index < len(lines):
        if lines[index].replace(";", " ").split()[:2] == ["END", name]:
            return index + 1
        index += 1
    return index


# DEF: supply wiring, vias, placed cells and supply pins

def transform(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    # Quarter turns swap the placed outline's sides
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return height - y, width - x
    if orient == "FE":
        return y, x
    raise CannotRun(f"orientation {orient} is not handled")


def placed_box(orient, box, size, origin):
    width, height = size
    x1, y1 = transform(orient, box[0], box[1], width, height)
    x2, y2 = transform(orient, box[2], box[3], width, height)
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2),
            origin[0] + max(x1, x2), origin[1] + max(y1, y2))


class Def:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.scale = 1000.0
        self.vias = {}
        self.components = {}
        self.supplies = {}
        self.connections = defaultdict(list)
        self.wires = []
        self.via_shapes = []
        self.enclosures = {}
        self.patches = []
        self.pins = []
        self.terminals = defaultdict(set)
        self._read()

    def _sections(self):
        text = Path(self.path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise CannotRun(f"{self.path}: no UNITS DISTANCE MICRONS")
        self.scale = float(units.group(1))
        found = {}
        for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
            match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
            found[name] = match.group(1) if match else ""
        if not found["SPECIALNETS"]:
            raise CannotRun(f"{self.path}: no SPECIALNETS section")
        return found

    def _read(self):
        sections = self._sections()
        for statement in sections["VIAS"].split(";"):
            words = statement.split()
            if words:
                self._via(words)
        for statement in sections["COMPONENTS"].split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                self._component(words)
        for statement in sections["SPECIALNETS"].split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                self._special_net(words)
        for statement in sections["PINS"].split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                self._pin(words)
        self._cell_pins()

    def um(self, text):
        return number(text, self.path) / self.scale

    def _via(self, words):
        name = words[1]
        options = " ".join(words[2:])
        if "+ PATTERN" in options or "+ POLYGON" in options:
            raise CannotRun(f"{self.path}: via {name} uses a form that is not handled")
        if "+ VIARULE" in options:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", options)
            cut = re.search(r"\+ CUTSIZE (\S+) (\S+)", options)
            spacing = re.search(r"\+ CUTSPACING (\S+) (\S+)", options)
            enclosure = re.search(r"\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)", options)
            rowcol = re.search(r"\+ ROWCOL (\S+) (\S+)", options)
            if not (layers and cut and spacing and enclosure):
                raise CannotRun(f"{self.path}: via {name} lacks LAYERS, CUTSIZE, CUTSPACING or ENCLOSURE")
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            cut_x, cut_y = self.um(cut.group(1)), self.um(cut.group(2))
            space_x, space_y = self.um(spacing.group(1)), self.um(spacing.group(2))
            reach = max(self.um(value) for value in enclosure.groups())
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + reach
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + reach
            bottom, cut_layer, top = layers.groups()
            self.vias[name] = (bottom, cut_layer, top, rows * columns, (-half_x, -half_y, half_x, half_y))
            array_x = (columns * cut_x + (columns - 1) * space_x) / 2
            array_y = (rows * cut_y + (rows - 1) * space_y) / 2
            below_x, below_y, above_x, above_y = (self.um(value) for value in enclosure.groups())
            self.enclosures[name] = {
                bottom: (-array_x - below_x, -array_y - below_y, array_x + below_x, array_y + below_y),
                top: (-array_x - above_x, -array_y - above_y, array_x + above_x, array_y + above_y),
            }
            return
        rects = re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", options)
        if not rects:
            raise CannotRun(f"{self.path}: via {name} has no cuts that can be read")
        rects = [(layer, *map(self.um, values)) for layer, *values in rects]
        self.vias[name] = self._via_from_rects(name, rects)
        bottom, _, top = self.vias[name][:3]
        self.enclosures[name] = {}
        for metal in (bottom, top):
            boxes = [rect[1:] for rect in rects if rect[0] == metal]
            if boxes:
                self.enclosures[name][metal] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def _via_from_rects(self, name, rects):
        layers = {layer for layer, *_ in rects}
        cuts = [layer for layer in layers if self.lef.kind.get(layer) == "CUT"]
        metals = sorted((layer for layer in layers if self.lef.kind.get(layer) == "ROUTING"), key=self.lef.order.index)
        if len(cuts) != 1 or len(metals) != 2:
            raise CannotRun(f"via {name}: layers {sorted(layers)} are not one cut between two metals")
        box = (min(r[1] for r in rects), min(r[2] for r in rects), max(r[3] for r in rects), max(r[4] for r in rects))
        count = sum(1 for layer, *_ in rects if layer == cuts[0])
        return (metals[0], cuts[0], metals[1], count, box)

    def via_definition(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.via_cuts:
            return None
        raise CannotRun(f"{self.path}: via {name} is defined in neither the DEF nor a LEF")

    def _component(self, words):
        name, master = words[1], words[2]
        text = " ".join(words[3:])
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", text)
        if placed:
            self.components[name] = (master, (self.um(placed.group(1)), self.um(placed.group(2))), placed.group(3))

    def _special_net(self, words):
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            self.connections[net].append((words[index + 1], words[index + 2]))
            index += 4
        use = re.search(r"\+ USE (\S+)", " ".join(words))
        self.supplies[net] = use.group(1) if use else "POWER"
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if words[index + 1] == "SHIELD" else 2
                index = self._wiring(net, words, index)
            else:
                index += 1

    def _wiring(self, net, words, index):
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [self.um(words[index + position]) for position in (4, 5, 8, 9)]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                self.wires.append((net, layer, box, min(box[2] - box[0], box[3] - box[1]), "rect"))
                index += 11
                continue
            if words[index] == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise CannotRun(f"{self.path}: net {net} has + {words[index + 1]} wiring, which is not handled")
            if words[index] == "NEW":
                index += 1
            if index + 1 >= len(words) or words[index] == "+":
                return index
            layer, width = words[index], self.um(words[index + 1])
            index += 2
            kind = "wire"
            points = []
            while index < len(words) and words[index] not in ("NEW",):
                word = words[index]
                if word == "+":
                    option = words[index + 1]
                    if option == "SHAPE":
                        kind = words[index + 2].lower()
                        index += 3
                    elif option in ("STYLE", "MASK"):
                        index += 3
                    else:
                        break
                elif word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    last = points[-1] if points else (None, None, None)
                    x = last[0] if values[0] == "*" else self.um(values[0])
                    y = last[1] if values[1] == "*" else self.um(values[1])
                    # Special wiring ends flush with its points unless an extension is given
                    extension = self.um(values[2]) if len(values) > 2 else 0.0
                    if x is None or y is None:
                        raise CannotRun(f"{self.path}: net {net} starts a path with '*'")
                    points.append((x, y, extension))
                    index = end + 1
                elif word == "MASK":
                    index += 2
                elif word == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = self.um(words[index + 5]), self.um(words[index + 6])
                    name, base_x, base_y = self.via_shapes.pop()[1:4]
                    for column in range(columns):
                        for row in range(rows):
                            self._place_via(net, name, base_x + column * step_x, base_y + row * step_y)
                    index += 7
                else:
                    if not points:
                        raise CannotRun(f"{self.path}: net {net} places via {word} before any point")
                    self._place_via(net, word, points[-1][0], points[-1][1])
                    index += 1
                    if index < len(words) and words[index] in ORIENTATIONS:
                        index += 1
            for start, end in zip(points, points[1:]):
                self._segment(net, layer, width, kind, start, end)
        return index

    def _segment(self, net, layer, width, kind, start, end):
        half = width / 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]) - start[2], start[1] - half, max(start[0], end[0]) + end[2], start[1] + half)
        elif start[0] == end[0]:
            box = (start[0] - half, min(start[1], end[1]) - start[2], start[0] + half, max(start[1], end[1]) + end[2])
        else:
            raise CannotRun(f"{self.path}: net {net} has a diagonal wire on {layer}")
        self.wires.append((net, layer, box, width, kind))

    def _place_via(self, net, name, x, y):
        definition = self.via_definition(name)
        if definition is None:
            cuts = self.lef.via_cuts[name]
            cut_layers = [layer for layer in cuts if self.lef.kind.get(layer) == "CUT"]
            if len(cut_layers) != 1:
                raise CannotRun(f"LEF via {name} has no single cut layer")
            metals = sorted((layer for layer in cuts if self.lef.kind.get(layer) == "ROUTING"), key=self.lef.order.index)
            definition = (metals[0], cut_layers[0], metals[-1], cuts[cut_layers[0]], (-0.5, -0.5, 0.5, 0.5))
        bottom, cut, top, count, box = definition
        self.via_shapes.append((net, name, x, y, bottom, cut, top, count,
                                (x + box[0], y + box[1], x + box[2], y + box[3])))
        for metal, patch in self.enclosures.get(name, {}).items():
            placed = (x + patch[0], y + patch[1], x + patch[2], y + patch[3])
            self.patches.append((net, metal, placed, min(placed[2] - placed[0], placed[3] - placed[1])))

    def _pin(self, words):
        text = " ".join(words)
        net = re.search(r"\+ NET (\S+)", text)
        if not net or net.group(1) not in self.supplies:
            return
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port) or \
                re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", text)
            if not place:
                raise CannotRun(f"{self.path}: supply pin {words[1]} is not placed")
            origin = (self.um(place.group(1)), self.um(place.group(2)))
            for layer, *values in re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                x1, y1, x2, y2 = map(self.um, values)
                box = placed_box(place.group(3), (x1, y1, x2, y2), (0.0, 0.0), origin)
                self.pins.append((net.group(1), layer, box, min(box[2] - box[0], box[3] - box[1]), "block pin",
                                  "", "", words[1]))

    def _cell_pins(self):
        for net, pairs in self.connections.items():
            for component, pin in pairs:
                names = self.components if component == "*" else [component]
                for name in names:
                    if name not in self.components:
                        continue
                    master, origin, orient = self.components[name]
                    macro = self.lef.macros.get(master)
                    if macro is None:
                        raise CannotRun(f"no LEF for {master}, placed as {name}")
                    if macro["pins"].get(pin):
                        self.terminals[net].add((name, pin))
                    for layer, *box in macro["pins"].get(pin, []):
                        placed = placed_box(orient, box, macro["size"], origin)
                        self.pins.append((net, layer, placed, min(placed[2] - placed[0], placed[3] - placed[1]),
                                          "cell pin" if macro["class"] == "CORE" else "macro pin", master,
                                          name.replace("\\", ""), pin))


# Spatial lookup

class Bins:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, key, box, item, margin=TOLERANCE_UM):
        for bx in range(int(math.floor((box[0] - margin) / BIN_UM)), int(math.floor((box[2] + margin) / BIN_UM)) + 1):
            for by in range(int(math.floor((box[1] - margin) / BIN_UM)), int(math.floor((box[3] + margin) / BIN_UM)) + 1):
                self.bins[(key, bx, by)].append(item)

    def at(self, key, x, y):
        return self.bins.get((key, int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), [])


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


# Current rows onto shapes

def read_rows(path):
    rows = []
    unread = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header is None or [item.strip() for item in header] != expected:
            raise CannotRun(f"{path}: the header is not {','.join(expected)}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0].strip(), float(row[1]), float(row[2]), row[3].strip(),
                             float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                unread.append(f"{path}:{line}: {','.join(row)}")
    return rows, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that the solver ran on")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--supply", type=float, required=True, help="voltage of the power nets in the files (V)")
    parser.add_argument("--drop-limit", type=float, required=True, help="static drop limit at the scaled power (%% of supply)")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--power-report", help="the sign-off's report.json of the run, for its power and window")
    parser.add_argument("--report", required=True, help="file for every shape and via")
    parser.add_argument("--handoff", help="summary report for integration (reStructuredText)")
    parser.add_argument("--level", default="", help="name in the summary lines")
    parser.add_argument("--grade", default="", help="speed grade whose power the results are at, for the lines")
    parser.add_argument("--taps", help="supply taps, one 'net layer x y edge' line each, for their currents")
    parser.add_argument("--tap-size", type=float, help="side of the square feed at a tap (um); "
                        "default: the width of the strap under the tap")
    options = parser.parse_args()
    label = " ".join(part for part in ("ir_em", options.level, options.grade and f"at {options.grade}") if part)
    try:
        failures, summary = check(options)
    except (CannotRun, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {label}: the check stopped on {type(error).__name__}: {error}")
        return 1
    print("\n".join(summary))
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {label}: {failure}")
        if len(failures) > 20:
            print(f"FAIL {label}: and {len(failures) - 20} more")
        return 1
    print(f"PASS {label}: drop and current within limits at {options.scale:g} times peak power")
    return 0


def check(options):
    lef = Lef()
    for path in options.lef:
        lef.read(path)
    if not lef.order:
        raise CannotRun(f"{options.lef[0]} has no layers")
    layout = Def(options.def_path, lef)
    ir_folder = Path(options.ir)

    failures = []
    summary = []
    table = [["net", "kind", "layer", "x1_um", "y1_um", "x2_um", "y2_um", "width_um", "cuts",
              "current_ma", "limit_ma", "ratio", "worst_x_um", "worst_y_um", "instance", "pin"]]
    share = LIFETIME_DERATE * EM_SHARE

    # Supply shapes, tagged with where they come from
    shapes = Bins()
    grid = []
    for net, layer, box, width, kind in layout.wires:
        grid.append({"net": net, "layer": layer, "box": box, "width": width, "kind": kind, "source": "segment",
                     "master": "", "current": None, "rows": 0, "touched": False})
        shapes.add((net, layer), box, grid[-1])
    for net, layer, box, width, kind, master, instance, pin in layout.pins:
        grid.append({"net": net, "layer": layer, "box": box, "width": width, "kind": kind,
                     "source": "own pin" if kind == "block pin" else kind, "master": master,
                     "instance": instance, "pin": pin, "current": None, "rows": 0, "touched": False})
        shapes.add((net, layer), box, grid[-1])
    # The solver splits a wide via stack into nodes along its cut rows, and
    # the metal between two nodes of one layer is the vias' own enclosure.
    # Such a row is taken onto that patch, and judged at its narrow side.
    patches = Bins()
    for net, layer, box, width in layout.patches:
        grid.append({"net": net, "layer": layer, "box": box, "width": width, "kind": "via enclosure",
                     "source": "enclosure", "master": "", "current": None, "rows": 0, "touched": False})
        patches.add((net, layer), box, grid[-1])
    own_pins = [item for item in grid if item["source"] == "own pin"]
    for item in grid:
        item["under pin"] = item["source"] == "segment" and any(
            pin["net"] == item["net"] and pin["layer"] == item["layer"] and holds(pin["box"], item["box"])
            for pin in own_pins)

    vias = Bins()
    placed_vias = []
    for net, name, x, y, bottom, cut, top, count, box in layout.via_shapes:
        placed_vias.append({"net": net, "name": name, "x": x, "y": y, "layer": cut, "box": box,
                            "cuts": count, "current": None, "total": 0.0, "rows": 0})
        vias.add((net, cut), box, placed_vias[-1], VIA_REACH_UM)

    rails = []
    records = []
    coverage = []
    placement = []
    terminals = []
    files = []
    for net, use in sorted(layout.supplies.items()):
        stem = re.sub(r"[^\w.!-]", "_", net)
        current_file = ir_folder / f"{stem}.current.csv"
        voltage_file = ir_folder / f"{stem}.voltage.csv"
        for path in (current_file, voltage_file):
            if not path.is_file():
                raise CannotRun(f"no {path} for supply net {net}")
        files += [voltage_file, current_file]

        # Static drop
        nominal = options.supply if use == "POWER" else 0.0
        drops = []
        with open(voltage_file, newline="") as stream:
            for line, row in enumerate(csv.DictReader(stream), start=2):
                try:
                    volts = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    failures.append(f"{voltage_file}:{line} cannot be read")
                    continue
                drops.append((abs(volts - nominal), row.get("Instance", "?"), volts, line, row))
        if not drops:
            raise CannotRun(f"{voltage_file} has no voltages")
        highest = max(volts for _, _, volts, _, _ in drops)
        if use == "POWER" and not (options.supply * 0.9 <= highest <= options.supply + 1e-6):
            raise CannotRun(f"{voltage_file} reaches {highest:.4f} V, which does not fit a supply of {options.supply:g} V")
        worst, instance, _, _, worst_row = max(drops, key=lambda item: item[:3])
        scaled = worst * options.scale
        percent = 100 * scaled / options.supply
        summary.append(f"{net:6} drop {worst * 1e3:7.3f} mV, {scaled * 1e3:7.3f} mV at {options.scale:g} times "
                       f"= {percent:.3f}% of {options.supply:g} V (limit {options.drop_limit:g}%) at {instance}")
        if percent > options.drop_limit:
            failures.append(f"{net} drops {percent:.3f}% at {options.scale:g} times peak power, over {options.drop_limit:g}%")
        rails.append({"net": net, "drop": worst, "scaled": scaled, "percent": percent,
                      "instance": instance, "terminal": worst_row.get("Terminal", "?"),
                      "layer": worst_row.get("Layer", "?"), "x": worst_row.get("X location", "?"),
                      "y": worst_row.get("Y location", "?")})

        # Every voltage names an instance terminal that the DEF ties to the rail
        expected = layout.terminals.get(net, set())
        named = set()
        strangers = []
        for _, instance, _, line, row in drops:
            terminal = (instance, row.get("Terminal", "?"))
            named.add(terminal)
            if terminal not in expected:
                strangers.append(f"{voltage_file}:{line} names {instance} {terminal[1]}, which the DEF does not "
                                 f"place on {net}")
        silent = sorted(expected - named)
        failures.extend(strangers[:5])
        if len(strangers) > 5:
            failures.append(f"{len(strangers) - 5} more rows of {voltage_file} name no {net} terminal of the DEF")
        for instance, terminal in silent[:5]:
            failures.append(f"{net} terminal {terminal} of {instance} has no voltage in {voltage_file}, "
                            f"so it is not covered by the analysis")
        if len(silent) > 5:
            failures.append(f"{len(silent) - 5} more {net} terminals of the DEF have no voltage in {voltage_file}")
        terminals.append({"net": net, "in_def": len(expected), "rows": len(drops), "placed": len(drops) - len(strangers),
                          "strangers": len(strangers), "silent": len(silent)})

        # Current on every shape and via
        rows, unread = read_rows(current_file)
        failures.extend(f"{item} cannot be read" for item in unread[:5])
        if len(unread) > 5:
            failures.append(f"{len(unread) - 5} more rows of {current_file} cannot be read")
        if not rows:
            raise CannotRun(f"{current_file} has no rows")
        unplaced = []
        placed_on = defaultdict(int)
        for row in rows:
            layer_a, xa, ya, layer_b, xb, yb, amps = row
            for layer in (layer_a, layer_b):
                if layer not in lef.kind:
                    raise CannotRun(f"{current_file}: layer {layer} is not in the technology LEF")
            for layer, x, y in ((layer_a, xa, ya), (layer_b, xb, yb)):
                for bins in (shapes, patches):
                    for item in bins.at((net, layer), x, y):
                        if inside(item["box"], x, y):
                            item["touched"] = True
            milliamps = abs(amps) * 1e3 * options.scale
            if layer_a == layer_b:
                target = wire_under(shapes, net, layer_a, xa, ya, xb, yb)
                if target is None:
                    target = wire_under(patches, net, layer_a, xa, ya, xb, yb)
                if target is None:
                    unplaced.append(row)
                    continue
                target["rows"] += 1
                placed_on[row_place(target)] += 1
                if target["current"] is None or milliamps > target["current"]:
                    target["current"] = milliamps
                    target["at"] = ((xa + xb) / 2, (ya + yb) / 2)
            else:
                cut = lef.cut_between(layer_a, layer_b)
                target = via_under(vias, net, cut, (xa, ya), (xb, yb)) if cut else None
                if target is None:
                    unplaced.append(row)
                    continue
                target["rows"] += 1
                target["total"] += milliamps
                placed_on["via"] += 1
        if unplaced:
            placed_on["nothing"] = len(unplaced)
        for row in unplaced[:5]:
            failures.append(f"{current_file}: no {net} shape or via under {row[0]} ({row[1]:g}, {row[2]:g}) "
                            f"to {row[3]} ({row[4]:g}, {row[5]:g})")
        if len(unplaced) > 5:
            failures.append(f"{len(unplaced) - 5} more rows of {current_file} lie on no {net} shape or via")
        placement.append({"net": net, "rows": len(rows), "on": dict(placed_on)})

        # A via's rows are groups of its cuts, so their sum is the via's
        # current, taken as shared evenly over all of its cuts.
        for via in placed_vias:
            if via["net"] == net and via["rows"]:
                via["current"] = via["total"] / via["cuts"]
                via["at"] = (via["x"], via["y"])

        # Limits, layer by layer
        worst_by_layer = {}
        for item in [shape for shape in grid if shape["net"] == net] + [via for via in placed_vias if via["net"] == net]:
            if item["current"] is None:
                continue
            layer = item["layer"]
            is_via = "cuts" in item
            kind = "via" if is_via else item["kind"]
            judged = kind not in UNJUDGED
            if layer not in lef.limit:
                raise CannotRun(f"layer {layer} has no DCCURRENTDENSITY AVERAGE in the technology LEF"
                                + (f" ({lef.unparsed_limit[layer]})" if layer in lef.unparsed_limit else ""))
            if is_via:
                limit = lef.limit[layer] * share
                width, cuts = "", str(item["cuts"])
            else:
                limit = lef.limit[layer] * item["width"] * share
                width, cuts = f"{item['width']:.3f}", ""
            ratio = item["current"] / limit
            box = item["box"]
            table.append([net, kind if judged else f"{kind} (not judged)", layer,
                          *(f"{value:.3f}" for value in box), width, cuts,
                          f"{item['current']:.6g}", f"{limit:.6g}", f"{ratio:.4g}",
                          *(f"{value:.3f}" for value in item["at"]),
                          *(("", "") if is_via else (item.get("instance", ""), item.get("pin", "")))])
            records.append({"net": net, "kind": kind, "layer": layer, "judged": judged,
                            "name": item["name"] if is_via else item["master"],
                            "current": item["current"], "limit": limit, "ratio": ratio, "at": item["at"],
                            "width": None if is_via else item["width"], "cuts": item["cuts"] if is_via else None,
                            "under pin": not is_via and item["under pin"]})
            key = (kind, layer)
            count = worst_by_layer.get(key, (0, None, 0, 0))[3] + 1
            if key not in worst_by_layer or ratio > worst_by_layer[key][0]:
                worst_by_layer[key] = (ratio, item, limit, count)
            else:
                worst_by_layer[key] = (*worst_by_layer[key][:3], count)
            if judged and ratio > 1 and kind == "macro pin":
                failures.append(f"{net} pin {item['pin']} of {item['instance']} ({item['master']}) on {layer} at "
                                f"({item['at'][0]:.2f}, {item['at'][1]:.2f}) carries {item['current']:.4g} mA, "
                                f"over its {limit:.4g} mA")
            elif judged and ratio > 1:
                failures.append(f"{net} {kind} on {layer} at ({item['at'][0]:.2f}, {item['at'][1]:.2f}) carries "
                                f"{item['current']:.4g} mA{' a cut' if is_via else ''}, over its {limit:.4g} mA")
        for (kind, layer), (ratio, item, limit, count) in sorted(worst_by_layer.items(),
                                                                  key=lambda entry: (lef.order.index(entry[0][1]), entry[0][0])):
            note = ", not judged" if kind in UNJUDGED else ""
            summary.append(f"{net:4} {kind:10} {layer:10} {count:6d} covered, worst {item['current']:.4g} of {limit:.4g} mA"
                           f"{' a cut' if kind == 'via' else ''} ({ratio:.3f}) at ({item['at'][0]:.2f}, {item['at'][1]:.2f}){note}")

        # Coverage of the DEF's own supply wiring, vias and pins
        tally = {}
        for item in grid:
            if item["net"] != net or item["source"] not in ("segment", "own pin"):
                continue
            what = "supply pin" if item["source"] == "own pin" else f"{item['kind']} segment"
            entry = tally.setdefault((lef.order.index(item["layer"]), item["layer"], what), [0, 0, 0, []])
            entry[0] += 1
            if item["rows"]:
                entry[1] += 1
            elif item["touched"]:
                entry[2] += 1
            else:
                entry[3].append(item)
        for via in placed_vias:
            if via["net"] != net:
                continue
            entry = tally.setdefault((lef.order.index(via["layer"]), via["layer"], via["name"]), [0, 0, 0, []])
            entry[0] += 1
            if via["rows"]:
                entry[1] += 1
            else:
                entry[3].append(via)
        for (_, layer, what), (count, with_rows, nodes_only, missing) in sorted(tally.items()):
            coverage.append({"net": net, "layer": layer, "what": what, "in_def": count, "rows": with_rows,
                             "nodes": nodes_only, "missing": len(missing)})
            summary.append(f"{net:4} coverage   {layer:10} {what}: {count} in the DEF, {with_rows} with current rows, "
                           f"{nodes_only} with nodes only, {len(missing)} not covered")
            for item in missing[:5]:
                if "cuts" in item:
                    failures.append(f"{net} via {what} at ({item['x']:.3f}, {item['y']:.3f}) is not covered by the "
                                    f"analysis: no row of {current_file} runs through it")
                else:
                    box = item["box"]
                    failures.append(f"{net} {what} on {layer} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) "
                                    f"is not covered by the analysis: no node of {current_file} lies on it")
            if len(missing) > 5:
                failures.append(f"{len(missing) - 5} more {net} {what} on {layer} are not covered by the analysis")
        kit_pins = sum(1 for item in grid if item["net"] == net and item["source"] in PIN_KINDS)
        summary.append(f"{net:4} coverage   {kit_pins} pin shapes of cells, macros and partitions not counted")

    macro_pins = macro_pin_table(grid, lef, share, summary)
    taps = tap_currents(options, ir_folder, layout, failures, summary) if options.taps else []

    report = Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join("\t".join(row) for row in table) + "\n")
    summary.append(f"{len(table) - 1} shapes and vias in {report}")
    if options.handoff:
        handoff = Path(options.handoff)
        handoff.parent.mkdir(parents=True, exist_ok=True)
        handoff.write_text(handoff_text(options, lef, files, rails, records, coverage, placement, terminals,
                                        failures, taps, macro_pins))
        summary.append(f"hand-off report in {handoff}")
    return failures, summary


# Macro supply pins
# One entry for each pin of each macro or partition on each layer, with its
# busiest shape. Its shapes are judged one by one above.
def macro_pin_table(grid, lef, share, summary):
    entries = {}
    for item in grid:
        if item["source"] != "macro pin":
            continue
        key = (item["net"], item["instance"], item["pin"], item["layer"])
        entry = entries.setdefault(key, {"net": item["net"], "instance": item["instance"], "pin": item["pin"],
                                         "master": item["master"], "layer": item["layer"], "shapes": 0,
                                         "with_current": 0, "worst": None})
        entry["shapes"] += 1
        if item["current"] is None:
            continue
        entry["with_current"] += 1
        limit = lef.limit[item["layer"]] * item["width"] * share
        ratio = item["current"] / limit
        if entry["worst"] is None or ratio > entry["worst"]["ratio"]:
            entry["worst"] = {"current": item["current"], "width": item["width"], "limit": limit, "ratio": ratio,
                              "at": item["at"]}
    table = sorted(entries.values(), key=lambda entry: (entry["net"], entry["instance"], entry["pin"],
                                                        lef.order.index(entry["layer"])))
    for entry in table:
        worst = entry["worst"]
        figures = (f"worst {worst['current']:.4g} of {worst['limit']:.4g} mA ({worst['ratio']:.3f}) at "
                   f"({worst['at'][0]:.2f}, {worst['at'][1]:.2f})" if worst else "no current rows")
        summary.append(f"{entry['net']:4} macro pin  {entry['instance']} {entry['pin']} {entry['layer']}: "
                       f"{entry['with_current']} of {entry['shapes']} shapes with current, {figures}")
    return table


def tap_currents(options, ir_folder, layout, failures, summary):
    taps = []
    try:
        lines = Path(options.taps).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {options.taps}: {error}")
    for index, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise CannotRun(f"{options.taps}:{index}: not 'net layer x y edge': {line}")
        taps.append({"net": words[0], "layer": words[1], "x": number(words[2], options.taps),
                     "y": number(words[3], options.taps), "edge": words[4], "current": 0.0})
    if not taps:
        raise CannotRun(f"{options.taps} lists no tap")

    # The solver spreads a tap's feed over the nodes across its strap, so a
    # square narrower than the strap misses part of it
    for tap in taps:
        straps = [width for net, layer, box, width, _ in layout.wires
                  if net == tap["net"] and layer == tap["layer"] and inside(box, tap["x"], tap["y"])]
        tap["size"] = options.tap_size or max(straps, default=10.0)

    drawn = None
    if options.power_report:
        drawn = float(json.loads(Path(options.power_report).read_text())["figures"]["power_mw"]) / options.supply
    for net in sorted({tap["net"] for tap in taps}):
        stem = re.sub(r"[^\w.!-]", "_", net)
        path = ir_folder / f"{stem}.current.csv"
        rows, unread = read_rows(path)
        if unread:
            raise CannotRun(f"{unread[0]} cannot be read")
        mine = [tap for tap in taps if tap["net"] == net]
        for tap in mine:
            half = tap["size"] / 2

            def feeds(layer, x, y):
                return layer == tap["layer"] and abs(x - tap["x"]) <= half and abs(y - tap["y"]) <= half
            for layer_a, xa, ya, layer_b, xb, yb, current in rows:
                if feeds(layer_a, xa, ya) != feeds(layer_b, xb, yb):
                    tap["current"] += abs(current)
        total = sum(tap["current"] for tap in mine)
        for tap in mine:
            tap["total"] = total
            summary.append(f"{net:6} tap {tap['edge']:5} ({tap['x']:.2f}, {tap['y']:.2f}) feeds "
                           f"{tap['current'] * 1e3:.2f} mA, {tap['current'] * options.scale * 1e3:.2f} mA at "
                           f"{options.scale:g} times")
            if tap["current"] <= 0.0:
                failures.append(f"{net} tap at ({tap['x']:.2f}, {tap['y']:.2f}) on {tap['layer']} feeds no current: "
                                f"no row of {path} leaves it")
        if drawn and abs(total * 1e3 - drawn) > 0.02 * drawn:
            failures.append(f"{net} taps feed {total * 1e3:.2f} mA together, not the {drawn:.2f} mA that the "
                            f"sign-off's power draws: a tap is missing or its square misses part of its feed")
    return taps


def holds(outer, box):
    return (outer[0] - TOLERANCE_UM <= box[0] and outer[1] - TOLERANCE_UM <= box[1]
            and box[2] <= outer[2] + TOLERANCE_UM and box[3] <= outer[3] + TOLERANCE_UM)


def row_place(target):
    if target["source"] == "macro pin":
        return f"pins of {target['master']}"
    return {"segment": "special wiring", "own pin": "own supply pins", "enclosure": "via enclosures",
            "cell pin": "cell pins"}[target["source"]]


# Hand-off report

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rst_table(header, rows):
    if not rows:
        return "None.\n"
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def paragraph(text):
    return textwrap.fill(text, width=78) + "\n"


def coordinate(text):
    try:
        return f"{float(text):.2f}"
    except ValueError:
        return text


def worst_records(records, key):
    worst = {}
    counts = defaultdict(int)
    for record in records:
        group = key(record)
        counts[group] += 1
        if group not in worst or record["ratio"] > worst[group]["ratio"]:
            worst[group] = record
    return worst, counts


def power_text(path):
    if not path:
        return "the workload's"
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        power, span = float(figures["power_mw"]), float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"FAIL ir_em: no power and workload span in {path}: {error}")
    return f"the sign-off's {power:.3f} mW, its power over {span:,.0f} ns of the workload run"


def handoff_text(options, lef, files, rails, records, coverage, placement, terminals, failures, taps, macro_pins):
    share = LIFETIME_DERATE * EM_SHARE
    level = options.level or Path(options.def_path).stem
    order = lef.order.index
    verdict = "FAIL" if failures else "PASS"
    text = [heading(f"IR drop and electromigration of {level}", "="),
            f":Verdict: {verdict}",
            *([f":Grade: {options.grade}"] if options.grade else []),
            f":Layout: {options.def_path}",
            f":Layout sha256: {sha256(options.def_path)}",
            f":IR results: {options.ir}",
            f":Power: {options.scale:g} times {power_text(options.power_report)}",
            f":Supply: {options.supply:g} V",
            f":Drop limit: {options.drop_limit:g}% of {options.supply:g} V",
            f":EM limit: {100 * share:g}% of the DC current limit in the technology LEF", ""]
    text += [rst_table(["input", "sha256"],
                       [[f"``{path}``", sha256(path)] for path in files + [Path(path) for path in options.lef]])]
    if failures:
        text += [heading("Failures", "-")]
        text += [f"- {failure}" for failure in failures] + [""]

    text += [heading("Static drop", "-"),
             paragraph("The worst drop of each rail over every instance terminal on it. The solver puts an "
                       "instance terminal's node at the mean position of its pins and names the lowest routing "
                       "layer for it, for macros and partitions too.")]
    text += [rst_table(
        ["rail", "drop (mV)", f"at {options.scale:g}x (mV)", f"% of {options.supply:g} V", "limit (%)",
         "instance", "terminal", "x (um)", "y (um)", "layer"],
        [[rail["net"], f"{rail['drop'] * 1e3:.3f}", f"{rail['scaled'] * 1e3:.3f}", f"{rail['percent']:.3f}",
          f"{options.drop_limit:g}", f"``{rail['instance']}``", rail["terminal"], coordinate(rail["x"]),
          coordinate(rail["y"]), rail["layer"]]
         for rail in rails])]

    if taps:
        sizes = " and ".join(sorted({f"{tap['size']:g}" for tap in taps}))
        text += [heading("Supply taps", "-"),
                 paragraph(f"The current that each tap feeds into the block, counted over the rows that "
                           f"leave a {sizes} um square on its layer around the tap. The "
                           f"analysis feeds each rail at these taps alone.")]
        text += [rst_table(
            ["rail", "edge", "layer", "x (um)", "y (um)", "workload (mA)", f"at {options.scale:g}x (mA)",
             "share of the rail"],
            [[tap["net"], tap["edge"], tap["layer"], f"{tap['x']:.2f}", f"{tap['y']:.2f}",
              f"{tap['current'] * 1e3:.2f}", f"{tap['current'] * options.scale * 1e3:.2f}",
              f"{100 * tap['current'] / tap['total']:.1f}%"] for tap in taps])]

    own = [record for record in records if record["judged"] and record["kind"] not in ("via", "macro pin")]
    worst, counts = worst_records(own, lambda record: (order(record["layer"]), record["layer"], record["kind"]))
    text += [heading("Electromigration", "-"),
             paragraph(f"Currents are at {options.scale:g} times the workload's power. A ratio of 1 is the "
                       f"allowance, {100 * share:g}% of the LEF's DC limit, so the LEF limit itself is a ratio "
                       f"of {1 / share:.3g}."),
             heading("Supply wiring by routing layer", "~")]
    text += [rst_table(
        ["layer", "shape", "analysed", "worst (mA)", "width (um)", "mA/um", "allowed mA/um", "of allowance",
         "of LEF", "x (um)", "y (um)", "net"],
        [[record["layer"], record["kind"], counts[group], f"{record['current']:.4g}", f"{record['width']:.3f}",
          f"{record['current'] / record['width']:.4g}", f"{record['limit'] / record['width']:.4g}",
          f"{record['ratio']:.3f}", f"{record['ratio'] * share:.3f}", f"{record['at'][0]:.2f}",
          f"{record['at'][1]:.2f}", record["net"]]
         for group, record in sorted(worst.items())])]
    for (_, layer, kind), record in sorted(worst.items()):
        group = [other for other in own if other["layer"] == layer and other["kind"] == kind]
        if record["ratio"] < 0.01 and all(other["under pin"] for other in group):
            text += [paragraph(f"Every {kind} on {layer} lies under one of this level's own supply pins "
                               f"and carries almost no current here, because the analysis feeds the rail at "
                               f"those pins. The level above draws this level's current through them and "
                               f"lists it against them.")]

    cuts = [record for record in records if record["kind"] == "via"]
    worst, counts = worst_records(cuts, lambda record: (order(record["layer"]), record["layer"], record["name"]))
    text += [heading("Supply vias by cut layer and via", "~"),
             paragraph("The solver splits a wide via array into groups of cuts, each with a row of its own. "
                       "A via's current is the sum of its rows, shared evenly over all of its cuts.")]
    text += [rst_table(
        ["cut layer", "via", "analysed", "cuts", "worst mA a cut", "allowed mA a cut", "of allowance", "of LEF",
         "x (um)", "y (um)", "net"],
        [[record["layer"], record["name"], counts[group], record["cuts"], f"{record['current']:.4g}",
          f"{record['limit']:.4g}", f"{record['ratio']:.3f}", f"{record['ratio'] * share:.3f}",
          f"{record['at'][0]:.2f}", f"{record['at'][1]:.2f}", record["net"]]
         for group, record in sorted(worst.items())])]

    text += [heading("Supply pins of macros and partitions", "~"),
             paragraph("Every supply pin of every macro and partition, judged shape by shape against the "
                       "allowance of its layer and width like our own straps. Each row gives the pin's busiest "
                       "shape. The solver joins all shapes of an instance's supply pin at one node of its own, "
                       "so a pin that the grid joins at places of different voltage carries the grid's current "
                       "along the instance, on top of the instance's own.")]
    text += [rst_table(
        ["net", "instance", "pin", "layer", "shapes", "with current", "worst (mA)", "width (um)",
         "allowed (mA)", "of allowance", "of LEF", "x (um)", "y (um)"],
        [[entry["net"], f"``{entry['instance']}``", entry["pin"], entry["layer"], entry["shapes"],
          entry["with_current"]]
         + ([f"{entry['worst']['current']:.4g}", f"{entry['worst']['width']:.3f}",
             f"{entry['worst']['limit']:.4g}", f"{entry['worst']['ratio']:.3f}",
             f"{entry['worst']['ratio'] * share:.3f}", f"{entry['worst']['at'][0]:.2f}",
             f"{entry['worst']['at'][1]:.2f}"] if entry["worst"] else ["none"] + [""] * 6)
         for entry in macro_pins])]

    pins = [record for record in records if not record["judged"]]
    worst, counts = worst_records(pins, lambda record: (order(record["layer"]), record["layer"], record["kind"]))
    text += [heading("Pins of cells", "~"),
             paragraph("Cell pins belong to the kit. They are listed against the same allowance but not "
                       "judged here.")]
    text += [rst_table(
        ["layer", "pin of", "with current", "worst (mA)", "width (um)", "of allowance", "of LEF", "x (um)",
         "y (um)", "net"],
        [[record["layer"], record["kind"], counts[group], f"{record['current']:.4g}", f"{record['width']:.3f}",
          f"{record['ratio']:.3f}", f"{record['ratio'] * share:.3f}", f"{record['at'][0]:.2f}",
          f"{record['at'][1]:.2f}", record["net"]]
         for group, record in sorted(worst.items())])]

    text += [heading("Coverage", "-"),
             paragraph("The current file holds one row for every resistor of the solver's network of a rail. "
                       "A row within one layer is placed on a DEF shape of that net and layer that holds both "
                       "of its nodes, our own and the widest where several do. The solver merges the shapes "
                       "of a layer before it places nodes, so a row whose nodes lie in two shapes is placed on "
                       "the narrower. A row between two layers is placed on the nearest via of the net on the "
                       f"cut layer between them, within {VIA_REACH_UM:g} um."),
             paragraph("A special-wiring segment or supply pin of the DEF is covered when a row is placed on "
                       "it, or when the network has a node on it. The second case is a pad between the two "
                       "vias of a stack, which carries its current up and down only, or a shape whose rows "
                       "went to an overlapping one. A via is covered when at least one row is placed on it. "
                       "Each segment, pin or via that is not covered, and each row that lies on nothing, "
                       "fails the check.")]
    text += [rst_table(
        ["net", "layer", "object", "in the DEF", "with rows", "nodes only", "not covered"],
        [[entry["net"], entry["layer"], entry["what"], entry["in_def"], entry["rows"], entry["nodes"],
          entry["missing"]] for entry in coverage])]
    text += [paragraph("Not counted as shapes of this level: the pin shapes of placed cells, macros and "
                       "partitions, which are the kit's or the partition's, and the enclosure metal of each "
                       "via, which is part of its via. Rows on them are placed all the same, as below.")]
    places = sorted({place for entry in placement for place in entry["on"]})
    text += [rst_table(["net", "current rows"] + places,
                       [[entry["net"], entry["rows"]] + [entry["on"].get(place, 0) for place in places]
                        for entry in placement])]
    text += [paragraph("The voltage file holds one row for every instance terminal on a rail. Each row must "
                       "name a placed instance and a pin that the DEF ties to that rail, and every such "
                       "terminal with pin shapes must have a row.")]
    text += [rst_table(
        ["net", "terminals in the DEF", "voltage rows", "placed", "not in the DEF", "without a voltage"],
        [[entry["net"], entry["in_def"], entry["rows"], entry["placed"], entry["strangers"], entry["silent"]]
         for entry in terminals])]
    return "\n".join(text)


def wire_under(shapes, net, layer, xa, ya, xb, yb):
    first = [shape for shape in shapes.at((net, layer), xa, ya) if inside(shape["box"], xa, ya)]
    second = [shape for shape in shapes.at((net, layer), xb, yb) if inside(shape["box"], xb, yb)]
    if not first or not second:
        return None
    both = [shape for shape in first if shape in second]
    grid = [shape for shape in both if shape["kind"] not in PIN_KINDS]
    if both:
        return max(grid or both, key=lambda shape: shape["width"])
    ends = [max(shapes_at_end, key=lambda shape: (shape["kind"] not in PIN_KINDS, shape["width"]))
            for shapes_at_end in (first, second)]
    return min(ends, key=lambda shape: shape["width"])


# The solver puts a via's nodes at its cuts, and the node on the wider metal
# can lie outside the via's own enclosure, so the nearest via of the right cut
# layer within a short reach is taken. A via whose own box holds the row's
# middle comes first, so that the rows of two abutting arrays stay apart.
def via_under(vias, net, cut, point_a, point_b):
    middle = ((point_a[0] + point_b[0]) / 2, (point_a[1] + point_b[1]) / 2)
    found = []
    for x, y in (point_a, point_b, middle):
        for via in vias.at((net, cut), x, y):
            box = via["box"]
            near = box[0] - VIA_REACH_UM <= x <= box[2] + VIA_REACH_UM and box[1] - VIA_REACH_UM <= y <= box[3] + VIA_REACH_UM
            if near and via not in found:
                found.append(via)
    if not found:
        return None
    holding = [via for via in found if inside(via["box"], *middle)]
    return min(holding or found, key=lambda via: math.dist((via["x"], via["y"]), middle))


if __name__ == "__main__":
    sys.exit(main())
