#!/usr/bin/env python3
# Coupled victim deck

import argparse
import csv
import gzip
import itertools
import json
import os
import re
import sys

# Time of the victim driver's input edge in the deck, in ps
# Registers take a first clock edge well before it, to load their old value.
START = 1000.0
FIRST_CLOCK = 100.0
DATA_CHANGE = 300.0
EARLIEST = 700.0
SWEEP_POINTS = 13


def fail(message):
    print(f"victims: {message}")
    print("FAIL")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Parasitics of a few nets from a SPEF file
class Spef:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        self.names = {}
        self.capacitance_unit = None
        header, _, body = text.partition("\n*D_NET ")
        for line in header.splitlines():
            match = re.match(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)", line)
            if match:
                scale = {"PF": 1e3, "FF": 1.0}.get(match.group(2).upper())
                if scale is None:
                    fail(f"unknown capacitance unit in {path}: {line}")
                self.capacitance_unit = float(match.group(1)) * scale
            match = re.match(r"^\*R_UNIT\s+([0-9.eE+-]+)\s+(\w+)", line)
            if match and match.group(2).upper() != "OHM":
                fail(f"unknown resistance unit in {path}: {line}")
            match = re.match(r"^(\*\d+)\s+(\S+)$", line)
            if match:
                self.names[match.group(1)] = unescape(match.group(2))
        if self.capacitance_unit is None:
            fail(f"no *C_UNIT in {path}")
        if not body:
            fail(f"no *D_NET in {path}")
        self.sections = {}
        self.totals = {}
        self.connections = {}
        self.pin_nets = {}
        for section in ("*D_NET " + body).split("\n*D_NET ")[0:]:
            section = section if section.startswith("*D_NET ") else "*D_NET " + section
            first, _, rest = section.partition("\n")
            fields = first.split()
            net = self.name(fields[1])
            self.sections[net] = rest
            self.totals[net] = float(fields[2]) * self.capacitance_unit
            connections = []
            block = rest.split("*CAP", 1)[0]
            for line in block.splitlines():
                parts = line.split()
                if not parts or parts[0] not in ("*I", "*P"):
                    continue
                pin = self.node(parts[1])
                cell = parts[parts.index("*D") + 1] if "*D" in parts else ""
                connections.append((pin, parts[2], cell))
                self.pin_nets[pin] = net
            self.connections[net] = connections

    def name(self, token):
        return self.names.get(token, unescape(token))

    # Name a node as the timer does: net:index, instance/pin or a port
    def node(self, token):
        match = re.match(r"^(\*\d+|[^:]+):(\S+)$", token)
        if not match:
            return self.name(token)
        owner = self.name(match.group(1))
        if match.group(1) in self.names and owner in self.sections:
            return f"{owner}:{match.group(2)}"
        return f"{owner}/{match.group(2)}"

    def net_of(self, node):
        if node in self.pin_nets:
            return self.pin_nets[node]
        owner = node.rsplit(":", 1)[0]
        return owner if owner in self.sections else None

    # Ground and coupling capacitances in fF and resistances in ohms
    def network(self, net):
        if net not in self.sections:
            fail(f"net {net} is not in the parasitics")
        grounded, coupled, resistors = [], [], []
        part = None
        for line in self.sections[net].splitlines():
            parts = line.split()
            if not parts:
                continue
            if parts[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = parts[0]
                continue
            if part == "*CAP":
                value = float(parts[-1]) * self.capacitance_unit
                if len(parts) == 3:
                    grounded.append((self.node(parts[1]), value))
                elif len(parts) == 4:
                    coupled.append((self.node(parts[1]), self.node(parts[2]), value))
                else:
                    fail(f"unparsed capacitance of {net}: {line}")
            elif part == "*RES":
                if len(parts) != 4:
                    fail(f"unparsed resistance of {net}: {line}")
                resistors.append((self.node(parts[1]), self.node(parts[2]), float(parts[3])))
            elif part == "*CONN":
                continue
            else:
                fail(f"unparsed line of {net}: {line}")
        return grounded, coupled, resistors


# Boolean functions of Liberty
def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[!'*&+|^()01]", text)


def parse_function(text):
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            right = both()
            left = ("or", left, right)
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^") and peek() not in ("*", "&")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            left = ("and", left, right)
        return left

    def exclusive():
        left = negated()
        while peek() == "^":
            take()
            right = negated()
            left = ("xor", left, right)
        return left

    def negated():
        if peek() == "!":
            take()
            return ("not", negated())
        value = atom()
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def atom():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
            return value
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(text)
        return ("pin", token)

    tree = either()
    if position[0] != len(items):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def names_in(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in tree[1:]))


# Cells, pins and corner of the Liberty files
class Liberty:
    def __init__(self, paths):
        self.texts = []
        self.voltage = None
        self.temperature = None
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            self.texts.append(text)
            if self.voltage is None and "_ASAP7_" in text:
                match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
                self.voltage = float(match.group(1)) if match else None
                match = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
                self.temperature = float(match.group(1)) if match else None
        if self.voltage is None or self.temperature is None:
            fail("no cell library gives nom_voltage and nom_temperature")
        self.cells = {}

    @staticmethod
    def block(text, start):
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:index + 1]
        raise ValueError("unbalanced braces")

    @staticmethod
    def groups(text, kind):
        found = []
        body_start = text.index("{") + 1
        depth = 0
        index = body_start
        pattern = re.compile(r"\s*" + kind + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
        while index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif depth == 0:
                match = pattern.match(text, index)
                if match and (index == body_start or text[index - 1] in " \t\n;}"):
                    group = Liberty.block(text, index)
                    found.append((match.group(1).strip(), group))
                    index += len(group)
                    continue
            index += 1
        return found

    @staticmethod
    def attribute(text, name):
        match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", text)
        return match.group(1).strip() if match else None

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        for text in self.texts:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            body = self.block(text, match.start())
            pins = {}
            for kind in ("pin", "bus"):
                for pin, group in self.groups(body, kind):
                    entry = {
                        "direction": self.attribute(group, "direction"),
                        "capacitance": float(self.attribute(group, "capacitance") or 0.0),
                        "function": self.attribute(group, "function"),
                        "bus": kind == "bus",
                    }
                    pins[pin] = entry
                    if kind == "bus":
                        for member, member_group in self.groups(group, "pin"):
                            pins[member] = dict(entry, bus=False,
                                                capacitance=float(self.attribute(member_group, "capacitance")
                                                                  or entry["capacitance"]))
            flop = None
            for variables, group in self.groups(body, "ff"):
                flop = {
                    "variables": [variable.strip() for variable in variables.split(",")],
                    "clocked_on": self.attribute(group, "clocked_on"),
                    "next_state": self.attribute(group, "next_state"),
                    "clear": self.attribute(group, "clear"),
                    "preset": self.attribute(group, "preset"),
                }
            other = bool(self.groups(body, "latch") or self.groups(body, "statetable"))
            self.cells[name] = {"pins": pins, "flop": flop, "other_state": other}
            return self.cells[name]
        self.cells[name] = None
        return None

    def pin_capacitance(self, cell, pin):
        entry = self.cell(cell)
        if entry is None:
            return None
        if pin in entry["pins"]:
            return entry["pins"][pin]["capacitance"]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in entry["pins"]:
            return entry["pins"][base]["capacitance"]
        return None


# Settle the other inputs of a cell so that one input moves its output
# Returns the fixed input values, the input edge and, for a register, the
# pin and values that load its old state.
def sensitize(liberty, cell, input_pin, output_pin, output_edge, input_edge=""):
    entry = liberty.cell(cell)
    if entry is None:
        return None
    pins = entry["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input" and not data["bus"]]
    output_rise = output_edge == "rise"
    flop = entry["flop"]
    if flop and input_pin == flop["clocked_on"].lstrip("!").strip("() "):
        clock_edge = "fall" if flop["clocked_on"].strip().startswith("!") else "rise"
        if input_edge and input_edge != clock_edge:
            return None
        state = parse_function(flop["next_state"])
        clear = parse_function(flop["clear"]) if flop["clear"] else ("const", False)
        preset = parse_function(flop["preset"]) if flop["preset"] else ("const", False)
        function = parse_function(pins[output_pin]["function"])
        others = [pin for pin in inputs if pin != input_pin]

        def output_for(values):
            held = evaluate(state, values)
            names = {flop["variables"][0]: held}
            if len(flop["variables"]) > 1:
                names[flop["variables"][1]] = not held
            return evaluate(function, names)

        preferred = sorted(others, key=lambda pin: pin != "D")
        for data_pin in preferred:
            rest = [pin for pin in others if pin != data_pin]
            for combination in itertools.product([False, True], repeat=len(rest)):
                values = dict(zip(rest, combination), **{input_pin: False})
                low = dict(values, **{data_pin: False})
                high = dict(values, **{data_pin: True})
                if any(evaluate(tree, case) for tree in (clear, preset) for case in (low, high)):
                    continue
                if output_for(low) == output_for(high):
                    continue
                old = output_for(high) != output_rise
                fixed = {pin: values[pin] for pin in rest}
                return {"fixed": fixed, "input_edge": clock_edge, "register": (data_pin, old, not old)}
        return None
    if flop or entry["other_state"]:
        return None
    function_text = pins.get(output_pin, {}).get("function")
    if not function_text:
        return None
    function = parse_function(function_text)
    used = sorted(names_in(function))
    if input_pin not in used:
        return None
    others = [pin for pin in used if pin != input_pin]
    for combination in itertools.product([False, True], repeat=len(others)):
        values = dict(zip(others, combination))
        low = evaluate(function, dict(values, **{input_pin: False}))
        high = evaluate(function, dict(values, **{input_pin: True}))
        if low == high:
            continue
        positive = high
        edge = output_edge if positive else ("fall" if output_rise else "rise")
        if input_edge and edge != input_edge:
            continue
        fixed = dict(values)
        for pin in inputs:
            if pin not in fixed and pin != input_pin:
                fixed[pin] = False
        return {"fixed": fixed, "input_edge": edge, "register": None}
    return None


# Subcircuits of the kit's cells, with their parts
class CellNetlists:
    def __init__(self, folder):
        self.folder = folder
        self.subcircuits = {}
        self.loaded = set()

    def load(self, flavor):
        if flavor in self.loaded:
            return
        path = os.path.join(self.folder, f"asap7sc7p5t_28_{flavor}.sp")
        if not os.path.isfile(path):
            fail(f"no cell netlist {path}")
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                match = re.match(r"^\.subckt\s+(\S+)", line, re.I)
                if match:
                    current = match.group(1)
                    self.subcircuits[current] = []
                if current is not None:
                    self.subcircuits[current].append(line)
                if re.match(r"^\.ends", line, re.I):
                    current = None
        self.loaded.add(flavor)

    def ports(self, cell):
        self.need(cell)
        header = []
        for line in self.subcircuits[cell]:
            if header and not line.startswith("+"):
                break
            header.append(line.lstrip("+"))
        return " ".join(header).split()[2:]

    def need(self, cell):
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            return False
        self.load(match.group(1))
        return cell in self.subcircuits

    # Write the cells with devices renamed for the compact model
    # ngspice hands a device to the model's compiled library only where its
    # name starts with N, and that model takes fins, not a width.
    def write(self, cells, path):
        done = set()
        lines = []

        def add(name):
            if name in done:
                return
            done.add(name)
            body = self.subcircuits[name]
            for part in sorted(set(re.findall(r"\b(PM_\S+)", "\n".join(body[1:])))):
                if part in self.subcircuits and part != name:
                    add(part)
            for line in body:
                line = re.sub(r"\s\$\S.*$", "", line)
                if re.match(r"^M\S*\s", line):
                    line = "N" + line[1:]
                    line = re.sub(r"\s[Ww]=\S+", "", line)
                lines.append(line)

        for cell in sorted(cells):
            add(cell)
        with open(path, "w") as handle:
            handle.write("* Kit cells, devices renamed for the compact model\n")
            handle.write("\n".join(lines) + "\n")


def read_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


def ramp(time, slew, rising, voltage):
    full = slew / 0.8
    low, high = (0.0, voltage) if rising else (voltage, 0.0)
    return (time - full / 2, low, time + full / 2, high)


# Build the deck of one victim
def build_deck(arguments):
    stage = None
    for row in read_rows(arguments.stages):
        if row["victim"] == arguments.victim and (not arguments.endpoint or row["endpoint"] == arguments.endpoint):
            stage = row
            break
    if stage is None:
        fail(f"no stage drives {arguments.victim} in {arguments.stages}")
    aggressor_rows = [row for row in read_rows(arguments.aggressors) if row["victim"] == arguments.victim]
    spef = Spef(arguments.spef)
    liberty = Liberty(arguments.libs)
    cells = CellNetlists(arguments.cells)
    voltage = liberty.voltage
    os.makedirs(arguments.out, exist_ok=True)

    victim = stage["victim"]
    victim_edge = stage["output_edge"]
    aggressor_edge = "fall" if victim_edge == "rise" else "rise"
    input_arrival = float(stage["input_arrival"])
    grounded, coupled, resistors = spef.network(victim)
    victim_total = spef.totals[victim]
    victim_coupling = sum(value for _, _, value in coupled)

    # Pick the aggressors that the timing lets switch
    aggressors = []
    quiet = []
    for row in sorted(aggressor_rows, key=lambda row: -float(row["coupling_ff"])):
        coupling = float(row["coupling_ff"])
        low, high = number(row[f"{aggressor_edge}_min"]), number(row[f"{aggressor_edge}_max"])
        if row["aggressor"] not in spef.sections or low is None or high is None:
            quiet.append((row["aggressor"], coupling, "untimed" if low is None else "no parasitics"))
            continue
        if coupling < arguments.smallest * victim_total or len(aggressors) >= arguments.most:
            quiet.append((row["aggressor"], coupling, "small"))
            continue
        aggressors.append(row)
    names = {victim} | {row["aggressor"] for row in aggressors}

    # Name the nodes
    node_names = {}

    def spice(node):
        if node not in node_names:
            node_names[node] = f"n{len(node_names) + 1}"
        return node_names[node]

    elements = []
    seen_couplings = set()
    grounded_rest = 0.0
    for net in sorted(names):
        net_grounded, net_coupled, net_resistors = (grounded, coupled, resistors) if net == victim else spef.network(net)
        elements.append(f"* net {net}")
        for first, second, ohms in net_resistors:
            elements.append(f"r{len(elements)} {spice(first)} {spice(second)} {max(ohms, 1e-3):.6g}")
        for node, value in net_grounded:
            if value > 0:
                elements.append(f"c{len(elements)} {spice(node)} 0 {value:.6g}f")
        for first, second, value in net_coupled:
            if value <= 0:
                continue
            other = second if spef.net_of(first) == net or first.startswith(net + ":") else first
            own = first if other == second else second
            other_net = spef.net_of(other)
            if other_net in names:
                key = frozenset((first, second))
                if key in seen_couplings:
                    continue
                seen_couplings.add(key)
                elements.append(f"c{len(elements)} {spice(first)} {spice(second)} {value:.6g}f")
            else:
                elements.append(f"c{len(elements)} {spice(own)} 0 {value:.6g}f")
                if net == victim:
                    grounded_rest += value

    # Place the cells: the victim's driver and receivers, each aggressor's driver
    used_cells = set()
    instances = []
    sources = []
    measures = []
    parameters = {"tau": START, "agg_on": 0, "vic_on": 1, "free": 0}

    def tie(value):
        return "vdd" if value else "0"

    def instance(name, cell, connections):
        ports = cells.ports(cell)
        nodes = []
        for port in ports:
            upper = port.upper()
            if upper == "VDD":
                nodes.append("vdd")
            elif upper == "VSS":
                nodes.append("0")
            elif port in connections:
                nodes.append(connections[port])
            else:
                nodes.append(f"{name}_{port}_open")
        used_cells.add(cell)
        instances.append(f"x{name} {' '.join(nodes)} {cell}")

    # Drive a cell's input, loading a register's old state first
    def driver_sources(name, input_node, sensitized, rising_input, time_expression, slew):
        lines = []
        if sensitized["register"]:
            data_pin, old, new = sensitized["register"]
            clock_rise = sensitized["input_edge"] == "rise"
            first = ramp(FIRST_CLOCK, slew, clock_rise, voltage)
            back = ramp(FIRST_CLOCK + 150.0, slew, not clock_rise, voltage)
            full = slew / 0.8
            lines.append(
                f"v{name}_clk {input_node} 0 pwl(0 {first[1]} {first[0]:.3f}p {first[1]} {first[2]:.3f}p {first[3]} "
                f"{back[0]:.3f}p {back[1]} {back[2]:.3f}p {back[3]} "
                f"{{({time_expression}) - {full / 2:.3f}p}} {first[1]} {{({time_expression}) + {full / 2:.3f}p}} {first[3]})")
            data_node = f"{name}_data"
            lines.append(
                f"v{name}_data {data_node} 0 pwl(0 {voltage if old else 0} {DATA_CHANGE:.0f}p {voltage if old else 0} "
                f"{DATA_CHANGE + 20:.0f}p {voltage if new else 0})")
            return lines, {data_pin: data_node}
        low, high = (0.0, voltage) if rising_input else (voltage, 0.0)
        full = slew / 0.8
        lines.append(
            f"v{name}_in {input_node} 0 pwl(0 {low} {{({time_expression}) - {full / 2:.3f}p}} {low} "
            f"{{({time_expression}) + {full / 2:.3f}p}} {high})")
        return lines, {}

    # Victim driver
    driver_pin = stage["driver"]
    driver_port = driver_pin.rsplit("/", 1)[1]
    driver_cell = stage["cell"]
    input_port = stage["input"].rsplit("/", 1)[1]
    if not cells.need(driver_cell):
        fail(f"no netlist of the driver cell {driver_cell}")
    sensitized = sensitize(liberty, driver_cell, input_port, driver_port, victim_edge, stage["input_edge"])
    if sensitized is None:
        fail(f"{driver_cell} cannot pass a {stage['input_edge']} edge from {input_port} to {driver_port}")
    connections = {port: tie(value) for port, value in sensitized["fixed"].items()}
    connections[driver_port] = spice(driver_pin)
    connections[input_port] = "victim_in"
    lines, extra = driver_sources("victim", "victim_in", sensitized,
                                  stage["input_edge"] == "rise", f"vic_on * {START}p + (1 - vic_on) * 5n",
                                  float(stage["input_slew"]))
    connections.update(extra)
    sources.extend(lines)
    instance("victim_driver", driver_cell, connections)
    input_rise = stage["input_edge"] == "rise"

    # Victim receivers
    receiver = stage["receiver"]
    receiver_nodes = {}
    for pin, direction, cell in spef.connections[victim]:
        if "/" not in pin and direction == "O":
            receiver_nodes[pin] = spice(pin)
            continue
        if pin == driver_pin or direction != "I":
            continue
        instance_name, port = pin.rsplit("/", 1) if "/" in pin else (pin, "")
        placed = False
        if cell and cells.need(cell):
            entry = liberty.cell(cell)
            outputs = [name for name, data in entry["pins"].items() if data["direction"] == "output"] if entry else []
            settled = None
            if outputs and not entry["flop"] and not entry["other_state"]:
                settled = sensitize(liberty, cell, port, outputs[0], "rise")
            if entry and (settled or entry["flop"] or entry["other_state"]):
                fixed = settled["fixed"] if settled else {}
                if not settled:
                    for name, data in entry["pins"].items():
                        if data["direction"] == "input" and name != port:
                            fixed[name] = bool(re.search(r"(RESET|SET)N$|^RN$|^SN$", name))
                connections = {name: tie(value) for name, value in fixed.items()}
                connections[port] = spice(pin)
                for output in outputs:
                    output_net = spef.pin_nets.get(f"{instance_name}/{output}")
                    load = spef.totals.get(output_net, 0.0)
                    for other_pin, other_direction, other_cell in spef.connections.get(output_net, []):
                        if other_direction == "I":
                            other_port = other_pin.rsplit("/", 1)[-1]
                            load += liberty.pin_capacitance(other_cell, other_port) or 0.0
                    node = f"load{len(receiver_nodes)}_{output}"
                    connections[output] = node
                    elements.append(f"c{len(elements)} {node} 0 {max(load, 0.1):.6g}f")
                instance(f"receiver{len(receiver_nodes)}", cell, connections)
                placed = True
        if not placed:
            capacitance = liberty.pin_capacitance(cell, port) if cell else None
            if capacitance is None:
                fail(f"no pin capacitance for {pin} ({cell})")
            elements.append(f"c{len(elements)} {spice(pin)} 0 {capacitance:.6g}f")
        receiver_nodes[pin] = spice(pin)
    if receiver not in receiver_nodes:
        fail(f"the receiver {receiver} is not on {victim} in the parasitics")

    # Aggressor drivers and loads
    window_rows = []
    ideal = 0
    for index, row in enumerate(aggressors, start=1):
        net = row["aggressor"]
        low = START + float(row[f"{aggressor_edge}_min"]) - input_arrival
        high = START + float(row[f"{aggressor_edge}_max"]) - input_arrival
        low, high = max(low, EARLIEST), max(high, EARLIEST)
        parameters[f"delay{index}"] = 0.0
        time = (f"agg_on * (max(free * tau + (1 - free) * min(max(tau, {low:.3f}p), {high:.3f}p), {EARLIEST:.0f}p)"
                f" - delay{index}) + (1 - agg_on) * 5n")
        driver = row["driver"]
        out_slew = float(row[f"{aggressor_edge}_slew"] or 20.0)
        rising = aggressor_edge == "rise"
        settled = None
        if row["kind"] == "cell" and cells.need(row["cell"]):
            input_pin = row[f"{aggressor_edge}_input"]
            input_edge = row[f"{aggressor_edge}_input_edge"]
            port = input_pin.rsplit("/", 1)[-1] if input_pin else ""
            driver_port = driver.rsplit("/", 1)[1]
            if port:
                settled = sensitize(liberty, row["cell"], port, driver_port, aggressor_edge, input_edge)
        if settled:
            slew = float(row[f"{aggressor_edge}_input_slew"] or out_slew)
            connections = {name: tie(value) for name, value in settled["fixed"].items()}
            connections[driver_port] = spice(driver)
            connections[port] = f"a{index}_in"
            lines, extra = driver_sources(f"a{index}", f"a{index}_in", settled,
                                          settled["input_edge"] == "rise", time, slew)
            connections.update(extra)
            sources.extend(lines)
            instance(f"a{index}_driver", row["cell"], connections)
            measures.append((f"a{index}", f"a{index}_in", settled["input_edge"], spice(driver)))
            kind = "cell"
        else:
            # Drive a port, a block's pin or an unsupported cell with an ideal edge
            ideal += 1
            node = spice(driver) if driver else None
            if node is None:
                fail(f"aggressor {net} has no driver")
            full = out_slew / 0.8
            first, second = (0.0, voltage) if rising else (voltage, 0.0)
            sources.append(
                f"va{index}_ideal {node} 0 pwl(0 {first} {{({time}) - {full / 2:.3f}p}} {first} "
                f"{{({time}) + {full / 2:.3f}p}} {second})")
            measures.append((f"a{index}", None, None, node))
            kind = "ideal"
        for pin, direction, cell in spef.connections[net]:
            if direction != "I" or pin == driver:
                continue
            port = pin.rsplit("/", 1)[-1]
            capacitance = liberty.pin_capacitance(cell, port) if cell else 0.0
            if capacitance is None:
                capacitance = 0.0
            if capacitance > 0:
                elements.append(f"c{len(elements)} {spice(pin)} 0 {capacitance:.6g}f")
        window_rows.append({"net": net, "coupling_ff": float(row["coupling_ff"]), "driver": driver,
                            "cell": row["cell"], "kind": kind, "window_ps": [low, high]})

    # Write the cells and the deck
    cells.write(used_cells, os.path.join(arguments.out, "cells.sp"))
    models = os.path.join(arguments.models, f"7nm_{arguments.corner}.pm")
    if not os.path.isfile(models):
        fail(f"no models {models}")
    delay_on = float(stage["delay_on"])
    slew_out = float(stage["output_slew"])
    stop = START + max(2.0 * delay_on + 2.0 * slew_out, 600.0)
    half = voltage / 2
    victim_out = spice(driver_pin)
    receiver_node = receiver_nodes[receiver]
    victim_rise = victim_edge == "rise"
    receiver_edge = "rise" if victim_rise else "fall"
    input_edge_name = "rise" if input_rise else "fall"

    # Take currents to 0.1 nA, since the compact model's currents carry
    # noise near the default 1 pA that cost ten times the Newton steps.
    deck = [f"* Victim {victim}, driver {driver_pin} ({driver_cell}), receiver {receiver}",
            f".include {models}",
            ".include cells.sp",
            f".temp {liberty.temperature:g}",
            ".options klu abstol=1e-10",
            ".param " + " ".join(f"{name}={value:g}" + ("p" if name.startswith(("tau", "delay")) else "")
                                  for name, value in parameters.items()),
            f"vsupply vdd 0 {voltage}"]
    deck += sources + instances + elements
    control = [".control", "set noaskquit", "option numdgt=7"]
    sweep = f"tran 1p {stop:.0f}p"

    # Run one point, moving the aggressors' time a little where a run stops
    # short. A breakpoint of one ramp can make the solver give up on a step
    # (timestep too small), and a shift of a fraction of a ps clears it.
    def run_at(aim):
        lines = [f"let tau_now = {aim}", 'set tau_text = "$&tau_now"', "alterparam tau = $tau_text", "reset", sweep]
        for shift in (0.37, 0.71):
            lines += ["let reached = time[length(time) - 1]", f"if reached < {stop - 1:.0f}e-12",
                      f"  let tau_now = $tau_text + {shift}e-12", '  set tau_text = "$&tau_now"',
                      "  alterparam tau = $tau_text", "  reset", f"  {sweep}", "end"]
        return lines

    def victim_measures(label, aim):
        return [
            f"meas tran tin when v(victim_in)={half} {input_edge_name}=LAST from={START - 100:.0f}p",
            f"meas tran tout when v({victim_out})={half} {receiver_edge}=LAST from={START - 100:.0f}p",
            f"meas tran trcv when v({receiver_node})={half} {receiver_edge}=LAST from={START - 100:.0f}p",
            f"echo RESULT {label} tau={aim} tin=$&tin tout=$&tout trcv=$&trcv",
        ]

    def aggressor_measure(label, output_node):
        return f"meas tran {label}_out when v({output_node})={half} {aggressor_edge}=LAST from={EARLIEST - 50:.0f}p"

    # Time the victim with its neighbours still
    control += [sweep] + victim_measures("quiet", 0)
    control += ['set quiet_tout = "$&tout"', 'set quiet_trcv = "$&trcv"']

    # Time each aggressor's driver alone, with the victim still
    control += ["alterparam vic_on = 0", "alterparam agg_on = 1", "alterparam free = 1"] + run_at(f"{START}e-12")
    for label, input_node_name, input_edge, output_node in measures:
        control.append(aggressor_measure(label, output_node))
        if input_node_name:
            control.append(f"meas tran {label}_in when v({input_node_name})={half} {input_edge}=LAST "
                           f"from={EARLIEST - 50:.0f}p")
            control.append(f"let {label}_delay = {label}_out - {label}_in")
        else:
            control.append(f"let {label}_delay = 0")
        control.append(f"alterparam delay{label[1:]} = $&{label}_delay")
        control.append(f"echo RESULT aggressor {label} delay=$&{label}_delay")

    # Sweep the aggressors' common edge across the victim's edge
    # Each aggressor switches at the sweep's time where its window allows,
    # else at the nearer end of its window. A second sweep lets every
    # aggressor switch at the sweep's time, whatever its window. Each sweep
    # then halves and quarters its step on both sides of its latest
    # receiver edge.
    control += ["alterparam vic_on = 1",
                f"let step = ($quiet_trcv - $quiet_tout + {2 * slew_out:.3f}e-12) / {SWEEP_POINTS - 1}",
                'set step_text = "$&step"']
    for alignment, free in (("windows", 0), ("aligned", 1)):
        control += [f"alterparam free = {free}", 'set best_trcv = "0"', 'set best_tau = "0"']
        points = [f"$quiet_tout - {slew_out:.3f}e-12 + {point} * $step_text" for point in range(SWEEP_POINTS)]
        points += [f"$best_tau + {fraction} * $step_text" for fraction in (-0.5, -0.25, 0.25, 0.5)]
        for point, aim in enumerate(points):
            label = f"{alignment} {point}"
            control += run_at(aim)
            control += victim_measures(label, "$tau_text")
            for measure, _, _, output_node in measures:
                control.append(aggressor_measure(measure, output_node))
            control.append(f"echo RESULT edges {label} " + " ".join(f"{measure}=$&{measure}_out"
                                                                     for measure, *_ in measures))
            if point < SWEEP_POINTS:
                control += ["if trcv > $best_trcv", '  set best_trcv = "$&trcv"', '  set best_tau = "$tau_text"', "end"]
    control += ["quit", ".endc", ".end"]

    with open(os.path.join(arguments.out, "victim.cir"), "w") as handle:
        handle.write("\n".join(deck + control) + "\n")
    # Load the compact model and keep ngspice to one thread
    with open(os.path.join(arguments.out, ".spiceinit"), "w") as handle:
        handle.write(f"set num_threads=1\nosdi {arguments.osdi}\n")
    facts = {
        "level": stage["level"], "victim": victim, "driver": driver_pin, "cell": driver_cell,
        "receiver": receiver, "receiver_cell": stage["receiver_cell"],
        "input_edge": stage["input_edge"], "output_edge": victim_edge,
        "length_um": float(stage["length_um"]), "delay_off_ps": float(stage["delay_off"]),
        "delay_on_ps": delay_on, "coupling_delay_ps": float(stage["coupling_delay"]),
        "total_ff": victim_total, "coupling_ff": victim_coupling, "coupling_grounded_ff": grounded_rest,
        "aggressors": window_rows, "quiet_neighbours": len(quiet), "ideal_drivers": ideal,
        "voltage": voltage, "temperature": liberty.temperature, "corner": arguments.corner,
        "spef": arguments.spef, "stop_ps": stop, "start_ps": START,
        "earliest_ps": EARLIEST, "runs_per_sweep": SWEEP_POINTS + 4,
    }
    with open(os.path.join(arguments.out, "victim.json"), "w") as handle:
        json.dump(facts, handle, indent=1)
    print(f"victims: deck for {victim} in {arguments.out}, {len(aggressors)} aggressors "
          f"({ideal} with ideal edges), {len(quiet)} neighbours grounded")


def main():
    parser = argparse.ArgumentParser(description="Write the ngspice deck of one coupled victim")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--aggressors", required=True)
    parser.add_argument("--victim", required=True)
    parser.add_argument("--endpoint", default="")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--osdi", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--smallest", type=float, default=0.002)
    parser.add_argument("--most", type=int, default=80)
    parser.add_argument("--out", required=True)
    build_deck(parser.parse_args())


if __name__ == "__main__":
    main()
