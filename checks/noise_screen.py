#!/usr/bin/env python3
# Noise screen

import argparse
import collections
import fnmatch
import gzip
import os
import re
import sys
import time

CORNERS = ("SS", "FF")
CLASSES = ("reset", "clock", "test mode", "partition input", "crossing")
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")


class ScreenError(Exception):
    pass


def progress(message):
    print(f"noise: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise ScreenError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        return self.pins.get(re.sub(r"\[\d+\]$", "", name))


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.capacitance = 0.0
        self.clock = False
        self.function = None


BRACE = re.compile(r"[{}]")
HEADER = re.compile(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*$")
ATTRIBUTE = re.compile(r"\b(direction|capacitance|rise_capacitance|fall_capacitance|clock|function|"
                       r"clock_gating_integrated_cell)\s*:\s*\"?([^;\"]+)\"?\s*;")
KEPT_GROUPS = ("pin", "bus", "ff", "latch", "statetable", "memory")


def block_end(text, start, end):
    depth = 0
    for brace in BRACE.finditer(text, start, end):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise ScreenError("unbalanced braces in a Liberty file")


def read_liberty(path, cells):
    with open_text(path) as handle:
        text = handle.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        raise ScreenError(f"no capacitive_load_unit in {path}")
    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()]
    count = 0
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text):
        end = block_end(text, match.end() - 1, len(text))
        cell = Cell(match.group(1))
        read_cell_body(text, match.end(), end - 1, cell, scale)
        cells[cell.name] = cell
        count += 1
    if count == 0:
        raise ScreenError(f"no cell in {path}")
    return count


def read_cell_body(text, start, end, cell, scale):
    # Keep the attributes of the cell, its pins and buses, and skip timing,
    # power and test groups, which carry capacitances of their own
    stack = [("cell", cell)]
    position = start
    while position < end:
        brace = BRACE.search(text, position, end)
        stop = brace.start() if brace else end
        segment = text[position:stop]
        header = HEADER.search(segment) if brace and brace.group() == "{" else None
        attributes = segment[:header.start()] if header else segment
        kind, target = stack[-1]
        for attribute in ATTRIBUTE.finditer(attributes):
            name, value = attribute.group(1), attribute.group(2).strip()
            if kind in ("pin", "bus"):
                apply_attribute(target, name, value, scale)
            elif kind == "cell" and name == "clock_gating_integrated_cell":
                cell.clock_gate = True
        if not brace:
            break
        if brace.group() == "}":
            stack.pop()
            position = brace.end()
            continue
        group = header.group(1) if header else ""
        if group not in KEPT_GROUPS:
            position = block_end(text, brace.start(), end)
            continue
        if group in ("pin", "bus"):
            pin = Pin(header.group(2).strip())
            if kind == "bus":
                pin.direction, pin.capacitance, pin.clock = target.direction, target.capacitance, target.clock
            cell.pins[pin.name] = pin
            stack.append((group, pin))
        else:
            if group in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif group == "memory":
                cell.memory = True
            stack.append((group, None))
        position = brace.end()


def apply_attribute(pin, name, value, scale):
    if name == "direction":
        pin.direction = value
    elif name in ("capacitance", "rise_capacitance", "fall_capacitance"):
        pin.capacitance = max(pin.capacitance, float(value) * scale)
    elif name == "clock":
        pin.clock = value == "true"
    elif name == "function":
        pin.function = value.replace(" ", "")


def cell_role(cell):
    outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
    inputs = [pin for pin in cell.pins.values() if pin.direction == "input"]
    if cell.sequential or cell.clock_gate or len(outputs) != 1 or len(inputs) != 1:
        return None
    function = outputs[0].function or ""
    source = inputs[0].name
    if function in (source, f"({source})"):
        return "buffer"
    if function in (f"!{source}", f"(!{source})", f"!({source})"):
        return "inverter"
    return None


# Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def read_verilog(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+\s|\w+)(.*?)\bendmodule\b", text, re.S):
        module = Module(plain(match.group(1).strip()))
        read_module(match.group(2), module)
        modules[module.name] = module
    if not modules:
        raise ScreenError(f"no module in {path}")
    return modules


def read_module(body, module):
    statements = split_statements(body)
    for statement in statements[1:]:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [plain(name.strip()) for name in declaration.group(5).split(",") if name.strip()]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    module.widths[name] = (high, low)
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not alias:
                raise ScreenError(f"unparsed assignment: {statement[:80]}")
            module.aliases.append((net_name(alias.group(1)), net_name(alias.group(2))))
        else:
            read_instance(statement, module)


def split_statements(body):
    statements = []
    current = []
    for piece in re.split(r"(\\\S+\s|;)", body):
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        elif piece:
            current.append(piece)
    return statements


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", text):
        return None
    return plain(re.sub(r"\s+", "", text) if not text.startswith("\\") else text)


INSTANCE = re.compile(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


def read_instance(statement, module):
    match = INSTANCE.match(statement)
    if not match:
        raise ScreenError(f"unparsed statement: {statement[:80]}")
    cell = plain(match.group(1))
    name = plain(match.group(2))
    connections = {}
    for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
        value = value.strip()
        if value.startswith("{"):
            connections[pin] = [net_name(item) for item in split_concatenation(value[1:-1])]
        elif value:
            connections[pin] = [net_name(value)]
    module.instances[name] = (cell, connections)


def split_concatenation(text):
    items = []
    current = ""
    for piece in re.split(r"(\\\S+\s|,)", text):
        if piece == ",":
            items.append(current)
            current = ""
        else:
            current += piece
    items.append(current)
    return [item.strip() for item in items if item.strip()]


# Connectivity of one level

class Level:
    def __init__(self, name, module, submodules, cells):
        self.name = name
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.instance_nets = {}
        self.instance_cells = {}
        self.port_nets = {}
        alias = {}
        for left, right in module.aliases:
            if left and right:
                alias[left] = right

        def resolve(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net

        for port, direction in module.ports.items():
            for bit in bits(port, module.widths):
                net = resolve(bit)
                self.port_nets[bit] = net
                if direction == "input":
                    self.drivers[net] = ("port", bit, None)
                else:
                    self.loads[net].append(("port", bit, None))
        missing = set()
        for name, (cell_name, connections) in module.instances.items():
            self.instance_cells[name] = cell_name
            pins = {}
            if cell_name in submodules:
                sub = submodules[cell_name]
                for pin, nets in connections.items():
                    pin_bits = bits(pin, sub.widths)
                    if len(pin_bits) != len(nets):
                        raise ScreenError(f"{name}.{pin}: {len(nets)} nets for {len(pin_bits)} bits")
                    for bit, net in zip(pin_bits, nets):
                        if net is None:
                            continue
                        net = resolve(net)
                        pins[bit] = net
                        if sub.ports.get(pin) == "output":
                            self.drivers[net] = ("block", name, bit)
                        else:
                            self.loads[net].append(("block", name, bit))
            else:
                cell = cells.get(cell_name)
                if cell is None:
                    missing.add(cell_name)
                    continue
                for pin, nets in connections.items():
                    # A memory's bus pin takes its bits from the most
                    # significant down
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                    for bit, net in zip(pin_bits, nets):
                        if net is None:
                            continue
                        net = resolve(net)
                        pins[bit] = net
                        library_pin = cell.pin(bit)
                        if library_pin is None:
                            raise ScreenError(f"{cell_name} has no pin {bit} ({name})")
                        if library_pin.direction == "output":
                            self.drivers[net] = ("cell", name, bit)
                        elif library_pin.direction in ("input", "inout"):
                            self.loads[net].append(("cell", name, bit))
            self.instance_nets[name] = pins
        # Cells without a timing model are fill, taps and decaps only
        unexplained = sorted(cell for cell in missing if not re.match(r"(TAPCELL|FILLER|DECAP)", cell))
        if unexplained:
            raise ScreenError(f"{self.name}: no Liberty view of {', '.join(unexplained)}")

    def cell(self, instance):
        return self.cells.get(self.instance_cells.get(instance))

    def output_net(self, instance):
        cell = self.cell(instance)
        if cell is None:
            return None
        for pin, net in self.instance_nets[instance].items():
            library_pin = cell.pin(pin)
            if library_pin is not None and library_pin.direction == "output":
                return net
        return None

    def tree(self, start):
        # Nets reached from start through buffers and inverters
        found = []
        queue = collections.deque([start])
        seen = {start}
        while queue:
            net = queue.popleft()
            found.append(net)
            for kind, instance, pin in self.loads.get(net, ()):
                if kind != "cell":
                    continue
                if cell_role(self.cell(instance)) in ("buffer", "inverter"):
                    following = self.output_net(instance)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found


def bits(name, widths):
    if name not in widths:
        return [name]
    high, low = widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Parasitics

class Parasitics:
    def __init__(self, path):
        self.path = path
        self.ground = {}
        self.coupling = {}
        self.partners = {}
        self.lines = 0
        read_spef(path, self)

    def has(self, net):
        return net in self.ground


def read_spef(path, spef):
    names = {}
    scale = None
    section = None
    net = None
    partners = None
    start = time.time()
    with open_text(path) as handle:
        for line in handle:
            spef.lines += 1
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            word = fields[0]
            if word == "*D_NET":
                if scale is None:
                    raise ScreenError(f"{path}: no *C_UNIT before the first net")
                net = plain(names.get(fields[1], fields[1]))
                spef.ground[net] = 0.0
                spef.coupling[net] = 0.0
                partners = collections.defaultdict(float)
                spef.partners[net] = partners
                section = None
                continue
            if net is not None:
                if word == "*END":
                    net = None
                    section = None
                elif word in ("*CONN", "*CAP", "*RES"):
                    section = word
                elif section == "*CAP" and word.isdigit() and len(fields) == 3:
                    spef.ground[net] += float(fields[2]) * scale
                elif section == "*CAP" and word.isdigit() and len(fields) == 4:
                    value = float(fields[3]) * scale
                    spef.coupling[net] += value
                    first, second = node_net(fields[1], names), node_net(fields[2], names)
                    partners[second if first == net else first] += value
                elif section == "*RES" and word.isdigit() and len(fields) == 4 and is_number(fields[3]):
                    pass
                elif section == "*CONN" and word in ("*P", "*I") and len(fields) >= 3:
                    pass
                else:
                    raise ScreenError(f"{path}:{spef.lines}: unparsed line in {net}: {line.strip()}")
                continue
            if word == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif word == "*NAME_MAP":
                section = "names"
            elif section == "names" and word[1:].isdigit() and len(fields) == 2:
                names[word] = fields[1]
            elif word.startswith("*"):
                section = word
            elif section not in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                raise ScreenError(f"{path}:{spef.lines}: unparsed line: {line.strip()}")
    if not spef.ground:
        raise ScreenError(f"{path}: no net with parasitics")
    progress(f"read {len(spef.ground)} nets of {path} in {time.time() - start:.0f} s")


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def node_net(node, names):
    # A node is net:index, or instance:pin, whose net the netlist gives
    head, _, tail = node.rpartition(":")
    if not head:
        return plain(names.get(node, node))
    name = plain(names.get(head, head))
    if tail.isdigit():
        return name
    return ("pin", name, tail)


# Routed lengths from DEF

def route_lengths(path, wanted):
    lengths = {}
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    begin = text.find("\nNETS ")
    finish = text.find("\nEND NETS", begin)
    if not units or begin < 0 or finish < 0:
        raise ScreenError(f"{path}: no NETS section")
    scale = float(units.group(1))
    for statement in text[begin:finish].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = plain(head.group(1))
        if name not in wanted:
            continue
        total = 0.0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    total += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
        lengths[name] = total / scale
    return lengths


# Classes

# Seeds of the classes by level: ports and the registers or cells whose
# output trees belong to the class. Each seed must match.
SEEDS = {
    "top": {
        "reset": {
            "ports": ["rst_n", "trst_n"],
            "cells": [r"u_reset_sync\.release_(first|second)\$", r"u_reset_sync\.u_bypass",
                      r"part_rst_n\[\d+\]\$", r"unit_rst_n\[\d+\]\$"],
        },
        "test mode": {
            "ports": ["scan_en", "scan_mode"],
            "cells": [r"u_tap\.instruction\[\d+\]\$", r"u_mbist\.bist_run\$", r".*\.u_collar\.test_active\$"],
        },
    },
    "part": {
        "reset": {"ports": ["rst_n"], "cells": []},
        "test mode": {
            "ports": ["scan_en", "bist_run"],
            "cells": [r"test_run\$", r".*\.u_collar\.test_active\$"],
        },
    },
}
CLOCK_PORTS = {"top": ["clk", "tck"], "part": ["clk"]}


def seeded_nets(level, seeds):
    nets = {}
    for port in seeds["ports"]:
        net = level.port_nets.get(port)
        if net is None:
            raise ScreenError(f"{level.name}: no port {port}")
        for member in level.tree(net):
            nets.setdefault(member, port)
    for pattern in seeds["cells"]:
        matched = [name for name in level.instance_nets if re.match(pattern, name)]
        if not matched:
            raise ScreenError(f"{level.name}: no cell matches {pattern}")
        for name in matched:
            net = level.output_net(name)
            if net is None:
                raise ScreenError(f"{level.name}: {name} has no output net")
            for member in level.tree(net):
                nets.setdefault(member, name.split("$")[0])
    return nets


def clock_trees(level):
    # Nets of each clock tree, through buffers, inverters and clock gates,
    # and the root that clocks each register
    nets = {}
    domains = {}
    for root in CLOCK_PORTS[level.name]:
        start = level.port_nets.get(root)
        if start is None:
            raise ScreenError(f"{level.name}: no clock port {root}")
        queue = collections.deque([start])
        nets[start] = root
        while queue:
            net = queue.popleft()
            for kind, instance, pin in level.loads.get(net, ()):
                if kind == "block":
                    domains[instance] = root
                    continue
                if kind != "cell":
                    continue
                cell = level.cell(instance)
                library_pin = cell.pin(pin)
                following = None
                if cell_role(cell) in ("buffer", "inverter"):
                    following = level.output_net(instance)
                elif cell.clock_gate and library_pin.clock:
                    following = level.output_net(instance)
                elif library_pin.clock:
                    domains[instance] = root
                if following is not None and following not in nets:
                    nets[following] = root
                    queue.append(following)
    return nets, domains


def is_register(cell):
    return not cell.clock_gate and (cell.sequential or any(pin.clock for pin in cell.pins.values()))


def data_pins(cell):
    # Pins that capture data in functional mode: not the clock, scan or
    # asynchronous set and reset pins
    return [pin.name for pin in cell.pins.values()
            if pin.direction == "input" and not pin.clock
            and pin.name not in ("SE", "SI", "RESETN", "SETN", "RESETn", "SETn")]


def crossing_nets(level, domains):
    # Nets on every path from a register of one clock into a register of
    # the other, through logic, found from the netlist alone
    memo = {}

    def launches(net, capture_domain, depth):
        key = (net, capture_domain)
        if key in memo:
            return memo[key]
        memo[key] = set()
        driver = level.drivers.get(net)
        found = set()
        if driver is not None and driver[0] in ("cell", "block") and depth < 16:
            instance = driver[1]
            cell = level.cell(instance)
            if driver[0] == "block" or is_register(cell):
                domain = domains.get(instance)
                if domain is not None and domain != capture_domain:
                    found.add(instance)
            elif not cell.clock_gate:
                for pin, source in level.instance_nets[instance].items():
                    library_pin = cell.pin(pin)
                    if library_pin is not None and library_pin.direction == "input":
                        found |= launches(source, capture_domain, depth + 1)
        memo[key] = found
        return found

    nets = {}
    pairs = set()
    for instance, domain in domains.items():
        cell = level.cell(instance)
        if cell is None or not is_register(cell):
            continue
        for pin in data_pins(cell):
            start = level.instance_nets[instance].get(pin)
            if start is None or not launches(start, domain, 0):
                continue
            stack = [start]
            while stack:
                net = stack.pop()
                sources = launches(net, domain, 0)
                if not sources or net in nets and instance in nets[net][1]:
                    continue
                entry = nets.setdefault(net, (set(), set()))
                entry[0].update(sources)
                entry[1].add(instance)
                for source in sources:
                    pairs.add((source, instance))
                driver = level.drivers.get(net)
                if driver and driver[0] == "cell" and not is_register(level.cell(driver[1])):
                    for input_pin, source_net in level.instance_nets[driver[1]].items():
                        if level.cell(driver[1]).pin(input_pin).direction == "input":
                            stack.append(source_net)
    return nets, pairs


def signoff_crossings(path):
    # Registers that sign-off's crossing report names, functional mode
    if not os.path.isfile(path):
        raise ScreenError(f"missing crossing report {path}")
    pairs = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["mode", "from", "clock", "to", "clock"]:
            raise ScreenError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise ScreenError(f"{path}:{number}: unparsed line")
            if fields[0] == "func" and fields[2] != "asynchronous":
                pairs.add((fields[1], fields[3]))
    if not pairs:
        raise ScreenError(f"{path}: no crossing in functional mode")
    return pairs


def register_base(instance):
    return instance.split("$")[0]


# Screened nets

class Entry:
    def __init__(self, key, pieces):
        self.key = key
        self.pieces = pieces
        self.classes = {}
        self.length = None

    def name(self):
        head = self.pieces[0]
        text = head[1] if head[0] == "top" else f"sfe_part/{head[1]}"
        joined = [f"{part}/{net}" for _, net, part in self.pieces[1:]]
        return text if not joined else f"{text} ({', '.join(joined)})"


def joined_pieces(top, part, net):
    pieces = [("top", net, None)]
    ends = list(top.loads.get(net, ()))
    if net in top.drivers:
        ends.append(top.drivers[net])
    for kind, instance, bit in ends:
        if kind == "block":
            port_net = part.port_nets.get(bit)
            if port_net is None:
                raise ScreenError(f"sfe_part has no port {bit} ({instance})")
            pieces.append(("part", port_net, instance))
    return pieces


def pin_load(level, net, cells):
    total = 0.0
    for kind, instance, pin in level.loads.get(net, ()):
        if kind != "cell":
            continue
        cell = cells.get(level.instance_cells[instance])
        if cell is None or cell.pin(pin) is None:
            raise ScreenError(f"no Liberty pin {level.instance_cells[instance]}/{pin} at this corner")
        total += cell.pin(pin).capacitance
    return total


def partner_name(levels, level_name, partner):
    if isinstance(partner, tuple):
        _, instance, pin = partner
        return levels[level_name].instance_nets.get(instance, {}).get(pin, f"{instance}/{pin}")
    return partner


def measure(entry, levels, parasitics, cells, corner):
    ground = coupling = pins = 0.0
    partners = collections.defaultdict(float)
    for level_name, net, part in entry.pieces:
        spef = parasitics[level_name][corner]
        if not spef.has(net):
            raise ScreenError(f"{level_name}: no parasitics for net {net} in {spef.path}")
        ground += spef.ground[net]
        coupling += spef.coupling[net]
        pins += pin_load(levels[level_name], net, cells[corner])
        for other, value in spef.partners[net].items():
            label = partner_name(levels, level_name, other)
            partners[label if level_name == "top" else f"{part or 'sfe_part'}/{label}"] += value
    total = ground + coupling + pins
    worst = max(partners.items(), key=lambda item: item[1]) if partners else ("", 0.0)
    return {"ground": ground, "coupling": coupling, "pins": pins, "total": total,
            "share": coupling / total if total > 0 else 0.0, "aggressor": worst[0], "aggressor_ff": worst[1]}


def driver_text(levels, entry):
    level_name, net, _ = entry.pieces[0]
    level = levels[level_name]
    driver = level.drivers.get(net)
    if driver is None:
        return "none"
    kind, instance, pin = driver
    if kind == "port":
        return f"port {instance}"
    if kind == "block":
        return f"{instance}/{pin}"
    return f"{level.instance_cells[instance]} {instance}"


# Threshold and cures

def read_threshold(path):
    if not os.path.isfile(path):
        raise ScreenError(f"missing threshold file {path}")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "threshold" and len(fields) == 3 and fields[1] in CORNERS:
                values[fields[1]] = float(fields[2])
            elif fields[0] == "limit" and len(fields) == 2:
                values["limit"] = float(fields[1])
            elif fields[0] != "corner" and fields[0] not in CORNERS:
                raise ScreenError(f"{path}:{number}: unparsed line")
    for key in CORNERS + ("limit",):
        if key not in values:
            raise ScreenError(f"{path}: no {key} threshold")
    if abs(values["limit"] - min(values[corner] for corner in CORNERS)) > 1e-9:
        raise ScreenError(f"{path}: the limit is not the smaller corner threshold")
    return values


def read_margins(path):
    # Receiver pins whose noise margin the threshold was derived from
    if not os.path.isfile(path):
        raise ScreenError(f"missing margin table {path}")
    covered = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("cell\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in CORNERS:
                raise ScreenError(f"{path}:{number}: unparsed line")
            covered.add((fields[0], fields[1].upper()))
    return covered


def read_cures(path):
    if not os.path.isfile(path):
        raise ScreenError(f"missing cure list {path}")
    cures = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "class", "cure", "reason"]:
            raise ScreenError(f"{path}: the header must be net, class, cure, reason")
        for number, line in enumerate(handle, 2):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields) or fields[1] not in CLASSES:
                raise ScreenError(f"{path}:{number}: unparsed cure line")
            cures.append({"pattern": fields[0], "class": fields[1], "cure": fields[2], "reason": fields[3],
                          "used": False})
    return cures


def listed_cure(cures, entry, class_name):
    names = [entry.name(), entry.pieces[0][1]]
    for cure in cures:
        if cure["class"] == class_name and any(fnmatch.fnmatchcase(name, cure["pattern"]) for name in names):
            cure["used"] = True
            return cure
    return None


# Screen

# A port register stands in the 14 um strip beside its partition, 2 um off
# the edge, and reaches any pin of the partition's 57.888 um inner edge
# within 16 + 57.888 um. A longer top wire comes from beyond the strip.
LONG_WIRE_UM = 74.0


def build_entries(levels, clocks, crossings, lengths):
    top, part = levels["top"], levels["part"]
    entries = {}

    def add(key, pieces, class_name, source):
        entry = entries.get(key)
        if entry is None:
            entry = entries[key] = Entry(key, pieces)
        entry.classes.setdefault(class_name, source)

    def add_net(level_name, net, class_name, source):
        if level_name == "top":
            add(("top", net), joined_pieces(top, part, net), class_name, source)
            return
        port = [bit for bit, port_net in part.port_nets.items() if port_net == net]
        if not port:
            add(("part", net), [("part", net, None)], class_name, source)
            return
        # A partition port net is screened with the top net of each copy
        for instance in PARTS:
            top_net = top.instance_nets.get(instance, {}).get(port[0])
            if top_net is None:
                raise ScreenError(f"the top does not connect {instance}/{port[0]}")
            add(("top", top_net), joined_pieces(top, part, top_net), class_name, f"{instance}/{port[0]}")

    for level_name in ("top", "part"):
        for class_name, seeds in SEEDS[level_name].items():
            for net, source in seeded_nets(levels[level_name], seeds).items():
                add_net(level_name, net, class_name, source)
        for net, root in clocks[level_name].items():
            add_net(level_name, net, "clock", root)
    for net, (sources, captures) in crossings.items():
        label = ", ".join(sorted(register_base(name) for name in sources | captures))
        add_net("top", net, "crossing", label)
    for net, length in lengths.items():
        if length > LONG_WIRE_UM:
            add_net("top", net, "partition input", f"{length:.1f} um")
            entries[("top", net)].length = length
    return entries


def main():
    parser = argparse.ArgumentParser(description="Noise screen of the nets that must not glitch")
    parser.add_argument("--part", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--threshold", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--cures", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    threshold = read_threshold(args.threshold)
    limit = threshold["limit"]
    cures = read_cures(args.cures)
    progress(f"threshold {threshold['SS']:.3f} at SS and {threshold['FF']:.3f} at FF, so {limit:.3f} holds; "
             f"{len(cures)} listed cures")

    # Read the libraries of each corner
    cells = {}
    for corner, libraries in (("SS", args.slow_libs), ("FF", args.fast_libs)):
        cells[corner] = {}
        for path in libraries.split():
            read_liberty(path, cells[corner])
        progress(f"{len(cells[corner])} cells at {corner}")

    # Read both levels
    folders = {"part": args.part, "top": args.top}
    modules = {}
    for level_name, folder in folders.items():
        modules[level_name] = read_verilog(os.path.join(folder, "layout", "final.v"))
    part_module = modules["part"].get("sfe_part")
    top_module = modules["top"].get("sfe_top")
    if part_module is None or top_module is None:
        raise ScreenError("the netlists must hold sfe_part and sfe_top")
    levels = {
        "part": Level("part", part_module, {}, cells["SS"]),
        "top": Level("top", top_module, {"sfe_part": part_module}, cells["SS"]),
    }
    for instance in PARTS:
        if top_module.instances.get(instance, ("",))[0] != "sfe_part":
            raise ScreenError(f"the top has no partition {instance}")
    progress(f"netlists: partition {len(part_module.instances)} cells, top {len(top_module.instances)} cells")

    parasitics = {}
    for level_name, folder in folders.items():
        parasitics[level_name] = {}
        for corner in CORNERS:
            parasitics[level_name][corner] = Parasitics(os.path.join(folder, "parasitics", f"{corner}.spef"))

    # Find the classes
    clocks = {}
    domains = {}
    for level_name in ("top", "part"):
        clocks[level_name], domains[level_name] = clock_trees(levels[level_name])
    crossings, pairs = crossing_nets(levels["top"], domains["top"])
    found = {(register_base(source), register_base(capture)) for source, capture in pairs}
    reported = signoff_crossings(os.path.join(args.top, "crossings", "crossings.tsv"))
    missed = sorted(reported - found)
    for source, capture in sorted(found):
        progress(f"crossing {source} -> {capture}" + ("" if (source, capture) in reported else " (not in sign-off's report)"))
    if missed:
        raise ScreenError("crossings of sign-off's report not found in the netlist: "
                          + ", ".join(f"{source} -> {capture}" for source, capture in missed))

    inputs = {}
    for instance in PARTS:
        for bit, net in levels["top"].instance_nets[instance].items():
            if part_module.ports.get(re.sub(r"\[\d+\]$", "", bit)) == "input":
                inputs[net] = bit
    lengths = route_lengths(os.path.join(args.top, "layout", "final.def"), set(inputs))
    unrouted = sorted(set(inputs) - set(lengths))
    if unrouted:
        raise ScreenError(f"no route in the top's DEF for {len(unrouted)} partition input nets, "
                          f"such as {unrouted[0]}")
    entries = build_entries(levels, clocks, crossings, lengths)
    for entry in entries.values():
        if entry.length is None and entry.pieces[0][0] == "top" and entry.pieces[0][1] in lengths:
            entry.length = lengths[entry.pieces[0][1]]

    # Nets without a receiver can't pass a glitch on and have no wire
    idle = [entry for entry in entries.values()
            if not any(levels[level_name].loads.get(net) for level_name, net, _ in entry.pieces)]
    for entry in idle:
        del entries[entry.key]
    if idle:
        progress(f"{len(idle)} nets without a receiver are left out, such as {idle[0].name()}")

    # Judge every screened net at both corners
    rows = []
    failures = []
    for entry in sorted(entries.values(), key=lambda item: item.name()):
        for corner in CORNERS:
            figures = measure(entry, levels, parasitics, cells, corner)
            for class_name, source in entry.classes.items():
                verdict = "pass"
                if figures["share"] > limit:
                    verdict = "over"
                elif class_name == "crossing" and figures["share"] > 0.9 * limit:
                    verdict = "within a tenth"
                cure = listed_cure(cures, entry, class_name) if verdict != "pass" else None
                if cure is not None:
                    verdict += ", cured"
                elif verdict != "pass":
                    failures.append((class_name, corner, entry.name(), figures["share"], verdict))
                rows.append({"level": "part" if entry.key[0] == "part" else "top", "class": class_name,
                             "net": entry.name(), "source": source, "corner": corner, "verdict": verdict,
                             "driver": driver_text(levels, entry), "cure": cure["cure"] if cure else "",
                             "length": entry.length, **figures})
    write_rows(os.path.join(args.out, "nets.tsv"), rows)
    receivers = receiver_pins(entries, levels)
    write_receivers(os.path.join(args.out, "receivers.tsv"), receivers)
    # Every receiver pin needs a margin in the threshold's derivation, but
    # for the memories, which have no transistor view
    covered = read_margins(args.margins)
    missing = [(cell, pin) for cell, pin in receivers if (cell, pin.upper()) not in covered]
    memories = sorted(f"{cell} {pin}" for cell, pin in missing if cells["SS"][cell].memory)
    uncovered = sorted(f"{cell} {pin}" for cell, pin in missing if not cells["SS"][cell].memory)
    summary = summarize(rows, limit)
    write_summary(os.path.join(args.out, "classes.tsv"), summary)

    # Report the classes, then every failure
    lines = [f"threshold {limit:.2f} (SS {threshold['SS']:.2f}, FF {threshold['FF']:.2f}), "
             f"crossings from {0.9 * limit:.3f}",
             f"{'level':5}  {'class':15}  {'corner':6}  {'nets':>5}  {'worst':>6}  {'over':>5}  {'tenth':>5}  worst net"]
    for (level_name, class_name, corner), item in sorted(summary.items()):
        lines.append(f"{level_name:5}  {class_name:15}  {corner:6}  {item['count']:5d}  {item['worst']:6.3f}  "
                     f"{item['over']:5d}  {item['tenth']:5d}  {item['worst_net']}")
    failed = []
    for level_name in ("top", "part"):
        expected = CLASSES if level_name == "top" else ("reset", "clock", "test mode")
        for class_name in expected:
            for corner in CORNERS:
                if (level_name, class_name, corner) not in summary:
                    failed.append(f"FAIL  {level_name} {class_name} {corner}: no net in this class")
    for item in uncovered:
        failed.append(f"FAIL  receiver {item}: no noise margin in {args.margins}, derive the threshold again")
    for item in memories:
        lines.append(f"note: receiver {item} has no transistor view and is taken at the smallest margin")
    for cure in cures:
        if not cure["used"]:
            lines.append(f"note: the cure for {cure['pattern']} ({cure['class']}) matches no net over the limit")
    for class_name, corner, name, share, verdict in failures:
        failed.append(f"FAIL  {class_name} {corner}: {name} share {share:.3f} ({verdict} of {limit:.2f}), "
                      "no listed cure")
    lines += failed
    lines.append(f"noise: {len(entries)} nets screened, {len(failed)} failures, in {time.time() - started:.0f} s")
    lines.append("FAIL" if failed else "PASS")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("FAIL  ")] if len(failed) > 40 else lines
    if len(failed) > 40:
        shown[-2:-2] = failed[:40] + [f"... {len(failed) - 40} more failures in {args.out}/report.txt"]
    print("\n".join(shown))
    return 1 if failed else 0


def receiver_pins(entries, levels):
    # Cell pins that the screened nets reach, with the classes of their nets
    receivers = {}
    for entry in entries.values():
        for level_name, net, _ in entry.pieces:
            level = levels[level_name]
            for kind, instance, pin in level.loads.get(net, ()):
                if kind != "cell":
                    continue
                item = receivers.setdefault((level.instance_cells[instance], pin), [0, set()])
                item[0] += 1
                item[1].update(entry.classes)
    return receivers


def write_receivers(path, receivers):
    with open(path, "w") as handle:
        handle.write("cell\tpin\tpins\tclasses\n")
        for (cell, pin), (count, classes) in sorted(receivers.items()):
            handle.write(f"{cell}\t{pin}\t{count}\t{', '.join(sorted(classes))}\n")


def write_rows(path, rows):
    columns = ["level", "class", "net", "corner", "share", "coupling", "ground", "pins", "total", "verdict",
               "cure", "driver", "aggressor", "aggressor_ff", "length", "source"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            values = []
            for column in columns:
                value = row[column]
                if isinstance(value, float):
                    value = f"{value:.4f}"
                values.append("" if value is None else str(value))
            handle.write("\t".join(values) + "\n")


def summarize(rows, limit):
    summary = {}
    for row in rows:
        key = (row["level"], row["class"], row["corner"])
        item = summary.setdefault(key, {"count": 0, "worst": -1.0, "worst_net": "", "over": 0, "tenth": 0})
        item["count"] += 1
        if row["share"] > item["worst"]:
            item["worst"], item["worst_net"] = row["share"], row["net"]
        if row["share"] > limit:
            item["over"] += 1
        elif row["class"] == "crossing" and row["share"] > 0.9 * limit:
            item["tenth"] += 1
    return summary


def write_summary(path, summary):
    with open(path, "w") as handle:
        handle.write("level\tclass\tcorner\tnets\tworst\tover\twithin_a_tenth\tworst_net\n")
        for (level_name, class_name, corner), item in sorted(summary.items()):
            handle.write(f"{level_name}\t{class_name}\t{corner}\t{item['count']}\t{item['worst']:.4f}\t"
                         f"{item['over']}\t{item['tenth']}\t{item['worst_net']}\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScreenError as error:
        print(f"FAIL  {error}")
        print("FAIL")
        sys.exit(1)
