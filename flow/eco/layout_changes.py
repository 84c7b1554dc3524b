#!/usr/bin/env python3
# Placement and routing kept between two layouts

import argparse
import re
import sys

FILLER = re.compile(r"^FILLER")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# Read the sections of a DEF as statements, each up to its semicolon
def read_sections(path, names):
    sections = {name: [] for name in names}
    current = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names and len(words) > 1:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    for name in names:
        if not sections[name]:
            sys.exit(f"layout_changes: {path} has no {name} section")
    return sections


def components(statements, path):
    found = {}
    for text in statements:
        match = COMPONENT.match(text)
        if not match:
            if "UNPLACED" in text:
                name, master = text.split()[1:3]
                found[name] = (master, None)
                continue
            sys.exit(f"layout_changes: {path}: cannot read component {text[:80]}")
        name, master, _, status, x, y, orient = match.groups()
        found[name] = (master, (int(x), int(y), orient))
    return found


# A net's wiring is everything from its first ROUTED on, as written
def nets(statements):
    found = {}
    for text in statements:
        words = text.split(None, 2)
        name = words[1]
        rest = words[2] if len(words) > 2 else ""
        position = rest.find("+ ROUTED")
        pins = rest if position < 0 else rest[:position]
        wiring = "" if position < 0 else rest[position:]
        pins = " ".join(sorted(re.findall(r"\(\s*[^()]*?\)", pins)))
        found[name] = (pins, wiring)
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of cells and nets that two layouts hold alike")
    parser.add_argument("before", help="DEF of the base layout")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("--list", help="file that gets every changed cell and net")
    arguments = parser.parse_args()

    print(f"layout_changes: reading {arguments.before}", flush=True)
    before = read_sections(arguments.before, ("COMPONENTS", "NETS", "PINS"))
    print(f"layout_changes: reading {arguments.after}", flush=True)
    after = read_sections(arguments.after, ("COMPONENTS", "NETS", "PINS"))

    # Cells
    old_cells = components(before["COMPONENTS"], arguments.before)
    new_cells = components(after["COMPONENTS"], arguments.after)
    logic = [name for name, (master, _) in old_cells.items() if not FILLER.match(master)]
    kept = [name for name in logic if name in new_cells and new_cells[name][1] == old_cells[name][1]]
    moved = [name for name in logic if name in new_cells and new_cells[name][1] != old_cells[name][1]]
    resized = [name for name in logic if name in new_cells and new_cells[name][0] != old_cells[name][0]]
    removed = [name for name in logic if name not in new_cells]
    added = [name for name, (master, _) in new_cells.items() if name not in old_cells and not FILLER.match(master)]
    old_fillers = {name for name, (master, _) in old_cells.items() if FILLER.match(master)}
    new_fillers = {name for name, (master, _) in new_cells.items() if FILLER.match(master)}
    fillers_kept = sum(1 for name in old_fillers if name in new_fillers and new_cells[name] == old_cells[name])

    # Nets
    old_nets = nets(before["NETS"])
    new_nets = nets(after["NETS"])
    same_wiring = [name for name in old_nets if name in new_nets and new_nets[name][1] == old_nets[name][1]]
    rewired = [name for name in old_nets if name in new_nets and new_nets[name][1] != old_nets[name][1]]
    repinned = [name for name in old_nets if name in new_nets and new_nets[name][0] != old_nets[name][0]]
    gone_nets = [name for name in old_nets if name not in new_nets]
    new_only = [name for name in new_nets if name not in old_nets]
    old_pins = {text.split()[1]: text for text in before["PINS"]}
    new_pins = {text.split()[1]: text for text in after["PINS"]}
    pins_kept = sum(1 for name, text in old_pins.items() if new_pins.get(name) == text)

    def share(part, whole):
        return 100.0 * part / whole if whole else 0.0

    print(f"cells of the base (fillers aside)   {len(logic)}")
    print(f"  kept their place                  {len(kept)}  ({share(len(kept), len(logic)):.3f}%)")
    print(f"  moved                             {len(moved)}")
    print(f"  resized                           {len(resized)}")
    print(f"  removed                           {len(removed)}")
    print(f"cells added                         {len(added)}")
    print(f"fillers of the base                 {len(old_fillers)}, {fillers_kept} kept, {len(new_fillers)} now")
    print(f"nets of the base                    {len(old_nets)}")
    print(f"  wiring unchanged                  {len(same_wiring)}  ({share(len(same_wiring), len(old_nets)):.3f}%)")
    print(f"  wiring changed                    {len(rewired)}")
    print(f"  pins changed                      {len(repinned)}")
    print(f"  removed                           {len(gone_nets)}")
    print(f"nets added                          {len(new_only)}")
    print(f"ports of the base kept              {pins_kept} of {len(old_pins)}, {len(new_pins) - len(old_pins)} added")

    if arguments.list:
        with open(arguments.list, "w") as file:
            for title, names in (("cells moved", moved), ("cells resized", resized), ("cells removed", removed),
                                 ("cells added", added), ("nets rewired", rewired), ("nets with other pins", repinned),
                                 ("nets removed", gone_nets), ("nets added", new_only)):
                file.write(f"{title}: {len(names)}\n")
                for name in sorted(names):
                    file.write(f"  {name}\n")
        print(f"layout_changes: wrote {arguments.list}")


if __name__ == "__main__":
    main()
