#!/usr/bin/env python3
"""Static drop and current in the capture macros' own supply wiring at 1.25 times peak power."""

import argparse
import bisect
import csv
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

# The blocks are small, and a threaded BLAS would take every core of the
# machine for little gain
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
import numpy  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_em import EM_SHARE, LIFETIME_DERATE, CannotRun, Def, Lef, number, rst_table, transform  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4"]
CUTS = ["Via1", "Via2", "Via3"]
NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
STACK_LAYERS = ("Via4", "TopVia1")


# Kit data

def kit_layers(path):
    found = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source.strip()):
            found.setdefault(name.strip(), tuple(int(value) for value in source.strip().split("/")))
    wanted = [f"{layer}.drawing" for layer in METALS + CUTS + ["Cont"]] + ["Metal4.text"]
    missing = [name for name in wanted if name not in found]
    if missing:
        raise CannotRun(f"{path}: no layer {', '.join(missing)}")
    return found


def tech_resistance(path):
    sheet, cut = {}, {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = re.sub(r"#.*", "", line).replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet[layer] = number(words[2], f"{path} layer {layer}")
        elif layer and words[:1] == ["RESISTANCE"] and len(words) == 2:
            cut[layer] = number(words[1], f"{path} layer {layer}")
    return sheet, cut


class Kit:
    """The macro's supply nets as the GDS draws them, in the macro's own frame."""

    def __init__(self, gds, layer_file, lef, macro):
        self.layout = kdb.Layout()
        self.layout.read(gds)
        cell = self.layout.cell(macro)
        if cell is None:
            raise CannotRun(f"{gds} has no cell {macro}")
        self.dbu = self.layout.dbu
        numbers = kit_layers(layer_file)
        size = lef.macros[macro]["size"]
        self.size = size
        boundary = cell.bbox()
        if abs(boundary.width() * self.dbu - size[0]) > 0.01 or boundary.top * self.dbu > size[1] + 0.01:
            raise CannotRun(f"{gds}: cell {macro} spans {boundary.width() * self.dbu:g} um, the LEF {size[0]:g} um")

        def index(name):
            return self.layout.layer(*numbers[name])

        extraction = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(self.layout, cell, []))
        layers = {name: extraction.make_layer(index(f"{name}.drawing"), name) for name in METALS + CUTS}
        labels = extraction.make_text_layer(index("Metal4.text"), "labels")
        order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
        for name in order:
            extraction.connect(layers[name])
        for lower, upper in zip(order, order[1:]):
            extraction.connect(layers[lower], layers[upper])
        extraction.connect(layers["Metal4"], labels)
        extraction.extract_netlist()
        circuit = extraction.netlist().circuit_by_name(macro)
        contacts = kdb.Region(cell.begin_shapes_rec(index("Cont.drawing"))).merged()

        self.nets = {}
        for net_name in NETS:
            nets = [net for net in circuit.each_net() if net.name == net_name]
            if len(nets) != 1:
                raise CannotRun(f"{gds}: {len(nets)} nets named {net_name} in {macro}")
            shapes = {name: extraction.shapes_of_net(nets[0], layers[name], True).merged() for name in METALS + CUTS}
            shapes["Cont"] = contacts & shapes["Metal1"]
            self.nets[net_name] = shapes
            self._match_pins(net_name, shapes["Metal4"], lef.macros[macro]["pins"].get(net_name, []), gds)

    def _match_pins(self, net, metal4, pins, gds):
        drawn = sorted((round(box.left * self.dbu, 3), round(box.bottom * self.dbu, 3),
                        round(box.right * self.dbu, 3), round(box.top * self.dbu, 3))
                       for box in (polygon.bbox() for polygon in metal4.each()))
        ports = sorted(tuple(round(value, 3) for value in pin[1:]) for pin in pins if pin[0] == "Metal4")
        if drawn != ports:
            raise CannotRun(f"{gds}: {net} has {len(drawn)} Metal4 shapes, the LEF {len(ports)} ports, "
                            f"and they differ")

    def stripes(self, net):
        return [tuple(value * self.dbu for value in (box.left, box.bottom, box.right, box.top))
                for box in (polygon.bbox() for polygon in self.nets[net]["Metal4"].each())]


# Raster network
# The grid's lines cut every layer of a net into pieces, one node each. A
# piece reaches a neighbouring cell's piece where its metal crosses the line
# between them, through the resistance of each piece from its middle to the
# line, taken as slices across the path so that a comb's teeth add nothing.

def slices(polygon, vertical):
    """Cross-section of a piece along x (or y) as sorted (start, end, length) steps."""
    events = defaultdict(int)
    for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids if vertical else kdb.Polygon.TD_vtrapezoids):
        box = part.bbox()
        start, end = (box.bottom, box.top) if vertical else (box.left, box.right)
        if end > start:
            across = round(part.area() / (end - start))
            events[start] += across
            events[end] -= across
    steps, running, places = [], 0, sorted(events)
    for lower, upper in zip(places, places[1:]):
        running += events[lower]
        steps.append((lower, upper, running))
    return steps


def reach(steps, start, end, sheet):
    """Resistance of a piece between two coordinates along its path."""
    lower, upper = min(start, end), max(start, end)
    resistance = 0.0
    for first, last, across in steps:
        span = min(last, upper) - max(first, lower)
        if span > 0 and across > 0:
            resistance += sheet * span / across
    return resistance


def grid_edges(extent, fixed, step):
    """Cell edges through every given coordinate, no cell longer than step."""
    marks = sorted({0, extent} | {mark for mark in fixed if 0 < mark < extent})
    edges = [0]
    for lower, upper in zip(marks, marks[1:]):
        parts = max(1, math.ceil((upper - lower) / step - 1e-9))
        edges += [lower + round((upper - lower) * part / parts) for part in range(1, parts + 1)]
    return edges


class Network:
    def __init__(self, kit, net, cell_size, sheet, cut_resistance):
        self.kit = kit
        self.net = net
        dbu = kit.dbu
        width, height = (round(value / dbu) for value in kit.size)
        shapes = kit.nets[net]

        # Cell edges follow every Metal4 stripe of the three nets, so that a
        # stripe fills whole columns
        stripes = [polygon.bbox() for name in NETS for polygon in kit.nets[name]["Metal4"].each()]
        self.x_edges = grid_edges(width, {box.left for box in stripes} | {box.right for box in stripes},
                                  round(cell_size[0] / dbu))
        self.y_edges = grid_edges(height, {box.bottom for box in stripes} | {box.top for box in stripes},
                                  round(cell_size[1] / dbu))
        self.columns, self.rows = len(self.x_edges) - 1, len(self.y_edges) - 1
        upright, across = kdb.Region(), kdb.Region()
        for x in self.x_edges[1:-1]:
            upright.insert(kdb.Box(x, -1, x + 1, height + 1))
        for y in self.y_edges[1:-1]:
            across.insert(kdb.Box(-1, y, width + 1, y + 1))
        lines = upright + across

        self.place = []
        self.edges = []
        self.pieces = defaultdict(list)
        self.loads = defaultdict(int)
        self.cut_count = {}
        self.faces = {}
        self.face_place = {}

        for level, layer in enumerate(METALS):
            region = shapes[layer]
            for polygon in (region - lines).merged().each():
                box = polygon.bbox()
                key = (level, *self._cell(box.center()))
                self.pieces[key].append((len(self.place), polygon))
                self.place.append((level, key[1], key[2], box.center().x * dbu, box.center().y * dbu))
            self._crossings(level, region, across, sheet[layer], layer, False)
            self._crossings(level, region, upright, sheet[layer], layer, True)

        # Vias, one resistor for the cuts between each pair of pieces
        for level, cut in enumerate(CUTS):
            pairs = defaultdict(int)
            for polygon in shapes[cut].each():
                centre = polygon.bbox().center()
                lower, upper = self._piece(level, centre), self._piece(level + 1, centre)
                if lower is None or upper is None:
                    raise CannotRun(f"{net}: a {cut} cut at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) "
                                    f"lands on no {net} metal")
                pairs[(lower, upper)] += 1
            self.cut_count[cut] = sum(pairs.values())
            for (lower, upper), cuts in pairs.items():
                self.edges.append((lower, upper, cuts / cut_resistance[cut], cut, cuts, None))

        # Contacts to the net's Metal1
        for polygon in shapes["Cont"].each():
            piece = self._piece(0, polygon.bbox().center())
            if piece is None:
                raise CannotRun(f"{net}: a contact lies on no {net} Metal1 piece")
            self.loads[piece] += 1
        if not self.loads:
            raise CannotRun(f"{net}: no contact lies under the net's Metal1")

    def _crossings(self, level, region, lines, sheet, layer, vertical):
        dbu = self.kit.dbu
        edges = self.y_edges if vertical else self.x_edges
        profiles = {}
        for position, line in enumerate(edges[1:-1]):
            if vertical:
                strip = region & kdb.Region(kdb.Box(self.x_edges[0], line, self.x_edges[-1], line + 1))
            else:
                strip = region & kdb.Region(kdb.Box(line, self.y_edges[0], line + 1, self.y_edges[-1]))
            # A conductor's whole cross-section on the line is one face, however
            # many pieces the grid cuts it into
            conductors = [polygon.bbox() for polygon in strip.merged().each()]
            spans = sorted(((box.left, box.right) if vertical else (box.bottom, box.top)) for box in conductors)
            for segment in (strip - lines).merged().each():
                box = segment.bbox()
                low, high = (box.left, box.right) if vertical else (box.bottom, box.top)
                parent = max(0, bisect.bisect_right(spans, (low, math.inf)) - 1)
                column, row = self._cell(box.center())
                before = (level, column, position) if vertical else (level, position, row)
                after = (level, column, position + 1) if vertical else (level, position + 1, row)
                sides = []
                for key, touching in ((before, line), (after, line + 1)):
                    found = []
                    for node, polygon in self.pieces.get(key, []):
                        piece = polygon.bbox()
                        edge = (piece.top, piece.left, piece.right) if vertical else (piece.right, piece.bottom, piece.top)
                        if key == after:
                            edge = ((piece.bottom, piece.left, piece.right) if vertical
                                    else (piece.left, piece.bottom, piece.top))
                        if edge[0] == touching and edge[1] < high and edge[2] > low:
                            found.append((node, polygon))
                    sides.append(found)
                face = (level, vertical, position, parent)
                for node_a, polygon_a in sides[0]:
                    for node_b, polygon_b in sides[1]:
                        resistance = 0.0
                        for node, polygon, end in ((node_a, polygon_a, line), (node_b, polygon_b, line + 1)):
                            if node not in profiles:
                                profiles[node] = slices(polygon, vertical)
                            middle = polygon.bbox().center()
                            resistance += reach(profiles[node], middle.y if vertical else middle.x, end, sheet)
                        self.edges.append((node_a, node_b, 1.0 / max(resistance, 1e-6), layer, 0, face))
                if sides[0] and sides[1] and face not in self.faces:
                    first, last = spans[parent]
                    self.faces[face] = (last - first) * dbu
                    middle = (first + last) / 2 * dbu
                    self.face_place[face] = (box.center().x * dbu, middle) if not vertical else (middle, box.center().y * dbu)

    def _cell(self, point):
        column = min(self.columns - 1, max(0, bisect.bisect_right(self.x_edges, point.x) - 1))
        row = min(self.rows - 1, max(0, bisect.bisect_right(self.y_edges, point.y) - 1))
        return column, row

    def _piece(self, level, point):
        column, row = self._cell(point)
        nearest, distance = None, math.inf
        for key in ((level, column, row), (level, column - 1, row), (level, column + 1, row),
                    (level, column, row - 1), (level, column, row + 1)):
            for node, polygon in self.pieces.get(key, []):
                if polygon.inside(point):
                    return node
                box = polygon.bbox()
                gap = max(box.left - point.x, point.x - box.right, 0) + max(box.bottom - point.y, point.y - box.top, 0)
                if gap < distance:
                    nearest, distance = node, gap
        return nearest if distance <= 2 else None

    def column_of(self, node):
        return self.place[node][1]

    def centre(self, node):
        return self.place[node][3], self.place[node][4]

    def pieces_under(self, level, box):
        """Pieces of one layer whose middle lies in a box (um, macro frame)."""
        return [node for node, (layer, _, _, x, y) in enumerate(self.place)
                if layer == level and box[0] <= x <= box[2] and box[1] <= y <= box[3]]


# Block tridiagonal solve, one block per column of cells

def solve(size, edges, column_of, fixed, injected):
    """Drops at every node. edges: (a, b, conductance), fixed: node -> drop, injected: node -> array of currents."""
    width = len(next(iter(injected.values())))
    members = defaultdict(list)
    for node in range(size):
        if node not in fixed:
            members[column_of[node]].append(node)
    local = {}
    for column, nodes in members.items():
        for position, node in enumerate(nodes):
            local[node] = position
    diagonal = {column: numpy.zeros((len(nodes), len(nodes))) for column, nodes in members.items()}
    upper = {}
    right = {column: numpy.zeros((len(nodes), width)) for column, nodes in members.items()}
    for node, currents in injected.items():
        if node in local:
            right[column_of[node]][local[node]] += currents
    for first, second, conductance in edges:
        for node, other in ((first, second), (second, first)):
            if node in fixed:
                continue
            column = column_of[node]
            diagonal[column][local[node], local[node]] += conductance
            if other in fixed:
                right[column][local[node]] += conductance * fixed[other]
            elif column_of[other] == column:
                diagonal[column][local[node], local[other]] -= conductance
            elif column_of[other] == column + 1:
                block = upper.setdefault(column, numpy.zeros((len(members[column]), len(members[column + 1]))))
                block[local[node], local[other]] -= conductance
            elif column_of[other] != column - 1:
                raise CannotRun("a resistor spans more than one column of cells")

    order = sorted(members)
    if order != list(range(order[0], order[0] + len(order))):
        raise CannotRun("a column of cells holds no node, so the network falls apart")
    reduced, carried = {}, {}
    previous = None
    for column in order:
        matrix, vector = diagonal[column], right[column]
        if previous is not None and previous in upper:
            coupling = upper[previous]
            solved = numpy.linalg.solve(reduced[previous], numpy.hstack([coupling, carried[previous]]))
            matrix = matrix - coupling.T @ solved[:, :coupling.shape[1]]
            vector = vector - coupling.T @ solved[:, coupling.shape[1]:]
        reduced[column], carried[column] = matrix, vector
        previous = column
    drops = numpy.zeros((size, width))
    following = None
    for column in reversed(order):
        vector = carried[column]
        if following is not None and column in upper:
            vector = vector - upper[column] @ following
        following = numpy.linalg.solve(reduced[column], vector)
        drops[members[column]] = following
    for node, value in fixed.items():
        drops[node] = value
    return drops


def connected(size, edges, fixed):
    parent = list(range(size))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in edges:
        parent[root(first)] = root(second)
    anchored = {root(node) for node in fixed}
    return [node for node in range(size) if root(node) not in anchored]


# Top level: placement, stacks, trunks and the sign-off's results

def frame(orient, size, origin):
    """Maps from the macro's frame to the top's and back."""
    def forward(x, y):
        placed = transform(orient, x, y, *size)
        return origin[0] + placed[0], origin[1] + placed[1]

    base = forward(0.0, 0.0)
    along_x = [value - start for value, start in zip(forward(1.0, 0.0), base)]
    along_y = [value - start for value, start in zip(forward(0.0, 1.0), base)]
    determinant = along_x[0] * along_y[1] - along_y[0] * along_x[1]

    def backward(x, y):
        dx, dy = x - base[0], y - base[1]
        return ((dx * along_y[1] - dy * along_y[0]) / determinant,
                (along_x[0] * dy - along_x[1] * dx) / determinant)

    return forward, backward


def macro_box(backward, box):
    corners = [backward(box[0], box[1]), backward(box[2], box[3])]
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[2] > box[0] and box[3] > box[1] else None


def read_power(path, instances):
    found = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise CannotRun(f"{path}: the header is not instance, cell, ..., total_w")
        for line, row in enumerate(reader, start=2):
            name = row[0].replace("\\", "")
            if name in instances:
                found[name] = number(row[-1], f"{path}:{line}")
    missing = [name for name in instances if name not in found]
    if missing:
        raise CannotRun(f"{path}: no power for {', '.join(missing)}")
    return found


def read_pin_voltages(path, instances):
    found = {}
    with open(path, newline="") as stream:
        for line, row in enumerate(csv.DictReader(stream), start=2):
            name = (row.get("Instance") or "").replace("\\", "")
            if name in instances:
                found[(name, row.get("Terminal"))] = number(row.get("Voltage", ""), f"{path}:{line}")
    return found


def trunk_profile(path, trunk, scale, sheet):
    """Drop along a TopMetal1 trunk from the solver's currents, as (y, cumulative drop) steps."""
    left, bottom, right, top = trunk
    events = defaultdict(float)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for row in reader:
            if row[0] != "TopMetal1" or row[3] != "TopMetal1":
                continue
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            if x0 == x1 and y0 != y1 and left <= x0 <= right:
                amps = abs(float(row[6]))
                events[min(y0, y1)] += amps
                events[max(y0, y1)] -= amps
    if not events:
        raise CannotRun(f"{path}: no current along the TopMetal1 trunk at x {left:.2f} to {right:.2f}")
    steps, running, total = [], 0.0, 0.0
    places = sorted(events)
    for lower, upper in zip(places, places[1:]):
        running += events[lower]
        total += scale * sheet * running * (upper - lower) / (right - left)
        steps.append((upper, total))
    return [(places[0], 0.0)] + steps


def profile_at(steps, y):
    places = [place for place, _ in steps]
    position = bisect.bisect_left(places, y)
    if position <= 0:
        return steps[0][1]
    if position >= len(steps):
        return steps[-1][1]
    (y0, d0), (y1, d1) = steps[position - 1], steps[position]
    return d0 + (d1 - d0) * (y - y0) / (y1 - y0)


# One case: a network, its feeds and the current it carries

def run_case(network, fixed, pads, loads, lef):
    """Solves one net for every instance at once and gives drops, the worst of each layer and the stack currents."""
    pieces = len(network.place)
    size = pieces + 2 * len(pads)
    edges = [(first, second, conductance) for first, second, conductance, *_ in network.edges]
    column_of = [place[1] for place in network.place] + [pad["column"] for pad in pads] * 2
    held = dict(fixed)
    for index, pad in enumerate(pads):
        edges += [(piece, pieces + index, conductance) for piece, conductance in pad["links"]]
        edges.append((pieces + index, pieces + len(pads) + index, pad["top_conductance"]))
        held[pieces + len(pads) + index] = numpy.array(pad["trunk"])
    floating = set(connected(size, edges, held))
    stranded = sum(count for node, count in network.loads.items() if node in floating)
    if stranded:
        raise CannotRun(f"{network.net}: {stranded} contacts lie on metal that the model does not join to a feed")
    keep = [node for node in range(size) if node not in floating]
    renumber = {node: position for position, node in enumerate(keep)}
    solved = solve(len(keep), [(renumber[a], renumber[b], g) for a, b, g in edges if a in renumber],
                   [column_of[node] for node in keep], {renumber[node]: value for node, value in held.items()},
                   {renumber[node]: value for node, value in loads.items() if node in renumber})
    width = solved.shape[1]
    drops = numpy.full((size, width), numpy.nan)
    drops[keep] = solved

    # Current in every face and cut, against the allowance
    share = LIFETIME_DERATE * EM_SHARE
    face_current = defaultdict(lambda: numpy.zeros(width))
    worst = {}
    for first, second, conductance, layer, cuts, face in network.edges:
        if first in floating:
            continue
        current = numpy.abs(conductance * (drops[first] - drops[second])) * 1e3
        if face is None:
            remember(worst, layer, current / cuts / (lef.limit[layer] * share), current / cuts, network.centre(first), cuts)
        else:
            face_current[face] += current
    # Drawn metal is never narrower than the layer's minimum width, so a face
    # that the grid line meets at a corner or jog is judged at that width
    for face, current in face_current.items():
        layer = METALS[face[0]]
        metal = max(network.faces.get(face, 0.0), lef.width[layer])
        remember(worst, layer, current / (lef.limit[layer] * metal * share), current, network.face_place[face], metal)
    stacks = []
    for index, pad in enumerate(pads):
        inflow = pad["top_conductance"] * (drops[pieces + len(pads) + index] - drops[pieces + index]) * 1e3
        stacks.append(-inflow)
        for layer, cuts in pad["cuts"].items():
            remember(worst, layer, numpy.abs(inflow) / cuts / (lef.limit[layer] * share), numpy.abs(inflow) / cuts,
                     pad["where"], pad["stack"][layer])
    return drops[:pieces], worst, stacks, sum(1 for node in floating if node < pieces)


def remember(worst, layer, ratios, currents, where, size):
    for column, ratio in enumerate(ratios):
        key = (layer, column)
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (float(ratio), float(currents[column]), where, size)


# The check

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the kit's GDS of the macro")
    parser.add_argument("--layers", required=True, help="the kit's layer properties file, for its GDS layer numbers")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for sheet and cut resistance and DC limits")
    parser.add_argument("--macro-lef", required=True, help="the kit's LEF of the macro")
    parser.add_argument("--macro", required=True, help="master name of the macro")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEFs that the DEF places")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that the solver ran on")
    parser.add_argument("--ir", required=True, help="folder with the solver's NET.voltage.csv and NET.current.csv")
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--drop-limit", type=float, required=True, help="static drop limit at the scaled power (%% of supply)")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--setup", required=True, help="the layout's settings, for block(capture_supply_span)")
    parser.add_argument("--study", type=float, nargs="*", default=[], help="other spans to report, not judged (um)")
    parser.add_argument("--cell", type=float, nargs=2, default=(1.405, 1.07), help="largest cell of the network (um)")
    parser.add_argument("--report", required=True, help="report file (reStructuredText)")
    parser.add_argument("--label", default="", help="name in the summary lines")
    options = parser.parse_args()
    label = " ".join(part for part in ("macro_supply", options.label) if part)
    try:
        failures, summary = check(options)
    except (CannotRun, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {label}: the check stopped on {type(error).__name__}: {error}")
        return 1
    print("\n".join(summary))
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    if failures:
        return 1
    print(f"PASS {label}: drop and current in the macros' own supply wiring within limits at {options.scale:g} times peak power")
    return 0


def check(options):
    lef = Lef()
    lef.read(options.tech_lef)
    lef.read(options.macro_lef)
    for path in options.lef:
        lef.read(path)
    if options.macro not in lef.macros:
        raise CannotRun(f"{options.macro_lef} has no macro {options.macro}")
    sheet, cut_resistance = tech_resistance(options.tech_lef)
    for layer in METALS + CUTS + ["TopMetal1"] + list(STACK_LAYERS):
        if layer not in sheet and layer not in cut_resistance:
            raise CannotRun(f"{options.tech_lef}: no RESISTANCE for {layer}")
        if layer not in lef.limit:
            raise CannotRun(f"{options.tech_lef}: no DCCURRENTDENSITY AVERAGE for {layer}")
    ir_folder = Path(options.ir)
    for stem in ("VDD", "VSS"):
        for kind in ("voltage", "current"):
            if not (ir_folder / f"{stem}.{kind}.csv").is_file():
                raise CannotRun(f"no {ir_folder / f'{stem}.{kind}.csv'}")

    # Placement, stacks and trunks of the top
    layout = Def(options.def_path, lef)
    size = lef.macros[options.macro]["size"]
    instances = {}
    for name, (master, origin, orient) in sorted(layout.components.items()):
        if master == options.macro:
            forward, backward = frame(orient, size, origin)
            corners = [forward(0.0, 0.0), forward(*size)]
            outline = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                       max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
            instances[name.replace("\\", "")] = {"forward": forward, "backward": backward, "outline": outline}
    if not instances:
        raise CannotRun(f"{options.def_path} places no {options.macro}")
    names = list(instances)
    power = read_power(options.power, names)
    pins = {}
    for stem in ("VDD", "VSS"):
        pins.update(read_pin_voltages(ir_folder / f"{stem}.voltage.csv", names))
    for name in names:
        item = instances[name]
        item["stacks"] = defaultdict(list)
        item["trunks"] = defaultdict(list)
        outline = item["outline"]
        for net, via, x, y, bottom, cut, top, count, box in layout.via_shapes:
            if outline[0] < x < outline[2] and outline[1] < y < outline[3]:
                enclosure = layout.enclosures.get(via, {}).get("Metal4")
                footprint = (x + enclosure[0], y + enclosure[1], x + enclosure[2], y + enclosure[3]) if enclosure else box
                item["stacks"][net].append({"cut": cut, "cuts": count, "x": x, "y": y, "box": footprint})
        for net, layer, box, width, kind in layout.wires:
            if layer == "TopMetal1" and overlap(box, outline):
                item["trunks"][net].append(box)

    kit = Kit(options.gds, options.layers, lef, options.macro)
    built_span = setup_span(options.setup)
    spans = [built_span] + [span for span in options.study if span != built_span]
    summary = [f"{options.macro}: {len(kit.nets)} supply nets read from {options.gds}, "
               f"cells up to {options.cell[0]:g} x {options.cell[1]:g} um, "
               f"joined within {span_name(built_span)} as {options.setup} names"]
    failures = []
    results = []
    profiles = {}
    for net, top_net in NETS.items():
        network = Network(kit, net, options.cell, sheet, cut_resistance)
        currents = numpy.array([power[name] / options.supply * options.scale for name in names])
        total = sum(network.loads.values())
        loads = {node: currents * count / total for node, count in network.loads.items()}
        for name in names:
            if (name, net) not in pins:
                raise CannotRun(f"{ir_folder / (top_net + '.voltage.csv')}: no voltage for {name} {net}")
        anchors = trunk_anchors(options, kit, top_net, names, instances, pins, ir_folder, sheet, cut_resistance,
                                profiles, summary)
        crossings = net_crossings(options, network, net, top_net, names, instances, anchors, ir_folder, sheet,
                                  cut_resistance, profiles)

        # The layout's own stacks must be the ones that its span keeps
        kept = {key for key, crossing in crossings.items() if all(crossing["built"])}
        chosen = {key for key, crossing in crossings.items() if all(crossing["within"](built_span))}
        if not kept:
            raise CannotRun(f"{net}: no stack of the DEF lands on a {net} stripe")
        if kept != chosen:
            raise CannotRun(f"{net}: the DEF joins {len(kept)} crossings, a span of {span_name(built_span)} "
                            f"would join {len(chosen)}, so the DEF was not built with {options.setup}")

        # One solve a span: the macro's load on the trunks' drop, and the
        # trunks' difference alone for the column current through the macro
        unloaded = {node: numpy.concatenate([value, numpy.zeros(len(names))]) for node, value in loads.items()}
        for span in spans:
            joined = [crossing for crossing in crossings.values() if all(crossing["within"](span))]
            if not joined:
                results.append([])
                summary.append(f"{net:9} span {span_name(span)}: no crossing of a stripe and a trunk")
                continue
            pads = [pad for crossing in joined for pad in crossing["pads"]]
            drops, worst, stacks, floating = run_case(network, {}, pads, unloaded, lef)
            through = [sum(max(0.0, float(feed[len(names) + column])) for feed in stacks)
                       for column in range(len(names))]
            grid = [max(crossing["trunk"][column] for crossing in joined) for column in range(len(names))]
            stripes = {crossing["stripe"] for crossing in joined}
            results.append(judge(options, net, names, instances, network, drops, worst, grid, span, len(stripes),
                                 len(kit.stripes(net)), currents, floating,
                                 failures if span == built_span else None, summary, through))

    report = Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(report_text(options, names, instances, power, results, failures, built_span))
    summary.append(f"report in {report}")
    return failures, summary


def setup_span(path):
    """block(capture_supply_span) of the layout's settings, or no limit where it is not set."""
    found = re.findall(r"^\s*set\s+block\(capture_supply_span\)\s+(\S+)", Path(path).read_text(), re.MULTILINE)
    if not found:
        return math.inf
    return number(found[-1], f"{path}: block(capture_supply_span)")


def span_name(span):
    return "the whole macro" if math.isinf(span) else f"{span:g} um"


def stack_cuts(item, top_net, trunk):
    cuts = {}
    for stack in item["stacks"][top_net]:
        if trunk[0] <= stack["x"] <= trunk[2] and stack["cut"] in STACK_LAYERS:
            cuts[stack["cut"]] = stack["cuts"]
    return cuts


def cached_profile(options, profiles, path, trunk, sheet):
    if (path, tuple(trunk)) not in profiles:
        profiles[(path, tuple(trunk))] = trunk_profile(path, trunk, options.scale, sheet["TopMetal1"])
    return profiles[(path, tuple(trunk))]


def solver_stacks(path):
    """Current of every Via4 in the solver's results, at its Metal4 node."""
    found = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for row in reader:
            if {row[0], row[3]} == {"Metal4", "Metal5"}:
                lower = row[1:3] if row[0] == "Metal4" else row[4:6]
                found.append((float(lower[0]), float(lower[1]), abs(float(row[6]))))
    return found


def trunk_anchors(options, kit, top_net, names, instances, pins, ir_folder, sheet, cut_resistance, profiles,
                  summary):
    """Drop of each trunk at the south end of its profile, for each instance.

    The solver gives no voltage on a trunk, only on the macro's one-node pin.
    So each of the layout's stacks on the trunk gives the trunk's drop as the
    pin's drop less its own current times its resistance, and the profile
    carries that along the trunk."""
    path = ir_folder / f"{top_net}.current.csv"
    key = ("stacks", path)
    if key not in profiles:
        profiles[key] = solver_stacks(path)
    nominal = options.supply if top_net == "VDD" else 0.0
    anchors = {}
    for position, name in enumerate(names):
        item = instances[name]
        for trunk in item["trunks"][top_net]:
            cuts = stack_cuts(item, top_net, trunk)
            if set(cuts) != set(STACK_LAYERS):
                raise CannotRun(f"{name}: the {top_net} trunk at x {trunk[0]:.2f} has no stack to copy")
            resistance = sum(cut_resistance[layer] / cuts[layer] for layer in STACK_LAYERS)
            steps = cached_profile(options, profiles, path, trunk, sheet)
            estimates = []
            for stack in item["stacks"][top_net]:
                if stack["cut"] != "Via4" or not trunk[0] <= stack["x"] <= trunk[2]:
                    continue
                x, y = macro_box(item["backward"], (stack["x"], stack["y"], stack["x"], stack["y"]))[:2]
                owner = [net for net, other in NETS.items() if other == top_net
                         and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in kit.stripes(net))]
                if len(owner) != 1:
                    raise CannotRun(f"{name}: the {top_net} stack at ({stack['x']:.2f}, {stack['y']:.2f}) "
                                    f"lands on {len(owner)} stripes of the macro")
                box = stack["box"]
                amps = sum(current for sx, sy, current in profiles[key]
                           if box[0] - 0.5 <= sx <= box[2] + 0.5 and box[1] - 0.5 <= sy <= box[3] + 0.5)
                if amps == 0:
                    raise CannotRun(f"{path}: no Via4 current at the stack ({stack['x']:.2f}, {stack['y']:.2f})")
                pin = abs(pins[(name, owner[0])] - nominal) * options.scale
                estimates.append(pin - amps * options.scale * resistance - profile_at(steps, stack["y"]))
            if not estimates:
                raise CannotRun(f"{name}: the {top_net} trunk at x {trunk[0]:.2f} holds no stack of the DEF")
            anchors[(position, tuple(trunk))] = sum(estimates) / len(estimates)
            summary.append(f"{top_net} trunk at x {trunk[0]:.2f} over {name}: drop {1e3 * anchors[(position, tuple(trunk))]:.3f} mV "
                           f"at its south end from {len(estimates)} stacks, spread "
                           f"{1e3 * (max(estimates) - min(estimates)):.3f} mV")
    return anchors


def net_crossings(options, network, net, top_net, names, instances, anchors, ir_folder, sheet, cut_resistance,
                  profiles):
    """Every crossing of a stripe of the net and a trunk, with its stack, its trunk drop and its place."""
    crossings = {}
    stripes = network.kit.stripes(net)
    for position, name in enumerate(names):
        item = instances[name]
        middle = (item["outline"][1] + item["outline"][3]) / 2
        via4 = [macro_box(item["backward"], (stack["x"], stack["y"], stack["x"], stack["y"]))[:2]
                for stack in item["stacks"][top_net] if stack["cut"] == "Via4"]
        for trunk in item["trunks"][top_net]:
            cuts = stack_cuts(item, top_net, trunk)
            steps = cached_profile(options, profiles, ir_folder / f"{top_net}.current.csv", trunk, sheet)
            anchor = anchors[(position, tuple(trunk))]
            for index, stripe in enumerate(stripes):
                crossing = overlap(macro_box(item["backward"], trunk), stripe)
                if not crossing:
                    continue
                under = network.pieces_under(3, crossing)
                if not under:
                    continue
                top_box = [item["forward"](crossing[0], crossing[1]), item["forward"](crossing[2], crossing[3])]
                y = (top_box[0][1] + top_box[1][1]) / 2
                key = (round(crossing[0], 3), round(crossing[1], 3))
                if key not in crossings:
                    # One pad a column of cells under the stack, each with its
                    # part of the cuts, so no resistor spans two columns
                    groups = defaultdict(list)
                    for node in under:
                        groups[network.column_of(node)].append(node)
                    pads = []
                    for column, group in sorted(groups.items()):
                        part = len(group) / len(under)
                        pads.append({"column": column, "key": key, "stack": cuts,
                                     "cuts": {layer: count * part for layer, count in cuts.items()},
                                     "links": [(node, cuts["Via4"] / cut_resistance["Via4"] / len(under))
                                               for node in group],
                                     "top_conductance": part * cuts["TopVia1"] / cut_resistance["TopVia1"],
                                     "trunk": [0.0] * (2 * len(names)),
                                     "where": ((crossing[0] + crossing[2]) / 2, (crossing[1] + crossing[3]) / 2)})
                    crossings[key] = {"stripe": index, "pads": pads, "trunk": [0.0] * len(names),
                                      "offset": [math.inf] * len(names), "built": [False] * len(names)}
                entry = crossings[key]
                difference = profile_at(steps, y) - profile_at(steps, middle)
                entry["trunk"][position] = anchor + profile_at(steps, y)
                entry["offset"][position] = abs(y - middle)
                entry["built"][position] = any(crossing[0] - 0.01 <= x <= crossing[2] + 0.01
                                               and crossing[1] - 0.01 <= y_stack <= crossing[3] + 0.01
                                               for x, y_stack in via4)
                for pad in entry["pads"]:
                    pad["trunk"][position] = entry["trunk"][position]
                    pad["trunk"][len(names) + position] = difference
    for entry in crossings.values():
        if any(math.isinf(offset) for offset in entry["offset"]):
            raise CannotRun(f"{net}: the capture macros' trunks cross the stripes at different places, "
                            f"which one network cannot hold")
        entry["within"] = lambda span, offsets=entry["offset"]: [offset <= span / 2 + 1e-6 for offset in offsets]
    return crossings


def judge(options, net, names, instances, network, drops, worst, grid, span, joined, stripes, currents,
          floating, failures, summary, through):
    rows = []
    for column, name in enumerate(names):
        node = int(numpy.nanargmax(drops[:, column]))
        total = float(drops[node, column])
        percent = 100 * total / options.supply
        spot = instances[name]["forward"](*network.centre(node))
        layers = {layer: value for (layer, index), value in worst.items() if index == column}
        ratio_layer = max(layers, key=lambda layer: layers[layer][0])
        entry = {"net": net, "instance": name, "span": span, "joined": joined, "stripes": stripes,
                 "current": float(currents[column]) * 1e3, "grid": grid[column] * 1e3,
                 "extra": (total - grid[column]) * 1e3, "total": total * 1e3, "percent": percent,
                 "at": spot, "layers": layers, "worst": ratio_layer, "through": through[column],
                 "floating": floating, "pieces": [sum(1 for place in network.place if place[0] == level)
                                                  for level in range(len(METALS))],
                 "shapes": [network.kit.nets[net][layer].count() for layer in METALS],
                 "cuts": [network.cut_count[cut] for cut in CUTS], "contacts": sum(network.loads.values())}
        rows.append(entry)
        summary.append(f"{net:9} span {span_name(span)} {name}: {joined}/{stripes} stripes joined, "
                       f"{entry['current']:.3f} mA, drop {entry['grid']:.3f} mV at the stacks + "
                       f"{entry['extra']:.3f} mV inside = {percent:.3f}% (limit {options.drop_limit:g}%) at "
                       f"({spot[0]:.2f}, {spot[1]:.2f}), worst share {layers[ratio_layer][0]:.3f} on {ratio_layer}, "
                       f"{through[column]:.3f} mA passing through")
        if failures is None:
            continue
        if percent > options.drop_limit:
            failures.append(f"{net} of {name} drops {percent:.3f}% at {options.scale:g} times peak power, "
                            f"over {options.drop_limit:g}%")
        for layer, (ratio, current, where, _) in sorted(layers.items()):
            if ratio > 1:
                place = instances[name]["forward"](*where)
                failures.append(f"{net} {layer} of {name} at ({place[0]:.2f}, {place[1]:.2f}) carries "
                                f"{current:.4g} mA{' a cut' if layer in CUTS + list(STACK_LAYERS) else ''}, "
                                f"{ratio:.3f} of its share")
    return rows


def report_text(options, names, instances, power, results, failures, built_span):
    rows = [entry for group in results for entry in group]
    title = f"Capture macro supply wiring{' ' + options.label if options.label else ''}"
    text = [title, "=" * len(title), ""]
    text.append(f"Model of the supply wiring inside ``{options.macro}`` from the kit's GDS, one net at a time, "
                f"with the macro's whole current drawn from each of ``VDD!``, ``VDDARRAY!`` and ``VSS!`` "
                f"evenly over the contacts under the net's Metal1, at {options.scale:g} times the sign-off's power. "
                f"Every crossing of a stripe and a trunk within half the span of the macro's middle gets a stack "
                f"like the layout's, held at the trunk's drop there, taken from the solver's currents. The layout "
                f"is built with a span of {span_name(built_span)}, and only that span is judged. Shares are of "
                f"{LIFETIME_DERATE * EM_SHARE:.0%} of the technology LEF's DC limits.\n")
    text.append(rst_table(["instance", "power (mW)", "current a net (mA)"],
                          [[f"``{name}``", f"{power[name] * 1e3:.3f}",
                            f"{power[name] / options.supply * options.scale * 1e3:.3f}"] for name in names]))
    text += ["Drop", "----", ""]
    text.append(rst_table(
        ["span", "net", "instance", "stripes joined", "at the stacks (mV)", "inside (mV)", "total (mV)",
         "total (%)", "x (um)", "y (um)", "worst share", "through (mA)"],
        [[span_name(entry["span"]), entry["net"], f"``{entry['instance']}``",
          f"{entry['joined']} of {entry['stripes']}", f"{entry['grid']:.3f}", f"{entry['extra']:.3f}",
          f"{entry['total']:.3f}", f"{entry['percent']:.3f}", f"{entry['at'][0]:.2f}", f"{entry['at'][1]:.2f}",
          f"{entry['layers'][entry['worst']][0]:.3f} ({entry['worst']})", f"{entry['through']:.3f}"]
         for entry in rows]))
    text.append(f"The limit is {options.drop_limit:g}% of {options.supply:g} V. The drop at the stacks is the "
                f"largest trunk drop among the joined crossings, and the inside part runs from there through the "
                f"stacks and the macro's wiring. The last column is the current that the trunks' difference "
                f"alone drives through the macro.\n")
    text += ["Current", "-------", ""]
    table = []
    for entry in rows:
        for layer in METALS + CUTS + list(STACK_LAYERS):
            if layer not in entry["layers"]:
                continue
            ratio, current, where, size = entry["layers"][layer]
            place = instances[entry["instance"]]["forward"](*where)
            table.append([span_name(entry["span"]), entry["net"], f"``{entry['instance']}``", layer,
                          f"{current:.4g}",
                          f"{size:g} cuts" if layer in CUTS + list(STACK_LAYERS) else f"{size:.3f} um",
                          f"{ratio:.3f}", f"{place[0]:.2f}", f"{place[1]:.2f}"])
    text.append(rst_table(["span", "net", "instance", "layer", "worst (mA)", "metal or cuts", "share", "x (um)",
                           "y (um)"], table))
    text.append("A via's current is given a cut. Metal is judged where it crosses each cell edge of the model.\n")
    text += ["Coverage", "--------", ""]
    seen = {}
    for entry in rows:
        seen.setdefault(entry["net"], entry)
    text.append(rst_table(
        ["net"] + [f"{layer} shapes, pieces" for layer in METALS] + [f"{cut} cuts" for cut in CUTS]
        + ["contacts", "pieces not reached"],
        [[net] + [f"{entry['shapes'][level]}, {entry['pieces'][level]}" for level in range(len(METALS))]
         + [str(count) for count in entry["cuts"]] + [str(entry["contacts"]), str(entry["floating"])]
         for net, entry in seen.items()]))
    text += ["Result", "------", ""]
    text += [f"- {failure}" for failure in failures] or [
        f"Drop and every share within limits for the layout as built, joined within {span_name(built_span)}."]
    return "\n".join(text) + "\n"


if __name__ == "__main__":
    sys.exit(main())
