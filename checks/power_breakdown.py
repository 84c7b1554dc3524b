#!/usr/bin/env python3
"""Sign-off figures and Liberty clock pin power for the power breakdown"""

import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL  power breakdown: {message}")
    sys.exit(1)


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def read_json(path):
    if not path.is_file():
        fail(f"no report {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")


# Follow the configuration's includes, as sign-off adds them up
def macro_figures(config, root):
    figures = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            fail(f"no sign-off configuration {path}")
        with path.open("rb") as file:
            table = tomllib.load(file)
        for name, value in table.get("power", {}).get("macro_mw", {}).items():
            if name in figures:
                fail(f"macro_mw.{name} is given twice")
            figures[name] = float(value)
        includes = table.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        pending.extend(root / include for include in includes)
    return figures


# Watts that sign-off's drop analysis gave each named instance
def drop_watts(script, names):
    if not script.is_file():
        return None
    for line in script.read_text().splitlines():
        if line.startswith("set ::so::watts [list "):
            tokens = [re.sub(r"\\(.)", r"\1", token) for token in re.findall(r'"((?:[^"\\]|\\.)*)"', line)]
            watts = dict(zip(tokens[0::2], tokens[1::2]))
            return {name: float(watts[name]) for name in names if name in watts}
    fail(f"no watts list in {script}")


def signoff(arguments):
    report = read_json(arguments.signoff_out / "report.json")
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        fail(f"{arguments.signoff_out}/report.json has no passing power check")
    figures = report.get("figures", {})
    for key in ("power_mw", "bench_power_window_from_ns", "bench_power_window_to_ns"):
        if key not in figures:
            fail(f"{arguments.signoff_out}/report.json has no figure {key}")

    part = read_json(arguments.part_report).get("figures", {})
    part_keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    for key in part_keys:
        if key not in part:
            fail(f"{arguments.part_report} has no figure {key}")

    root = arguments.config.resolve().parent.parent
    macros = macro_figures(arguments.config, root)
    watts = drop_watts(arguments.signoff_out / "ir" / "VDD.tcl", arguments.instances)

    print(f"power_mw {figures['power_mw']!r}")
    print(f"window_ns {{{figures['bench_power_window_from_ns']} {figures['bench_power_window_to_ns']}}}")
    print(f"part {{{tcl_list(item for key in part_keys for item in (key, repr(part[key])))}}}")
    print(f"macro_mw {{{tcl_list(item for pair in macros.items() for item in pair)}}}")
    if watts is None:
        print("drop_watts none")
    else:
        print(f"drop_watts {{{tcl_list(item for pair in watts.items() for item in pair)}}}")


# Liberty groups, enough for a cell's pins and their internal power
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return group, position + 1
        if tokens[position + 1] == ":":
            group["attributes"][name] = tokens[position + 2]
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position + 1] != "(":
            fail(f"cannot read Liberty near {' '.join(tokens[position:position + 6])}")
        end = tokens.index(")", position)
        arguments = [token for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return group, position


def library_cells(path, wanted):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    units = {}
    for key, pattern in (("time", r'time_unit\s*:\s*"1(\w+)"'), ("voltage", r'voltage_unit\s*:\s*"1(\w+)"'),
                         ("capacitance", r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)")):
        match = re.search(pattern, text)
        if match is None:
            fail(f"{path} gives no {key} unit")
        units[key] = match.group(1).lower()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        if match.group(1) not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        tokens = list(tokens_of(text[match.end():position]))
        cells[match.group(1)], _ = parse_group(tokens, 0)
    return units, cells


SCALE = {"ps": 1e-12, "ns": 1e-9, "v": 1.0, "mv": 1e-3, "ff": 1e-15, "pf": 1e-12}


# Probability that a Liberty function is true, with independent pins
def probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", expression)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        elif token in duty:
            value = duty[token]
        else:
            fail(f"no duty for pin {token} of {expression}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1 - value
        return value

    def both():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            value *= factor()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = both()
            value = value + other - value * other if operator != "^" else value * (1 - other) + other * (1 - value)
        return value

    return either()


def table_value(group, slew):
    values = [float(value) for value in ",".join(group["attributes"]["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    index = group["attributes"].get("index_1")
    if index is None:
        fail(f"a power table with {len(values)} values has no index_1")
    index = [float(value) for value in ",".join(index).split(",")]
    if len(index) != len(values):
        fail("only power tables over the input slew alone are read")
    for i in range(1, len(index)):
        if slew <= index[i] or i == len(index) - 1:
            return values[i - 1] + (values[i] - values[i - 1]) * (slew - index[i - 1]) / (index[i] - index[i - 1])


# Internal power of each register's clock pin from its Liberty tables
def clock_pins(arguments):
    requests = [line.split("\t") for line in arguments.requests.read_text().splitlines()[1:] if line]
    wanted = {request[1] for request in requests}
    models = {}
    for path in arguments.libs:
        units, cells = library_cells(path, wanted)
        for name, cell in cells.items():
            models.setdefault(name, (units, cell))
    for name, master, pin_name, density, rise_slew, fall_slew, duties in requests:
        if master not in models:
            fail(f"no Liberty cell {master} for {name}")
        units, cell = models[master]
        pins = [group for group in cell["groups"] if group["type"] == "pin" and pin_name in group["arguments"]]
        if not pins:
            fail(f"{master} has no pin {pin_name}")
        duty = {}
        for item in duties.split(","):
            pin, value = item.split("=")
            duty[pin] = float(value)
        time = SCALE[units["time"]]
        energy_unit = SCALE[units["capacitance"]] * SCALE[units["voltage"]] ** 2
        energy = 0.0
        for power in (group for group in pins[0]["groups"] if group["type"] == "internal_power"):
            if "related_pin" in power["attributes"]:
                continue
            when = power["attributes"].get("when")
            weight = 1.0 if when is None else probability(when, duty)
            tables = [(group, float(rise_slew) if group["type"] == "rise_power" else float(fall_slew))
                      for group in power["groups"] if group["type"] in ("rise_power", "fall_power")]
            if tables:
                energy += weight * sum(table_value(group, slew / time) for group, slew in tables) / len(tables)
        print(f"{name}\t{energy * energy_unit * float(density)!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    figures = commands.add_parser("signoff", help="the top's power figures, the partition's own run, macro_mw")
    figures.add_argument("signoff_out", type=Path)
    figures.add_argument("config", type=Path)
    figures.add_argument("part_report", type=Path)
    figures.add_argument("instances", nargs="*")
    figures.set_defaults(run=signoff)
    liberty = commands.add_parser("clock-pins", help="clock pin internal power from Liberty")
    liberty.add_argument("requests", type=Path, help="name, cell, pin, density /s, rise and fall slew s, duties")
    liberty.add_argument("libs", type=Path, nargs="+")
    liberty.set_defaults(run=clock_pins)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
