#!/usr/bin/env python3
"""Spare-cell plan of the top's metal-only revision."""

import argparse
import re
import sys


# Read components and net pins of a DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            cells[name] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1).replace("\\", "")] = [(cell.replace("\\", ""), pin) for cell, pin in pins]
    return cells, nets


OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK"}
RESET_DEPTH = 2

# Ways to give a gate's enable the OR of the core reset
# Each is (kind, cells, reset polarity, extra cost in um): an AO22 as an OR
# of the enable and the active-high reset, a NOR2 and an inverter with the
# same, or an inverter on the enable and a NAND2 with core_rst_n. Each spare
# group holds one of each, with inv0 and inv1 for the last two.
OPTIONS = (
    ("or", ("mux2",), True, 0.0),
    ("nor", ("nor2", "inv0"), True, 10.0),
    ("nand", ("inv1", "nand2"), False, 10.0),
)


# Assign rows to columns at the least total cost (Hungarian method)
def assign(cost):
    rows, columns = len(cost), len(cost[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = owner[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[owner[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if owner[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            owner[column0] = owner[column1]
            column0 = column1
    result = {}
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the base top")
    parser.add_argument("--out", required=True, help="spare list to write")
    parser.add_argument("--edits", required=True, help="connection list to write")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
            if pin[1] in OUTPUT_PINS:
                driver[net] = pin[0]

    def place(cell):
        return cells[cell][1], cells[cell][2]

    # Spare groups and their free cells
    groups = sorted({re.match(r"spare_(\d+)_", name).group(1) for name in cells if re.match(r"spare_\d+_", name)}, key=int)
    if not groups:
        sys.exit("plan: no spare groups in the DEF")
    for group in groups:
        for role in ("inv0", "inv1", "nand2", "oai21", "tie_high", "tie_low"):
            if f"spare_{group}_{role}" not in cells:
                sys.exit(f"plan: group {group} lacks its {role}")

    # The core reset nets of true polarity, from the synchronizer's selector through buffers
    source = net_of.get(("u_reset_sync.u_bypass", "Y"))
    if source is None:
        sys.exit("plan: no output net on u_reset_sync.u_bypass")
    # Only the nets within two cells of the selector are taken, since the
    # clock gates see the clock about 120 ps before the registers that the
    # deeper buffers serve.
    reset_nets = {}
    pending = [(source, False, 0)]
    while pending:
        net, inverted, depth = pending.pop()
        if depth <= RESET_DEPTH:
            reset_nets[net] = inverted
        for cell, pin in nets[net]:
            master = cells[cell][0]
            if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                output = net_of.get((cell, "Y"))
                if output and output not in reset_nets and depth < RESET_DEPTH:
                    pending.append((output, inverted ^ master.startswith("INV"), depth + 1))
    reset_points = {
        polarity: [(place(cell), net) for net, inverted in sorted(reset_nets.items()) if inverted == polarity for cell, _ in nets[net]]
        for polarity in (False, True)
    }

    # The pipes' clock gates and the drivers of their enables
    gates = sorted(name for name in cells if name.endswith("g_stages.u_gate.u_cell"))
    if len(gates) != 15:
        sys.exit(f"plan: {len(gates)} pipe clock gates, expected 15")
    enable_drivers = {}
    for gate in gates:
        net = net_of.get((gate, "ENA"))
        if net is None or net not in driver:
            sys.exit(f"plan: {gate} has no driven enable")
        enable_drivers[gate] = driver[net]

    # The IDCODE bit 29 cells take the inverter inv1 and the OAI21 of the
    # group nearest the TAP's register, so that group offers no NAND2 slot.
    bit29 = next(name for name in cells if name.startswith("u_tap.data_shift[29]") and cells[name][0].startswith("DFF"))
    idcode_group = min(groups, key=lambda group: distance(place(f"spare_{group}_oai21"), place(bit29)))

    def nearest_reset(spot, active_high):
        return min((distance(spot, point), net) for point, net in reset_points[active_high])

    # Cost of a gate on a slot: the enable's detour through the spare, the
    # spare's output wire twice, since a small cell drives it, and the reset
    # wire
    slots = [(group, option) for group in groups for option in OPTIONS
             if not (group == idcode_group and "inv1" in option[1])]
    cost = []
    for gate in gates:
        row = []
        for group, (kind, roles, active_high, extra) in slots:
            spot = place(f"spare_{group}_{roles[0]}")
            old = distance(place(enable_drivers[gate]), place(gate))
            new = distance(place(enable_drivers[gate]), spot) + 2 * distance(spot, place(gate)) + nearest_reset(spot, active_high)[0]
            row.append(new - old + extra)
        cost.append(row)
    choice = assign(cost)

    # The TAP's IDCODE capture of bits 28 and 29
    # Bit 28 takes the capture state alone in place of "capture and not
    # IDCODE", so it captures 0 under every instruction. Bit 29 gains
    # "capture and IDCODE" through an OAI21 on the complements of both and
    # an inverter on its present next state.
    def single(cell_prefix, kind):
        found = [name for name in cells if name.startswith(cell_prefix) and cells[name][0].startswith(kind)]
        if len(found) != 1:
            sys.exit(f"plan: {len(found)} cells {cell_prefix}* of kind {kind}")
        return found[0]

    def driven_by(net, kind):
        cell = driver.get(net)
        if cell is None or not cells[cell][0].startswith(kind):
            sys.exit(f"plan: net {net} is not driven by a {kind} cell ({cell} {cells.get(cell, ('none',))[0]})")
        return cell

    bit28 = single("u_tap.data_shift[28]", "DFF")
    bit28_inverter = driven_by(net_of[(bit28, "D")], "INV")
    bit28_gate = driven_by(net_of[(bit28_inverter, "A")], "AO221")
    capture_gate = driven_by(net_of[(bit28_gate, "C")], "AND2")
    hold_gate = driven_by(net_of[(bit28_gate, "A2")], "AND2")
    hold_inputs = {net_of[(hold_gate, "A")], net_of[(hold_gate, "B")]}
    capture = capture_not = None
    for pin in ("A", "B"):
        net = net_of[(capture_gate, pin)]
        for cell, load in nets[net]:
            if load == "A" and cells[cell][0].startswith("INV") and net_of.get((cell, "Y")) in hold_inputs:
                capture, capture_not = net, net_of[(cell, "Y")]
                idcode_not = net_of[(capture_gate, "B" if pin == "A" else "A")]
    if capture is None:
        sys.exit("plan: the capture state is not found at the inputs of the bit 28 capture gate")
    bit29_next = net_of[(bit29, "D")]
    driven_by(bit29_next, "AO32")

    edits = []
    rows = []
    print(f"{'gate':50s} {'spare':>14s} {'gate at':>13s} {'spare at':>13s} {'reset net':>10s} {'added um':>8s}")
    for index, gate in enumerate(gates):
        group, (kind, roles, active_high, extra) = slots[choice[index]]
        pipe = gate.replace(".g_stages.u_gate.u_cell", "")
        label = re.sub(r"[^A-Za-z0-9]+", "_", pipe).strip("_")
        enable = net_of[(gate, "ENA")]
        first = f"spare_{group}_{roles[0]}"
        reset = nearest_reset(place(first), active_high)[1]
        if kind == "or":
            edits += [
                (first, "A1", f"spare_{group}_high", enable),
                (first, "B1", f"spare_{group}_high", reset),
                (first, "Y", "-", f"revision_{label}_enable"),
            ]
            rows.append((first, cells[first][0], f"pipe-or:{pipe}"))
        elif kind == "nor":
            inverter = f"spare_{group}_{roles[1]}"
            edits += [
                (first, "A", f"spare_{group}_low", enable),
                (first, "B", f"spare_{group}_low", reset),
                (first, "Y", "-", f"revision_{label}_enable_n"),
                (inverter, "A", f"spare_{group}_low", f"revision_{label}_enable_n"),
                (inverter, "Y", "-", f"revision_{label}_enable"),
            ]
            rows.append((first, cells[first][0], f"pipe-nor:{pipe}"))
            rows.append((inverter, cells[inverter][0], f"pipe-inverter:{pipe}"))
        else:
            nand = f"spare_{group}_{roles[1]}"
            edits += [
                (first, "A", f"spare_{group}_low", enable),
                (first, "Y", "-", f"revision_{label}_enable_n"),
                (nand, "A", f"spare_{group}_high", f"revision_{label}_enable_n"),
                (nand, "B", f"spare_{group}_high", reset),
                (nand, "Y", "-", f"revision_{label}_enable"),
            ]
            rows.append((first, cells[first][0], f"pipe-inverter:{pipe}"))
            rows.append((nand, cells[nand][0], f"pipe-nand:{pipe}"))
        edits.append((gate, "ENA", enable, f"revision_{label}_enable"))
        spot = place(first)
        print(f"{gate:50s} {first:>14s} {place(gate)[0]:6.1f},{place(gate)[1]:6.1f} {spot[0]:6.1f},{spot[1]:6.1f} {reset:>10s} {cost[index][choice[index]]:8.1f}")

    inverter = f"spare_{idcode_group}_inv1"
    oai = f"spare_{idcode_group}_oai21"
    rows.append((inverter, cells[inverter][0], "idcode-inverter:data_shift[29]"))
    rows.append((oai, cells[oai][0], "idcode-oai:data_shift[29]"))
    edits += [
        (bit28_gate, "C", net_of[(bit28_gate, "C")], capture),
        (inverter, "A", f"spare_{idcode_group}_low", bit29_next),
        (inverter, "Y", "-", "revision_idcode_29_next_n"),
        (oai, "A1", f"spare_{idcode_group}_low", capture_not),
        (oai, "A2", f"spare_{idcode_group}_low", idcode_not),
        (oai, "B", f"spare_{idcode_group}_low", "revision_idcode_29_next_n"),
        (oai, "Y", "-", "revision_idcode_29_next"),
        (bit29, "D", bit29_next, "revision_idcode_29_next"),
    ]
    print(f"IDCODE bit 29 in group {idcode_group}, {distance(place(oai), place(bit29)):.1f} um from {bit29}")

    # Check the present nets
    for cell, pin, old, new in edits:
        if old != "-" and net_of.get((cell, pin)) != old:
            sys.exit(f"plan: {cell}/{pin} is on {net_of.get((cell, pin))}, not {old}")
        if old == "-" and (cell, pin) in net_of:
            sys.exit(f"plan: spare output {cell}/{pin} is already on {net_of[(cell, pin)]}")

    with open(args.out, "w") as file:
        file.write("# Spare cells that the top's metal-only revision takes\n")
        file.write(f"# Generated by flow/revision/plan.py from the base top's routed DEF; do not edit.\n")
        file.write("# instance\tmaster\trole\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"plan: {len(rows)} spare cells written to {args.out}")

    with open(args.edits, "w") as file:
        file.write("# Connections of the top's metal-only revision, in order\n")
        file.write("# Generated by flow/revision/plan.py from the base top's routed DEF; do not edit.\n")
        file.write("# A pin leaves its present net (- for an open output) for the new one.\n")
        file.write("# instance\tpin\tpresent net\tnew net\n")
        for edit in edits:
            file.write("\t".join(edit) + "\n")
    print(f"plan: {len(edits)} connections written to {args.edits}")


if __name__ == "__main__":
    main()
