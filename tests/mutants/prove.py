#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

# macro models: kind of ports, word width and address bits
MACROS = {
    "fakeram7_64x256": {"kind": "ram", "width": 256, "address": 6},
    "fakeram_256x128": {"kind": "ram", "width": 128, "address": 8},
    "fakeregfile_64x64": {"kind": "regfile", "width": 64, "address": 6},
}
CLOCK_GATES = ("ICGx1_ASAP7_75t_R", "ICGx8DC_ASAP7_75t_R")
FLOPS = ("$dff", "$dffe")


def say(text):
    print("prove: " + text, flush=True)


def design_files(level):
    design = json.load(open(os.path.join(ROOT, "designs", level + ".json")))
    return [name for name in design["files"] if name.startswith("rtl/")]


# Copy the level's RTL with the case's edits, and give every module of the
# copy a _mutant suffix so that both versions can be read together.
def mutant_sources(case, files, folder):
    texts = {name: open(os.path.join(ROOT, name)).read() for name in files}
    for edit in case["edit"]:
        text = texts[edit["file"]]
        if text.count(edit["old"]) != 1:
            raise SystemExit("prove: %s: the text to change is found %d times in %s"
                             % (case["name"], text.count(edit["old"]), edit["file"]))
        texts[edit["file"]] = text.replace(edit["old"], edit["new"])
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(modules, key=len, reverse=True)))
    copies = []
    os.makedirs(folder, exist_ok=True)
    for name in files:
        if name.endswith("sfe_pkg.sv"):
            continue
        target = os.path.join(folder, os.path.basename(name))
        with open(target, "w") as out:
            out.write(pattern.sub(lambda match: match.group(1) + "_mutant", texts[name]))
        copies.append(target)
    return copies


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)


# ---------------------------------------------------------------------------
# netlist changes on the flattened JSON


class Module:
    def __init__(self, data):
        self.data = data
        self.next_bit = 2 + max([bit for net in data["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)] + [0])

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_port(self, name, direction, bits):
        self.data["ports"][name] = {"direction": direction, "bits": bits}
        self.data["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def matches(name, pattern):
    """a name against a pattern in which only * is special"""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def condition_of(case, name):
    for pattern, condition in case.get("register_when", {}).items():
        if matches(name, pattern):
            return condition
    return None


def binary(value, width=32):
    return format(value, "0%db" % width)


# A register behind a clock gate loads when the gate's enable is high at the
# clock edge, so it becomes a register with that enable on the gate's clock.
def absorb_clock_gates(module):
    cells = module.data["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] in CLOCK_GATES}
    for name, gate in gates.items():
        connections = gate["connections"]
        enable = module.new_bits(1)
        cells[name + "$enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": enable},
        }
        gated = connections["GCLK"][0]
        for cell in cells.values():
            if cell["type"] not in FLOPS or cell["connections"]["CLK"] != [gated]:
                continue
            if cell["type"] == "$dffe":
                raise SystemExit("prove: a register with its own enable behind clock gate " + name)
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1, 1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = enable
            cell["connections"]["CLK"] = connections["CLK"]
        del cells[name]
    for cell in cells.values():
        if cell["type"] not in FLOPS and not cell["type"] in MACROS and cell["type"].startswith("$") \
                and ("dff" in cell["type"] or "latch" in cell["type"] or cell["type"] == "$ff"):
            raise SystemExit("prove: register type %s is not handled" % cell["type"])
    return len(gates)


def port_name(prefix, name, taken):
    base = prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
    candidate = base
    number = 2
    while candidate in taken:
        candidate = "%s_%d" % (base, number)
        number += 1
    taken.add(candidate)
    return candidate


# Cut each macro out: its input pins become outputs and its read data an
# input, which the proof's own model of the macro drives.
def cut_macros(module, taken):
    macros = {}
    for name, cell in list(module.data["cells"].items()):
        if cell["type"] not in MACROS:
            continue
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            port = port_name("m_", name + "." + pin, taken)
            if direction == "output":
                module.add_port(port, "input", bits)
            elif pin not in ("clk", "wclk", "rclk"):
                module.add_port(port, "output", bits)
            pins[pin] = port
        macros[name] = {"type": cell["type"], "pins": pins}
        del module.data["cells"][name]
    return macros


# Name each register by the shortest public wire that holds its bits.
def find_registers(module):
    flops = {}
    for name, cell in module.data["cells"].items():
        if cell["type"] in FLOPS:
            for position, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int):
                    flops[bit] = (name, position)
    owner = {}
    for name in sorted(module.data["netnames"], key=lambda text: (len(text), text)):
        net = module.data["netnames"][name]
        if net["hide_name"]:
            continue
        for bit in net["bits"]:
            if bit in flops and bit not in owner:
                owner[bit] = name
    registers = {}
    for name, net in module.data["netnames"].items():
        bits = [bit for bit in net["bits"] if owner.get(bit) == name]
        if bits:
            registers[name] = {"bits": bits, "whole": len(bits) == len(net["bits"]),
                               "flops": [flops[bit] for bit in bits]}
    return registers, len(flops) - len(owner)


# ---------------------------------------------------------------------------
# One netlist of both versions. Registers that are compared at every cycle
# are held once, so that the two versions read the same state: the proof
# shows that both compute the same next value of each, from any state that
# the invariants allow. Registers compared only under a condition, or not at
# all, are held in each version.


class Combined:
    def __init__(self, gold, gate):
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        # the changed version's wires are numbered after the original's
        self.offset = gold.next_bit
        self.next_bit = gate.next_bit + self.offset
        self.map = {}

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_port(self, name, direction, bits):
        self.ports[name] = {"direction": direction, "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def gate_bit(self, bit):
        if not isinstance(bit, int):
            return bit
        return self.map.get(bit, bit + self.offset)


def next_value(combined, cell, positions, q_bits, d_bits, name):
    """the register's value after the edge: D, or the old value where the enable is low"""
    if cell["type"] == "$dff":
        return d_bits
    enable = cell["connections"]["EN"]
    result = combined.new_bits(len(positions))
    combined.cells[name] = {
        "hide_name": 1, "type": "$mux", "attributes": {},
        "parameters": {"WIDTH": binary(len(positions))},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": q_bits, "B": d_bits, "S": enable, "Y": result},
    }
    return result


def combine(case, gold_module, gate_module, gold_registers, gate_registers):
    shared = []
    conditional = []
    left_out = []
    for name in sorted(gold_registers):
        other = gate_registers.get(name)
        if other is None or len(other["bits"]) != len(gold_registers[name]["bits"]):
            left_out.append(name + " (not in both)")
        elif any(matches(name, pattern) for pattern in case.get("exclude", [])):
            left_out.append(name)
            conditional.append(name)
        elif condition_of(case, name) is not None:
            conditional.append(name)
        else:
            shared.append(name)
    left_out.extend(name + " (not in both)" for name in sorted(set(gate_registers) - set(gold_registers)))

    combined = Combined(gold_module, gate_module)
    gold = gold_module.data
    gate = gate_module.data

    # the gate version reads the shared inputs and the shared registers
    for name, port in gate["ports"].items():
        if port["direction"] == "input" and not name.startswith("m_") and name in gold["ports"]:
            for gate_bit, gold_bit in zip(port["bits"], gold["ports"][name]["bits"]):
                if isinstance(gate_bit, int):
                    combined.map[gate_bit] = gold_bit
    for name in shared:
        for gate_bit, gold_bit in zip(gate_registers[name]["bits"], gold_registers[name]["bits"]):
            combined.map[gate_bit] = gold_bit

    # copy both versions' cells and wires
    for name, cell in gold["cells"].items():
        combined.cells["gold." + name] = cell
    for name, net in gold["netnames"].items():
        combined.netnames["gold." + name] = net
    shared_bits = {}
    for name in shared:
        for gate_bit in gate_registers[name]["bits"]:
            shared_bits[gate_bit] = True
    for name, cell in gate["cells"].items():
        copy = dict(cell)
        copy["connections"] = {}
        for pin, bits in cell["connections"].items():
            if cell["type"] in FLOPS and pin == "Q":
                # a shared register's own flop drives nothing any more
                copy["connections"][pin] = [combined.new_bits(1)[0] if bit in shared_bits else combined.gate_bit(bit)
                                            for bit in bits]
            else:
                copy["connections"][pin] = [combined.gate_bit(bit) for bit in bits]
        combined.cells["gate." + name] = copy
    for name, net in gate["netnames"].items():
        copy = dict(net)
        copy["bits"] = [combined.gate_bit(bit) for bit in net["bits"]]
        combined.netnames["gate." + name] = copy

    # primary inputs and outputs
    for name, port in gate["ports"].items():
        if port["direction"] == "input" and name not in gold["ports"]:
            # an input that only the changed version has is free in every cycle
            combined.add_port("gate_" + name, "input", [combined.gate_bit(bit) for bit in port["bits"]])
    for name, port in gold["ports"].items():
        if name.startswith("m_"):
            combined.add_port("gold_" + name, port["direction"], port["bits"])
            combined.add_port("gate_" + name, port["direction"],
                              [combined.gate_bit(bit) for bit in gate["ports"][name]["bits"]])
        elif port["direction"] == "input":
            combined.add_port(name, "input", port["bits"])
        else:
            combined.add_port("gold_" + name, "output", port["bits"])
            combined.add_port("gate_" + name, "output",
                              [combined.gate_bit(bit) for bit in gate["ports"][name]["bits"]])

    # registers: the shared ones with both versions' next values, the others
    # with both versions' values
    ports = {}
    taken = set(combined.ports)
    for name in shared:
        port = port_name("", name, taken)
        ports[name] = port
        combined.add_port("q_" + port, "output", gold_registers[name]["bits"])
        for version, registers, module in (("gold", gold_registers, gold), ("gate", gate_registers, gate)):
            groups = {}
            for index, (cell_name, position) in enumerate(registers[name]["flops"]):
                groups.setdefault(cell_name, []).append((index, position))
            result = [None] * len(registers[name]["bits"])
            for cell_name, members in groups.items():
                cell = module["cells"][cell_name]
                q_bits = [gold_registers[name]["bits"][index] for index, position in members]
                d_bits = [cell["connections"]["D"][position] for index, position in members]
                if version == "gate":
                    d_bits = [combined.gate_bit(bit) for bit in d_bits]
                    cell = combined.cells["gate." + cell_name]
                bits = next_value(combined, cell, [position for index, position in members], q_bits, d_bits,
                                  "%s$next$%s$%s" % (version, port, cell_name))
                for (index, position), bit in zip(members, bits):
                    result[index] = bit
            combined.add_port("n_%s_%s" % (version, port), "output", result)
    for name in conditional:
        port = port_name("", name, taken)
        ports[name] = port
        combined.add_port("q_gold_" + port, "output", gold_registers[name]["bits"])
        combined.add_port("q_gate_" + port, "output",
                          [combined.gate_bit(bit) for bit in gate_registers[name]["bits"]])
    # registers of one version only, which invariants may name
    for name in sorted(set(gold_registers) - set(shared) - set(conditional)):
        port = port_name("", name, taken)
        ports[name] = port
        combined.add_port("q_gold_" + port, "output", gold_registers[name]["bits"])
    gate_ports = {}
    for name in sorted(set(gate_registers) - set(shared) - set(conditional)):
        port = port_name("", name, taken)
        gate_ports[name] = port
        combined.add_port("q_gate_" + port, "output",
                          [combined.gate_bit(bit) for bit in gate_registers[name]["bits"]])
    data = {"attributes": {}, "ports": combined.ports, "cells": combined.cells, "netnames": combined.netnames}
    return data, ports, gate_ports, shared, conditional, left_out


# ---------------------------------------------------------------------------
# proof wrapper


# A macro whose two versions may be written differently. The model holds the
# original's words and the one word, if any, in which the changed version
# differs. A second word that differs fails the proof.
def twin_memory(name, data, g, m, read_data):
    width = data["width"]
    top = width - 1
    address = data["address"] - 1
    p = read_data
    lines = [
        "  // %s: the original's words and at most one word that differs" % name,
        "  reg [%d:0] %s_word [0:%d];" % (top, p, (1 << data["address"]) - 1),
        "  reg %s_differs;" % p,
        "  reg [%d:0] %s_at;" % (address, p),
        "  reg [%d:0] %s_other;" % (top, p),
        "  reg [%d:0] %s_gold, %s_gate;" % (top, p, p),
        "  wire %s_gold_write = %s && %s;" % (p, g("ce_in"), g("we_in")),
        "  wire %s_gate_write = %s && %s;" % (p, m("ce_in"), m("we_in")),
    ]
    # old words of both versions at the three addresses that can change
    for tag, where in (("g", g("addr_in")), ("m", m("addr_in")), ("d", p + "_at")):
        lines.append("  wire [%d:0] %s_old_gold_%s = %s_word[%s];" % (top, p, tag, p, where))
        lines.append("  wire [%d:0] %s_old_gate_%s = (%s_differs && %s_at == %s) ? %s_other : %s_old_gold_%s;"
                     % (top, p, tag, p, p, where, p, p, tag))
        lines.append("  wire [%d:0] %s_new_gold_%s = (%s_gold_write && %s == %s) ? %s : %s_old_gold_%s;"
                     % (top, p, tag, p, g("addr_in"), where, g("wd_in"), p, tag))
        lines.append("  wire [%d:0] %s_new_gate_%s = (%s_gate_write && %s == %s) ? %s : %s_old_gate_%s;"
                     % (top, p, tag, p, m("addr_in"), where, m("wd_in"), p, tag))
    lines.extend([
        "  wire %s_split_g = %s_gold_write && (%s_new_gold_g != %s_new_gate_g);" % (p, p, p, p),
        "  wire %s_split_m = %s_gate_write && (%s_new_gold_m != %s_new_gate_m);" % (p, p, p, p),
        "  wire %s_split_d = %s_differs && (%s_new_gold_d != %s_new_gate_d);" % (p, p, p, p),
        "  always @* if (!first) assert (!(%s_split_g && %s_split_m) || %s == %s);" % (p, p, g("addr_in"), m("addr_in")),
        "  always @* if (!first) assert (!(%s_split_g && %s_split_d) || %s == %s_at);" % (p, p, g("addr_in"), p),
        "  always @* if (!first) assert (!(%s_split_m && %s_split_d) || %s == %s_at);" % (p, p, m("addr_in"), p),
        "  always @(posedge clk) begin",
        "    if (%s) %s_gold <= %s_old_gold_g;" % (g("ce_in"), p, p),
        "    if (%s) %s_gate <= %s_old_gate_m;" % (m("ce_in"), p, p),
        "    if (%s_gold_write) %s_word[%s] <= %s;" % (p, p, g("addr_in"), g("wd_in")),
        "    %s_differs <= %s_split_g || %s_split_m || %s_split_d;" % (p, p, p, p),
        "    if (%s_split_m) begin" % p,
        "      %s_at <= %s;" % (p, m("addr_in")),
        "      %s_other <= %s_new_gate_m;" % (p, p),
        "    end else if (%s_split_g) begin" % p,
        "      %s_at <= %s;" % (p, g("addr_in")),
        "      %s_other <= %s_new_gate_g;" % (p, p),
        "    end else begin",
        "      %s_other <= %s_new_gate_d;" % (p, p),
        "    end",
        "  end",
        "  always @* if (start) assume (!%s_differs && %s_gold == %s_gate);" % (p, p, p),
        "  assign %s = %s_gold;" % (g("rd_out"), p),
        "  assign %s = %s_gate;" % (m("rd_out"), p),
    ])
    return lines


def substitute(text, names):
    def lookup(match):
        key = match.group(1) + ":" + match.group(2)
        if key not in names:
            raise SystemExit("prove: %s names nothing in the proof" % match.group(0))
        return names[key]
    return re.sub(r"\{(gold|gate|gold_out|gate_out):([^}]+)\}", lookup, text)


def write_wrapper(case, core, ports, gate_ports, shared, conditional, macros, gold_registers, path):
    ties = case.get("tie", {})
    inputs = []
    for name, port in core["ports"].items():
        if port["direction"] == "input" and not name.startswith(("gold_m_", "gate_m_")) and name not in ties:
            inputs.append((name, len(port["bits"])))
    for name, macro in macros.items():
        data = MACROS[macro["type"]]
        pin = macro["pins"]["rd_out" if data["kind"] == "ram" else "rdata_out"]
        inputs.append(("x_" + pin[2:], data["width"]))
    lines = ["// proof wrapper of %s" % case["name"], "module proof_top ("]
    lines.append(",\n".join("  input wire [%d:0] %s" % (width - 1, name) for name, width in inputs))
    lines.append(");")
    lines.append("")

    names = {}
    connections = []
    for name, port in core["ports"].items():
        width = len(port["bits"])
        if name in ties:
            wire = "%d'd%d" % (width, ties[name])
        elif port["direction"] == "input" and not name.startswith(("gold_m_", "gate_m_")):
            wire = name
        else:
            wire = "w_" + name
            lines.append("  wire [%d:0] %s;" % (width - 1, wire))
        connections.append("    .%s(%s)" % (name, wire))
        if name.startswith(("gold_", "gate_")) and port["direction"] == "output" and not name[5:].startswith("m_"):
            names["%s_out:%s" % (name[:4], name[5:])] = wire
    for name, port in ports.items():
        if not gold_registers[name]["whole"]:
            continue
        if name in shared:
            names["gold:" + name] = names["gate:" + name] = "w_q_" + port
        elif name in conditional:
            names["gold:" + name] = "w_q_gold_" + port
            names["gate:" + name] = "w_q_gate_" + port
        else:
            names["gold:" + name] = "w_q_gold_" + port
    for name, port in gate_ports.items():
        names["gate:" + name] = "w_q_gate_" + port
    lines.append("")
    lines.append("  proof_core core (\n%s\n  );" % ",\n".join(connections))
    lines.append("")

    # A reset in the first cycle, then the same state in both versions.
    # Nothing is compared before the reset has acted.
    lines.append("  reg first = 1'b1;")
    lines.append("  reg start = 1'b0;")
    lines.append("  always @(posedge clk) begin")
    lines.append("    first <= 1'b0;")
    lines.append("    start <= first;")
    lines.append("  end")
    lines.append("  always @* if (first) assume (!rst_n);")
    lines.extend("  " + substitute(line, names) for line in case.get("monitor", []))

    # registers
    for name in shared:
        lines.append("  always @* if (!first) assert (w_n_gold_%s == w_n_gate_%s);" % (ports[name], ports[name]))
    for name in conditional:
        pair = ("w_q_gold_" + ports[name], "w_q_gate_" + ports[name])
        if name not in case.get("differ_at_start", []):
            lines.append("  always @* if (start) assume (%s == %s);" % pair)
        condition = condition_of(case, name)
        if condition is not None and not any(matches(name, pattern) for pattern in case.get("exclude", [])):
            lines.append("  always @* if (!first && (%s)) assert (%s == %s);"
                         % ((substitute(condition, names),) + pair))

    # outputs
    output_conditions = case.get("output_when", {})
    for name, port in core["ports"].items():
        if not name.startswith("gold_") or port["direction"] != "output" or name[5:].startswith("m_"):
            continue
        output = name[5:]
        pair = ("w_gold_" + output, "w_gate_" + output)
        if output in output_conditions:
            lines.append("  always @* if (!first && (%s)) assert (%s == %s);"
                         % ((substitute(output_conditions[output], names),) + pair))
        else:
            lines.append("  always @* if (!first) assert (%s == %s);" % pair)

    # macro models
    extra_reads = set(case.get("extra_reads", []))
    for name, macro in macros.items():
        data = MACROS[macro["type"]]
        pins = macro["pins"]
        g = lambda pin: "w_gold_" + pins[pin]
        m = lambda pin: "w_gate_" + pins[pin]
        read_pin = "rd_out" if data["kind"] == "ram" else "rdata_out"
        read_enable = "ce_in" if data["kind"] == "ram" else "ren_in"
        read_data = "x_" + pins[read_pin][2:]
        if name in case.get("twin", []):
            lines.extend(twin_memory(name, data, g, m, read_data))
            continue
        lines.append("  // %s: one read word for both versions, arbitrary at each read" % name)
        lines.append("  reg [%d:0] %s_gold, %s_gate;" % (data["width"] - 1, read_data, read_data))
        lines.append("  always @(posedge clk) begin")
        lines.append("    if (%s) %s_gold <= %s;" % (g(read_enable), read_data, read_data))
        lines.append("    if (%s) %s_gate <= %s;" % (m(read_enable), read_data, read_data))
        lines.append("  end")
        lines.append("  always @* if (start) assume (%s_gold == %s_gate);" % (read_data, read_data))
        lines.append("  assign %s = %s_gold;" % (g(read_pin), read_data))
        lines.append("  assign %s = %s_gate;" % (m(read_pin), read_data))
        if data["kind"] == "ram":
            same = "%s && (%s == %s) && (%s == %s) && (!%s || (%s == %s))" % (
                m("ce_in"), g("we_in"), m("we_in"), g("addr_in"), m("addr_in"),
                g("we_in"), g("wd_in"), m("wd_in"))
            lines.append("  always @* if (!first && %s) assert (%s);" % (g("ce_in"), same))
            if name in extra_reads:
                lines.append("  always @* if (!first && %s && !%s) assert (!%s);" % (m("ce_in"), g("ce_in"), m("we_in")))
            else:
                lines.append("  always @* if (!first && !%s) assert (!%s);" % (g("ce_in"), m("ce_in")))
        else:
            lines.append("  always @* if (!first) assert (%s == %s);" % (g("ren_in"), m("ren_in")))
            lines.append("  always @* if (!first && %s) assert (%s == %s);" % (g("ren_in"), g("raddr_in"), m("raddr_in")))
            lines.append("  always @* if (!first) assert (%s == %s);" % (g("wen_in"), m("wen_in")))
            lines.append("  always @* if (!first && %s) assert ((%s == %s) && (%s == %s) && ((%s & %s) == (%s & %s)));" % (
                g("wen_in"), g("waddr_in"), m("waddr_in"), g("wmask_in"), m("wmask_in"),
                g("wdata_in"), g("wmask_in"), m("wdata_in"), m("wmask_in")))

    # the case's own assumptions and invariants
    for text in case.get("assume", []):
        lines.append("  always @* if (!first) assume (%s);" % substitute(text, names))
    for text in case.get("invariant", []):
        lines.append("  always @* if (!first) assert (%s);" % substitute(text, names))

    # Show that the assumptions leave the case's events reachable, so that
    # the proof is not won by assuming everything away.
    for text in case.get("cover", []):
        lines.append("  always @* if (!first) cover (%s);" % substitute(text, names))
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------


def prove(case, build):
    # Invariants of the unchanged design are proved on their own first, and
    # the proof of the mutant then assumes them. Those that only help that
    # proof along (lemma_support) are not assumed.
    if case.get("lemma"):
        lemma = {key: case[key] for key in ("level", "module", "tie", "monitor", "assume") if key in case}
        lemma["depth"] = case.get("lemma_depth", case.get("depth", 3))
        lemma.update({"name": case["name"] + "-lemma", "edit": [],
                      "invariant": case["lemma"] + case.get("lemma_support", [])})
        status = prove(lemma, build)
        if status != "PASS":
            return status
        case = dict(case)
        case["assume"] = case.get("assume", []) + case["lemma"]
    folder = os.path.join(build, case["name"])
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    files = design_files(case["level"])
    module = case["module"]

    # Read both versions, flatten, write the netlist. The RTL's own
    # assertions are left out, as sign-off leaves them out of its mutants,
    # because the frontend can't read an implication in a concurrent
    # assertion (the alignment unit's).
    copies = mutant_sources(case, files, os.path.join(folder, "mutant"))
    sources = [os.path.join(ROOT, name) for name in files] + copies + [os.path.join(HERE, "stand_ins.sv")]
    script = os.path.join(folder, "read.ys")
    with open(script, "w") as out:
        out.write("read_slang --ignore-assertions %s --top %s,%s_mutant\n" % (" ".join(sources), module, module))
        out.write("setattr -mod -unset top\nproc\nflatten\nmemory_map\nsetundef -zero\nopt_clean\n")
        out.write("write_json %s\n" % os.path.join(folder, "read.json"))
    if run(["yosys", "-q", "-s", script], os.path.join(folder, "read.log"), folder) != 0:
        say("%s: ERROR, the sources were not read (read.log)" % case["name"])
        return "ERROR"

    # cut macros and clock gates, find the registers, join both versions
    design = json.load(open(os.path.join(folder, "read.json")))
    modules = {}
    for version, name in (("gold", module), ("gate", module + "_mutant")):
        netlist = Module(design["modules"][name])
        gates = absorb_clock_gates(netlist)
        macros = cut_macros(netlist, set(netlist.data["ports"]))
        registers, unnamed = find_registers(netlist)
        modules[version] = (netlist, macros, registers)
        if version == "gold":
            say("%s: %d registers, %d bits without a name, %d clock gates, %d macros"
                % (case["name"], len(registers), unnamed, gates, len(macros)))
    core, ports, gate_ports, shared, conditional, left_out = combine(case, modules["gold"][0], modules["gate"][0],
                                                         modules["gold"][2], modules["gate"][2])
    with open(os.path.join(folder, "proof.json"), "w") as out:
        json.dump({"creator": "prove.py", "modules": {"proof_core": core}}, out)
    write_wrapper(case, core, ports, gate_ports, shared, conditional, modules["gold"][1], modules["gold"][2],
                  os.path.join(folder, "proof_top.sv"))
    conditions = {name: condition_of(case, name) for name in conditional if name not in left_out}
    with open(os.path.join(folder, "registers.txt"), "w") as out:
        out.write("held once, next values compared\n" + "".join("  %s\n" % name for name in shared))
        out.write("compared under a condition\n" + "".join("  %s: %s\n" % item for item in sorted(conditions.items())))
        out.write("not compared\n" + "".join("  %s\n" % name for name in left_out))
    say("%s: %d registers shared, %d compared under a condition, not compared: %s"
        % (case["name"], len(shared), len(conditions), ", ".join(left_out) or "none"))

    # the model checker
    engine = case.get("engine", "smtbmc yices")
    depth = case.get("depth", 3)
    with open(os.path.join(folder, "proof.sby"), "w") as out:
        out.write("[options]\nmode prove\ndepth %d\ntimeout %d\n\n" % (depth, case.get("timeout", 1200)))
        out.write("[engines]\n%s\n\n" % engine)
        out.write("[script]\nread_json proof.json\nread_verilog -sv -formal proof_top.sv\n")
        out.write("prep -top proof_top\nflatten\nopt_merge -share_all\nopt -fast\nopt_clean\n\n")
        out.write("[files]\n%s\n%s\n" % (os.path.join(folder, "proof.json"), os.path.join(folder, "proof_top.sv")))
    if case.get("cover"):
        with open(os.path.join(folder, "cover.sby"), "w") as out:
            out.write("[options]\nmode cover\ndepth %d\ntimeout %d\n\n" % (case.get("cover_depth", 20), case.get("timeout", 1200)))
            out.write("[engines]\nsmtbmc yices\n\n")
            out.write("[script]\nread_json proof.json\nread_verilog -sv -formal proof_top.sv\n")
            out.write("prep -top proof_top\nflatten\nopt_merge -share_all\nopt -fast\nopt_clean\n\n")
            out.write("[files]\n%s\n%s\n" % (os.path.join(folder, "proof.json"), os.path.join(folder, "proof_top.sv")))
    # the reach check runs beside the proof
    reach = None
    if case.get("cover"):
        reach = subprocess.Popen(["sby", "-f", "cover.sby"], stdout=open(os.path.join(folder, "cover.log"), "w"),
                                 stderr=subprocess.STDOUT, cwd=folder)
    start = time.time()
    run(["sby", "-f", "proof.sby"], os.path.join(folder, "sby.log"), folder)
    seconds = time.time() - start
    status = read_status(os.path.join(folder, "proof", "status"))
    say("%s: %s, %s, depth %d, %.0f s" % (case["name"], status, engine, depth, seconds))
    if reach is not None:
        reach.wait()
        reached = read_status(os.path.join(folder, "cover", "status"))
        say("%s: events reached under the assumptions: %s, %.0f s" % (case["name"], reached, time.time() - start))
        if reached != "PASS" and status == "PASS":
            return "VACUOUS"
    return status


def read_status(path):
    if os.path.isfile(path):
        return open(path).read().split()[0]
    return "UNKNOWN"


def main():
    parser = argparse.ArgumentParser(description="equivalence proofs of surviving mutants")
    parser.add_argument("names", nargs="*", help="cases to run (default: all)")
    parser.add_argument("--cases", default=os.path.join(HERE, "cases.toml"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutants", "proofs"))
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)

    cases = tomllib.load(open(arguments.cases, "rb"))["case"]
    if arguments.names:
        cases = [case for case in cases if case["name"] in arguments.names]
        if len(cases) != len(arguments.names):
            raise SystemExit("prove: unknown case among " + " ".join(arguments.names))
    results = []
    for case in cases:
        # A control case is a mutant that does change the outputs, and its
        # proof must end in a counterexample.
        expect = case.get("expect", "equal")
        status = prove(case, arguments.build)
        good = status == ("PASS" if expect == "equal" else "FAIL")
        results.append((case["name"], good))
        say("%s: %s (expected %s)" % (case["name"], "as expected" if good else "NOT AS EXPECTED", expect))
    failed = [name for name, good in results if not good]
    say("%d of %d cases as expected" % (len(results) - len(failed), len(results)))
    if failed:
        say("FAIL " + " ".join(failed))
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
