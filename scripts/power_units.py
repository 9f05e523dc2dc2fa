#!/usr/bin/env python3
"""Power by unit and class, and idle registers, from a sign-off power result. An unnamed cell takes the unit of most named cells that its output reaches through other unnamed cells, else that of the named cells driving it, else the port registers' row."""

import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Unit rules of each level: key, name in the tables, instance pattern. Every
# named instance must match exactly one rule.
CONNECTED = r"(_\d+_|(rebuffer|fanout|hold|input|output|load_slew|remap|max_cap|max_length|macro_branch|select_buffer)\d+(_\d+)?)$"
CLOCK_TREE = r"(clkbuf_|clock_port_buffer_|link_clock_(leaf|branch)\d|macro_clock_pin\d)"
UNITS = {
    "dsk_adc": [
        ("link_fifo", "link FIFO", r"u_link_fifo\."),
        ("timestamper", "timestampers", r"g_channel\[\d+\]\.u_timestamper\."),
        ("delay_line", "delay lines and SRAMs", r"g_channel\[\d+\]\.u_delay_line\."),
        ("fir", "FIR filters", r"g_channel\[\d+\]\.u_fir\."),
        ("ring_node", "ring node", r"u_ring_node\."),
        ("registers", "registers", r"u_regs\.(?!u_revision\.)"),
        ("ports", "port registers and buffers", r"(out_\w+|arm_q|load_\w+_q)(\[\d+\])?\$"),
        ("clock_network", "clock network", CLOCK_TREE),
        ("scan_test", "scan and test", r"(scan_lockup_|u_bist\.|u_\w+_clock_mux\.)"),
        ("spare_revision", "spare and revision cells", r"(spare_c\d+_|u_regs\.u_revision\.)"),
        ("fill_decap", "fill and decap", r"(DECAP|FILLER)_"),
    ],
    "angara_dsk": [
        ("solver", "delay solver", r"u_solver\."),
        ("coef_table", "coefficient table and macros", r"u_coef_table\."),
        ("capture", "capture buffer and macros", r"u_capture\."),
        ("step_seq", "step sequencer", r"(u_step_seq\.|step_(fire|arm)\$)"),
        ("mbist", "memory BIST", r"u_mbist\."),
        ("register_ring", "register ring", r"(u_ring_node\.|u_ring_exit\.|u_regs\.(?!u_revision\.))"),
        ("tap", "TAP", r"(u_tap\.(?!u_revision\.)|u_bist_control_reset\.)"),
        ("core_reset", "core reset", r"(u_core_reset\.|reset_stage\[\d+\]\$)"),
        ("ports", "port registers and buffers", r"out_(data\[\d+\]|valid)\$"),
        ("clock_network", "clock network", CLOCK_TREE),
        ("scan_test", "scan and test", r"(scan_lockup_|u_\w+_clock_mux\.)"),
        ("spare_revision", "spare and revision cells", r"(spare_c\d+_|u_(regs|tap)\.u_revision\.)"),
        ("fill_decap", "fill and decap", r"(DECAP|FILLER)_"),
        ("antenna_diodes", "antenna diodes", r"partition_diode_\d+$"),
        ("partitions", "partitions", r"u_adc\d+$"),
    ],
}

# Units that give no vote to the unnamed cells on their nets
BOUNDARY = {"partitions", "antenna_diodes", "fill_decap"}

CLASSES = [
    ("clock_network", "clock network"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("combinational", "combinational"),
    ("macros", "macros"),
    ("leakage", "leakage"),
]

# A register runs at the full rate when its clock pin toggles at 99% of the
# core clock port's rate or more. It is slow when its Q toggles less than
# once per 1000 core cycles.
FULL_RATE = 0.99
SLOW_CYCLES = 1000
CHECK_SLEW_NS = 0.1
SHOWN_REGISTERS = 30
TOLERANCE = 0.001
MUX_SELECTS = {"S", "S0", "S1"}


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise CannotRun(f"{where}: '{text}' is not a finite number")
    return value


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}") from None


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|//[^\n]*)
  | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<simple_value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^)]*)\)\s*;?
""", re.VERBOSE | re.DOTALL)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = []
        self.register = False
        self.clock_gate = False
        self.clock_energy = {}


def table_values(group):
    return [[number(value, f"Liberty table of {group['kind']}") for value in
             group["complex"].get(name, "").replace('"', "").split(",") if value.strip()]
            for name in ("index_1", "values")]


def interpolate(index, values, point):
    if not values:
        return None
    if len(index) != len(values) or len(values) == 1:
        return values[0]
    for position in range(1, len(index)):
        if point <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (point - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


def read_liberty(path, cells):
    text = read_text(path).replace("\\\n", " ")
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unparsed Liberty text '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("group"):
            stack.append({"kind": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                          "simple": {}, "complex": {}, "groups": []})
        elif match.group("close"):
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
            group = stack.pop()
            if stack:
                stack[-1]["groups"].append(group)
            if group["kind"] == "cell":
                cells[group["name"]] = liberty_cell(group)
                if stack:
                    stack[-1]["groups"].pop()
        elif match.group("simple") and stack:
            stack[-1]["simple"][match.group("simple")] = match.group("simple_value").strip().strip('"')
        elif match.group("complex") and stack:
            stack[-1]["complex"][match.group("complex")] = match.group("complex_args")
    if stack:
        raise CannotRun(f"{path}: {len(stack)} groups left open")


def liberty_cell(group):
    cell = LibertyCell(group["name"])
    cell.clock_gate = "clock_gating_integrated_cell" in group["simple"]
    for member in group["groups"]:
        if member["kind"] in ("ff", "latch"):
            cell.register = True
        if member["kind"] not in ("pin", "bus"):
            continue
        for name in member["name"].split(","):
            name = name.strip()
            cell.directions[name] = member["simple"].get("direction", "")
            if member["simple"].get("clock") == "true":
                cell.clock_pins.append(name)
                plain, conditional = [], []
                for power in member["groups"]:
                    if power["kind"] != "internal_power":
                        continue
                    edges = [interpolate(*table_values(edge), CHECK_SLEW_NS)
                             for edge in power["groups"] if edge["kind"] in ("rise_power", "fall_power")]
                    edges = [edge for edge in edges if edge is not None]
                    if edges:
                        found = conditional if "when" in power["simple"] else plain
                        found.append(sum(edges) / len(edges))
                # The power tool adds a group without a condition in full to
                # the conditional groups, which share the time between them
                if plain or conditional:
                    cell.clock_energy[name] = sum(plain) + (sum(conditional) / len(conditional) if conditional else 0.0)
    return cell


# Netlist

def net_names(expression, widths, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CannotRun(f"{where}: unparsed concatenation '{expression[:40]}'")
        names = []
        for part in split_concatenation(expression[1:-1]):
            names.extend(net_names(part, widths, where))
        return names
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", expression):
        return []
    match = re.fullmatch(r"([A-Za-z_]\w*)(\[(\d+)(:(\d+))?\])?", expression)
    if not match:
        raise CannotRun(f"{where}: unparsed net '{expression}'")
    name = match.group(1)
    if match.group(4):
        high, low = int(match.group(3)), int(match.group(5))
    elif match.group(2):
        return [f"{name}[{match.group(3)}]"]
    elif name in widths:
        high, low = widths[name]
    else:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_concatenation(text):
    parts, current, escaped = [], "", False
    for character in text:
        if escaped:
            current += character
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
            current += character
        elif character == ",":
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def connections(body, where):
    found = []
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(body, position)
        if not match:
            if body[position:].strip():
                raise CannotRun(f"{where}: unparsed connection '{body[position:position + 40].strip()}'")
            return found
        depth, index, escaped = 1, match.end(), False
        while depth and index < len(body):
            character = body[index]
            if escaped:
                escaped = not character.isspace()
            elif character == "\\":
                escaped = True
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        if depth:
            raise CannotRun(f"{where}: unclosed connection of pin {match.group(1)}")
        found.append((match.group(1), body[match.end():index - 1]))
        position = index


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.DOTALL)
        widths = {}
        statements = text.split(";")
        modules = 0
        for position, statement in enumerate(statements):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            where = f"{path}: statement {position + 1}"
            if first == "module":
                modules += 1
                continue
            if first in ("input", "output", "inout", "wire"):
                match = re.fullmatch(r"(\w+)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*", statement)
                if not match:
                    raise CannotRun(f"{where}: unparsed declaration '{statement[:60]}'")
                name = match.group(5).lstrip("\\")
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if first != "wire":
                    for net in net_names(match.group(5), widths, where):
                        self.ports[net] = first
                continue
            if first == "assign":
                raise CannotRun(f"{where}: assign statements are not read")
            match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, re.DOTALL)
            if not match:
                raise CannotRun(f"{where}: unparsed statement '{statement[:60]}'")
            instance = match.group(2).lstrip("\\")
            self.cells[instance] = match.group(1)
            self.pins[instance] = [(pin, net_names(expression, widths, where))
                                   for pin, expression in connections(match.group(3), where)]
        if modules != 1:
            raise CannotRun(f"{path}: {modules} modules, expected one flat module")


# Sign-off results

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
ACTIVITY_TAIL = "foreach {objects setter}"


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise CannotRun(f"{path}: header is not {' '.join(TSV_HEADER)}")
    power = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 6:
            raise CannotRun(f"{where}: {len(fields)} fields, expected 6")
        values = [number(field, where) for field in fields[2:]]
        if fields[0] in power:
            raise CannotRun(f"{where}: instance {fields[0]} is listed twice")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise CannotRun(f"{where}: internal, switching and leakage do not add up to the total")
        power[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not power:
        raise CannotRun(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith(ACTIVITY_TAIL):
            break
        if not line.strip():
            continue
        match = ACTIVITY_LINE.fullmatch(line)
        where = f"{path}:{line_number}"
        if not match:
            raise CannotRun(f"{where}: unparsed line '{line[:60]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    else:
        raise CannotRun(f"{path}: no '{ACTIVITY_TAIL}' block after the activity lines")
    if not activity:
        raise CannotRun(f"{path}: no activity lines")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
        return float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path}: no figures.power_mw ({error})") from None


def read_partition(path):
    table = defaultdict(dict)
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "table\trow\tfield\tvalue":
        raise CannotRun(f"{path}: not a power table")
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun(f"{path}:{line_number}: {len(fields)} fields, expected 4")
        table[(fields[0], fields[1])][fields[2]] = fields[3]
    level = table.get(("summary", "level"), {}).get("name")
    report = table.get(("summary", "total"), {}).get("report_mw")
    if not level or report is None:
        raise CannotRun(f"{path}: no level or total")
    try:
        units = [(row, number(fields["total_mw"], path), fields["name"])
                 for (kind, row), fields in table.items() if kind == "units"]
        classes = {row: number(fields["mw"], path) for (kind, row), fields in table.items() if kind == "classes"}
    except KeyError as error:
        raise CannotRun(f"{path}: a row lacks its field {error}") from None
    missing = [key for key, name in CLASSES if key not in classes]
    if not units or missing:
        raise CannotRun(f"{path}: no units, or no class {' '.join(missing)}")
    return level, number(report, path), units, classes


# Connectivity

class Graph:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.cells = netlist.cells
        self.liberty = liberty
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.opaque = set()
        for instance, pins in netlist.pins.items():
            cell = liberty.get(netlist.cells[instance])
            if cell is None:
                self.opaque.add(instance)
            for pin, nets in pins:
                direction = cell.directions.get(pin) if cell else "opaque"
                if cell and direction is None:
                    raise CannotRun(f"pin {pin} of {instance} is not in the Liberty of {cell.name}")
                for net in nets:
                    if direction == "output":
                        self.drivers[net].append(instance)
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.inputs[instance].append(net)
        for net, loads in self.loads.items():
            if not self.drivers[net]:
                self.drivers[net] = [instance for instance, pin in loads if instance in self.opaque]

    # Named instances reached from a cell, through unnamed cells only
    def cone(self, start, unit_of, forward, memo):
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            instance, done = stack.pop()
            if done:
                found = set()
                for neighbour in self.neighbours(instance, forward):
                    if unit_of.get(neighbour) is None:
                        found |= memo.get(neighbour, set())
                    else:
                        found.add(neighbour)
                memo[instance] = frozenset(found)
                active.discard(instance)
                continue
            if instance in memo or instance in active:
                continue
            active.add(instance)
            stack.append((instance, True))
            for neighbour in self.neighbours(instance, forward):
                if unit_of.get(neighbour) is None and neighbour not in memo and neighbour not in active:
                    stack.append((neighbour, False))
        return memo[start]

    def neighbours(self, instance, forward):
        if forward:
            return {load for net in self.outputs[instance] for load, pin in self.loads[net]}
        return {driver for net in self.inputs[instance] for driver in self.drivers[net]}

    # Clock nets from the clock ports through buffers, inverters, gates and
    # muxes, with the cells on them and the registers' clock nets
    def clock_tree(self, roots):
        cells, gated = set(), {}
        queue = [(net, False) for net in roots]
        seen = set()
        while queue:
            net, behind_gate = queue.pop()
            if (net, behind_gate) in seen:
                continue
            seen.add((net, behind_gate))
            gated[net] = gated.get(net, False) or behind_gate
            for instance, pin in self.loads[net]:
                cell = self.liberty.get(self.cells[instance])
                if cell is None or cell.register:
                    continue
                if cell.clock_gate and pin not in cell.clock_pins:
                    continue
                if pin in MUX_SELECTS:
                    continue
                cells.add(instance)
                for output in self.outputs[instance]:
                    queue.append((output, behind_gate or cell.clock_gate))
        return cells, gated


# Assignment

def assign_units(names, level, graph, partition_level):
    rules = [(key, re.compile(pattern)) for key, name, pattern in UNITS[level]]
    connected = re.compile(CONNECTED)
    unit_of, unmatched, doubled = {}, [], []
    for instance in names:
        keys = [key for key, pattern in rules if pattern.match(instance)]
        if len(keys) > 1:
            doubled.append(f"{instance} ({', '.join(keys)})")
        elif keys:
            unit_of[instance] = keys[0]
        elif connected.match(instance):
            unit_of[instance] = None
        else:
            unmatched.append(instance)
    if unmatched or doubled:
        for instance in unmatched[:50]:
            print(f"FAIL power_units: {instance} ({graph.cells.get(instance, '?')}) matches no unit rule")
        for text in doubled[:50]:
            print(f"FAIL power_units: {text} matches more than one unit rule")
        raise CannotRun(f"unit rules: {len(unmatched)} instances match none, {len(doubled)} match more than one")
    for instance, key in unit_of.items():
        if key == "partitions" and graph.cells.get(instance) != partition_level:
            raise CannotRun(f"{instance} is a {graph.cells.get(instance)}, not the partition {partition_level}")

    boundary = {instance for instance, key in unit_of.items() if key in BOUNDARY}
    order = {key: position for position, (key, name, pattern) in enumerate(UNITS[level])}
    forward_memo, backward_memo = {}, {}
    by_connection, unreached = {}, set()
    for instance in names:
        if unit_of[instance] is not None:
            continue
        chosen = None
        for forward, memo in ((True, forward_memo), (False, backward_memo)):
            reached = [unit_of[named] for named in graph.cone(instance, unit_of, forward, memo) if named not in boundary]
            if reached:
                counts = Counter(reached)
                chosen = min(counts, key=lambda key: (-counts[key], order[key]))
                break
        by_connection[instance] = chosen or "ports"
        if not chosen:
            unreached.add(instance)
    unit_of.update(by_connection)
    return unit_of, set(by_connection), unreached


# Registers and classes

class Register:
    def __init__(self, instance, cell, clock_pin, clock_rate, q_rate, quiet_inputs):
        self.instance = instance
        self.cell = cell
        self.clock_pin = clock_pin
        self.clock_rate = clock_rate
        self.q_rate = q_rate
        self.quiet_inputs = quiet_inputs
        self.clock_w = 0.0


def registers_of(graph, names, activity):
    found = {}
    missing = []
    for instance in names:
        cell = graph.liberty.get(graph.cells.get(instance))
        if cell is None or not cell.register:
            continue
        if len(cell.clock_pins) != 1:
            raise CannotRun(f"register cell {cell.name} has {len(cell.clock_pins)} clock pins")
        clock_pin = cell.clock_pins[0]
        outputs = [pin for pin in ("Q", "Q_N") if pin in cell.directions]
        rates = {pin: activity[f"{instance}.{pin}"][0] for pin in cell.directions
                 if f"{instance}.{pin}" in activity}
        if clock_pin not in rates:
            missing.append(f"{instance}.{clock_pin}")
            continue
        q_pins = [pin for pin in outputs if pin in rates]
        if not q_pins:
            missing.append(f"{instance}.Q")
            continue
        quiet = all(rate == 0 for pin, rate in rates.items() if pin != clock_pin)
        found[instance] = Register(instance, cell.name, clock_pin, rates[clock_pin], rates[q_pins[0]], quiet)
    if missing:
        for key in missing[:20]:
            print(f"FAIL power_units: no activity for register pin {key}")
        raise CannotRun(f"{len(missing)} register pins have no activity")
    return found


def register_clock_power(registers, power, full_rate, liberty):
    # Clock pin energy of each register cell: the median of internal power per
    # clock toggle over its registers clocked at the full rate whose other pins
    # never toggle
    samples = defaultdict(list)
    for register in registers.values():
        if register.quiet_inputs and register.clock_rate >= full_rate:
            samples[register.cell].append(power[register.instance][1] / register.clock_rate)
    energy = {cell: statistics.median(values) for cell, values in samples.items()}
    source = {cell: "measured" for cell in energy}

    # The Liberty's figure stands in for a cell without such a register
    for register in registers.values():
        cell = liberty[register.cell]
        if register.cell in energy or register.clock_rate == 0:
            continue
        if register.clock_pin not in cell.clock_energy:
            raise CannotRun(f"no register of {register.cell} runs at the full rate with steady inputs, "
                            f"and its Liberty has no internal power on {register.clock_pin}")
        energy[register.cell] = cell.clock_energy[register.clock_pin] * 1e-12
        source[register.cell] = "Liberty"
    for register in registers.values():
        internal = power[register.instance][1]
        register.clock_w = min(internal, energy.get(register.cell, 0.0) * register.clock_rate)
    return energy, samples, source


def classes_of(names, graph, power, registers, clock_cells, unit_of):
    classes = Counter()
    for instance in names:
        cell, internal, switching, leakage = power[instance]
        classes["leakage"] += leakage
        if unit_of[instance] == "partitions":
            continue
        if instance in registers:
            clock = registers[instance].clock_w
            classes["register_clock"] += clock
            classes["register_data"] += internal - clock + switching
        elif instance in graph.opaque:
            classes["macros"] += internal + switching
        elif instance in clock_cells:
            classes["clock_network"] += internal + switching
        else:
            classes["combinational"] += internal + switching
    return classes


def register_name(instance):
    name = instance.split("$", 1)[0]
    scope, _, leaf = name.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    scope = re.sub(r"\[\d+\]", "[*]", scope)
    return f"{scope}.{leaf}" if scope else leaf


# Tables

def milliwatts(value):
    return value * 1e3


def text_table(headers, rows, aligns):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = []
    for row in [headers] + rows:
        cells = [str(item).ljust(width) if align == "l" else str(item).rjust(width)
                 for item, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--grade", required=True, help="label of the speed grade, e.g. 160")
    parser.add_argument("--signoff", required=True, help="sign-off folder with power/, activity/ and report.json")
    parser.add_argument("--netlist", required=True, help="the level's final netlist with its physical cells")
    parser.add_argument("--liberty", action="append", required=True, help="standard-cell Liberty, repeatable")
    parser.add_argument("--clocks", required=True, help="clock ports, separated by spaces")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--partition", help="the partition's power table, for the top")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--text", required=True)
    options = parser.parse_args()
    try:
        return run(options)
    except CannotRun as error:
        print(f"FAIL power_units: {error}")
        return 1


def run(options):
    signoff = Path(options.signoff)
    liberty = {}
    for path in options.liberty:
        read_liberty(path, liberty)
    power = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    report_mw = read_report(signoff / "report.json")
    netlist = Netlist(options.netlist)

    partition = None
    if any(key == "partitions" for key, name, pattern in UNITS[options.level]):
        if not options.partition:
            raise CannotRun(f"{options.level} holds partitions, give their power table with --partition")
        partition = read_partition(options.partition)

    names = sorted(power)
    absent = [name for name in names if name not in netlist.cells]
    extra = [name for name in netlist.cells if name not in power]
    if absent or extra:
        for name in (absent + extra)[:20]:
            where = "netlist" if name in absent else "power table"
            print(f"FAIL power_units: {name} is not in the {where}")
        raise CannotRun(f"{len(absent)} instances of the power table are not in the netlist, "
                        f"{len(extra)} of the netlist are not in the power table")
    for name in names:
        if netlist.cells[name] != power[name][0]:
            raise CannotRun(f"{name} is a {netlist.cells[name]} in the netlist, a {power[name][0]} in the power table")

    graph = Graph(netlist, liberty)
    unit_of, connected, unreached = assign_units(names, options.level, graph, partition[0] if partition else None)

    # Clock network and registers
    roots = options.clocks.split()
    for root in roots:
        if netlist.ports.get(root) != "input":
            raise CannotRun(f"clock {root} is not an input port of the netlist")
        if root not in activity:
            raise CannotRun(f"clock {root} has no activity")
    core_rate = activity.get(options.core_clock, (0, 0))[0]
    if options.core_clock not in roots or core_rate <= 0:
        raise CannotRun(f"core clock {options.core_clock} is not a toggling clock port")
    clock_cells, gated_nets = graph.clock_tree(roots)
    full_rate = FULL_RATE * core_rate
    slow_rate = core_rate / 2 / SLOW_CYCLES
    registers = registers_of(graph, names, activity)
    energy, samples, source = register_clock_power(registers, power, full_rate, liberty)
    clock_net = {}
    for instance, register in registers.items():
        nets = dict(netlist.pins[instance]).get(register.clock_pin, [])
        clock_net[instance] = nets[0] if nets else None

    # Units
    keys = [key for key, name, pattern in UNITS[options.level]]
    titles = {key: name for key, name, pattern in UNITS[options.level]}
    units = {key: Counter() for key in keys}
    for instance in names:
        cell, internal, switching, leakage = power[instance]
        row = units[unit_of[instance]]
        row["instances"] += 1
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["total"] += internal + switching + leakage
        if instance in connected:
            row["connected"] += internal + switching + leakage
    own_total = sum(row["total"] for row in units.values())

    copies = 0
    if partition:
        part_level, part_report_mw, part_units, part_classes = partition
        copies = sum(1 for instance in names if unit_of[instance] == "partitions")
        units["partitions"]["total"] = copies * part_report_mw / 1e3
    level_total_mw = milliwatts(sum(row["total"] for row in units.values()))

    classes = classes_of(names, graph, power, registers, clock_cells, unit_of)
    own_classes_mw = {key: milliwatts(classes[key]) for key, name in CLASSES}
    copies_classes_mw = {key: copies * part_classes[key] if partition else 0.0 for key, name in CLASSES}
    class_total_mw = sum(own_classes_mw.values()) + sum(copies_classes_mw.values())

    faults = []
    for label, value in (("unit", level_total_mw), ("class", class_total_mw)):
        if abs(value - report_mw) > TOLERANCE * report_mw:
            faults.append(f"the {label} total {value:.4f} mW is not within 0.1% of the sign-off's {report_mw:.4f} mW")
    if partition:
        part_unit_mw = sum(total for row, total, name in part_units)
        if abs(part_unit_mw - part_report_mw) > TOLERANCE * part_report_mw:
            faults.append(f"the partition table's units add up to {part_unit_mw:.4f} mW, not its {part_report_mw:.4f} mW")

    # Idle registers
    idle = {key: Counter() for key in keys}
    groups = defaultdict(Counter)
    unclocked = [instance for instance, register in registers.items()
                 if clock_net[instance] not in gated_nets and register.clock_rate > 0]
    if unclocked:
        faults.append(f"the clock pins of {len(unclocked)} registers toggle but are not reached from the clock ports "
                      f"{' '.join(roots)}: {' '.join(unclocked[:5])}")
    for instance, register in registers.items():
        total = sum(power[instance][1:])
        row = idle[unit_of[instance]]
        row["registers"] += 1
        if register.clock_rate < full_rate:
            continue
        row["full_rate"] += 1
        if register.q_rate < slow_rate:
            row["slow"] += 1
            row["slow_w"] += total
        if register.q_rate == 0:
            behind = "gated" if gated_nets.get(clock_net[instance], False) else "ungated"
            row["idle"] += 1
            row["idle_w"] += total
            row["idle_clock_w"] += register.clock_w
            row[behind] += 1
            group = groups[(unit_of[instance], register_name(instance))]
            group["bits"] += 1
            group["w"] += total
            group[behind] += 1
    groups = sorted(groups.items(), key=lambda item: -item[1]["w"])
    connected_w = sum(row["connected"] for row in units.values())
    share = 100 * connected_w / own_total if own_total else 0.0

    # Machine-readable table
    rows = [("summary", "level", "name", options.level), ("summary", "level", "grade", options.grade),
            ("summary", "level", "signoff", options.signoff), ("summary", "level", "netlist", options.netlist),
            ("summary", "total", "report_mw", f"{report_mw:.6f}"),
            ("summary", "total", "unit_mw", f"{level_total_mw:.6f}"),
            ("summary", "total", "class_mw", f"{class_total_mw:.6f}"),
            ("summary", "connectivity", "instances", str(len(connected))),
            ("summary", "connectivity", "mw", f"{milliwatts(connected_w):.6f}"),
            ("summary", "connectivity", "share_pct", f"{share:.3f}"),
            ("summary", "connectivity", "ports_only", str(len(unreached)))]
    for key in keys:
        row = units[key]
        rows.append(("units", key, "name", titles[key]))
        rows.append(("units", key, "instances", str(row["instances"])))
        for field in ("internal", "switching", "leakage", "total", "connected"):
            rows.append(("units", key, f"{field}_mw", f"{milliwatts(row[field]):.6f}"))
    if partition:
        for row, total, name in part_units:
            rows.append(("partition_units", row, "name", name))
            rows.append(("partition_units", row, "total_mw", f"{copies * total:.6f}"))
    for key, name in CLASSES:
        rows.append(("classes", key, "own_mw", f"{own_classes_mw[key]:.6f}"))
        rows.append(("classes", key, "mw", f"{own_classes_mw[key] + copies_classes_mw[key]:.6f}"))
    for cell in sorted(energy):
        rows.append(("clock_pin_energy", cell, "used_pj", f"{energy[cell] * 1e12:.6f}"))
        rows.append(("clock_pin_energy", cell, "source", source[cell]))
        rows.append(("clock_pin_energy", cell, "steady_registers", str(len(samples[cell]))))
        lib = liberty[cell].clock_energy.get(liberty[cell].clock_pins[0])
        rows.append(("clock_pin_energy", cell, "liberty_pj", f"{lib:.6f}" if lib is not None else "none"))
    for key in keys:
        if not idle[key]["registers"]:
            continue
        for field in ("registers", "full_rate", "idle", "gated", "ungated", "slow"):
            rows.append(("idle", key, field, str(idle[key][field])))
        for field in ("idle", "idle_clock", "slow"):
            rows.append(("idle", key, f"{field}_mw", f"{milliwatts(idle[key][field + '_w']):.6f}"))
    for (key, name), group in groups:
        rows.append(("idle_registers", name, "unit", key))
        for field in ("bits", "gated", "ungated"):
            rows.append(("idle_registers", name, field, str(group[field])))
        rows.append(("idle_registers", name, "mw", f"{milliwatts(group['w']):.6f}"))
    Path(options.tsv).parent.mkdir(parents=True, exist_ok=True)
    with open(options.tsv, "w") as stream:
        stream.write("table\trow\tfield\tvalue\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")

    # Text tables
    lines = [f"Power of {options.level} at {options.grade} MHz ({2e9 / core_rate:.2f} ns) from {options.signoff}",
             f"sign-off total {report_mw:.3f} mW, units {level_total_mw:.3f} mW, classes {class_total_mw:.3f} mW",
             f"assigned by connectivity: {len(connected)} instances, {milliwatts(connected_w):.3f} mW, "
             f"{share:.1f}% of the level's own power ({len(unreached)} of them join only ports and partition pins)",
             ""]
    table = []
    for key in keys:
        row = units[key]
        total_mw = milliwatts(row["total"])
        table.append([titles[key], f"{copies} x" if key == "partitions" else row["instances"],
                      f"{milliwatts(row['internal']):.3f}", f"{milliwatts(row['switching']):.3f}",
                      f"{milliwatts(row['leakage']):.4f}", f"{total_mw:.3f}",
                      f"{100 * total_mw / level_total_mw:.1f}", f"{milliwatts(row['connected']):.3f}"])
    table.append(["total", sum(row["instances"] for key, row in units.items() if key != "partitions"), "", "", "",
                  f"{level_total_mw:.3f}", "100.0", f"{milliwatts(connected_w):.3f}"])
    lines += text_table(["unit", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "%",
                         "by connectivity mW"], table, "lrrrrrrr")

    if partition:
        lines += ["", f"Partitions by unit, {copies} copies of {part_level} at {part_report_mw:.3f} mW"]
        table = [[name, f"{copies * total:.3f}", f"{100 * copies * total / level_total_mw:.1f}"]
                 for row, total, name in part_units]
        table.append(["total", f"{copies * sum(total for row, total, name in part_units):.3f}", ""])
        lines += text_table(["partition unit", "mW", "% of level"], table, "lrr")

    lines += ["", "Power by class"]
    table = []
    for key, name in CLASSES:
        total_mw = own_classes_mw[key] + copies_classes_mw[key]
        table.append([name, f"{own_classes_mw[key]:.3f}", f"{copies_classes_mw[key]:.3f}", f"{total_mw:.3f}",
                      f"{100 * total_mw / class_total_mw:.1f}"])
    table.append(["total", f"{sum(own_classes_mw.values()):.3f}", f"{sum(copies_classes_mw.values()):.3f}",
                  f"{class_total_mw:.3f}", "100.0"])
    lines += text_table(["class", "own mW", "partitions mW", "total mW", "%"], table, "lrrrr")

    lines += ["", "Clock pin energy per toggle, measured on each cell's registers at the full rate with steady "
              f"inputs, against the Liberty at {CHECK_SLEW_NS} ns"]
    table = []
    for cell in sorted(energy):
        lib = liberty[cell].clock_energy.get(liberty[cell].clock_pins[0])
        measured = source[cell] == "measured"
        table.append([cell, len(samples[cell]), f"{energy[cell] * 1e12:.5f}" if measured else "none",
                      f"{lib:.5f}" if lib is not None else "none",
                      f"{energy[cell] * 1e12 / lib:.3f}" if lib and measured else "", source[cell]])
    lines += text_table(["cell", "steady registers", "measured pJ", "Liberty pJ", "ratio", "used"], table, "lrrrrl")

    lines += ["", "Clock pin split of the busiest registers at the full rate"]
    busy = sorted((register for register in registers.values() if register.clock_rate >= full_rate),
                  key=lambda register: -register.q_rate)[:5]
    table = []
    for register in busy:
        lib = liberty[register.cell].clock_energy.get(register.clock_pin)
        internal = power[register.instance][1]
        table.append([register.instance, register.cell, f"{register.q_rate / (core_rate / 2):.3f}",
                      f"{internal * 1e6:.3f}", f"{register.clock_w * 1e6:.3f}",
                      f"{lib * 1e-12 * register.clock_rate * 1e6:.3f}" if lib is not None else "none",
                      f"{(internal - register.clock_w) * 1e6:.3f}"])
    lines += text_table(["register", "cell", "Q toggles a cycle", "internal uW", "clock pin uW", "Liberty clock uW",
                         "data uW"], table, "llrrrrr")

    lines += ["", "Registers clocked at the full rate whose Q never toggles (idle), and those whose Q toggles less "
              f"than once per {SLOW_CYCLES} cycles (slow, idle included)"]
    table = []
    totals = Counter()
    for key in keys:
        row = idle[key]
        totals.update(row)
        if row["registers"]:
            table.append([titles[key], row["registers"], row["full_rate"], row["idle"], row["gated"], row["ungated"],
                          f"{milliwatts(row['idle_w']):.3f}", row["slow"], f"{milliwatts(row['slow_w']):.3f}"])
    table.append(["total", totals["registers"], totals["full_rate"], totals["idle"], totals["gated"],
                  totals["ungated"], f"{milliwatts(totals['idle_w']):.3f}", totals["slow"],
                  f"{milliwatts(totals['slow_w']):.3f}"])
    lines += text_table(["unit", "registers", "full rate", "idle", "gated", "ungated", "idle mW", "slow", "slow mW"],
                        table, "lrrrrrrrr")

    lines += ["", f"Idle registers by RTL name, the {SHOWN_REGISTERS} with the most power of {len(groups)}"]
    table = [[name, titles[key], group["bits"], group["gated"], f"{milliwatts(group['w']) * 1e3:.1f}"]
             for (key, name), group in groups[:SHOWN_REGISTERS]]
    lines += text_table(["register", "unit", "bits", "gated", "uW"], table, "llrrr")

    lines += [f"FAIL power_units: {fault}" for fault in faults]
    Path(options.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        return 1
    print(f"PASS power_units: {options.level} at {options.grade} MHz, units and classes within 0.1% of {report_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
