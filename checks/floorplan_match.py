#!/usr/bin/env python3
# Floorplan of a layout against a reference

import argparse
import collections
import re
import sys

MACROS = r"sfe_part|fakeram.*|fakeregfile.*"
STATUSES = ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN = 12


class DefError(Exception):
    pass


# Read a DEF's floorplan statements, each as its list of words
def read_def(path, macro_pattern):
    design = {
        "path": path,
        "statements": collections.defaultdict(list),
        "declared": {},
        "macros": {},
    }
    sections = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
    kept = ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS")
    section = None
    lines = []
    try:
        file = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with file:
        for line in file:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in sections and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    design["declared"][section] = int(words[1])
                    lines = []
                    continue
                if words[0] in ("UNITS", "DIEAREA", "ROW", "TRACKS"):
                    statement = words_of(line)
                    if statement[-1] != ";":
                        raise DefError(f"{path}: {words[0]} statement runs past its line")
                    design["statements"][words[0]].append(statement[:-1])
                continue
            if line.startswith("END ") and line.split()[1:2] == [section]:
                statements = split_statements(lines, section, path)
                if section == "COMPONENTS":
                    for statement in statements:
                        if len(statement) > 2 and macro_pattern.fullmatch(statement[2]):
                            design["macros"][statement[1]] = component(statement, path)
                    if len(statements) != design["declared"][section]:
                        raise DefError(f"{path}: COMPONENTS declares {design['declared'][section]} statements, {len(statements)} read")
                elif section in kept:
                    design["statements"][section] = statements
                section = None
                continue
            if section != "NETS":
                lines.append(line)
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    return design


def words_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


# Split a section into its statements
def split_statements(lines, section, path):
    statements = []
    current = []
    for word in words_of("".join(lines)):
        if word == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise DefError(f"{path}: {section} ends inside a statement")
    return statements


def point(words, index):
    if words[index] != "(":
        raise DefError(f"expected '(' at word {index} of {' '.join(words[:6])}")
    end = words.index(")", index)
    return tuple(words[index + 1:end]), end + 1


def component(words, path):
    entry = {"master": words[2]}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{path}: cannot read component {words[1]} at '{words[index]}'")
        keyword = words[index + 1]
        if keyword in STATUSES:
            entry["status"] = keyword
            if keyword == "UNPLACED":
                index += 2
                continue
            entry["location"], index = point(words, index + 2)
            entry["orient"] = words[index]
            index += 1
            continue
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword == "HALO":
            entry["halo"] = " ".join(words[index + 2:end])
        index = end
    if "status" not in entry:
        raise DefError(f"{path}: component {words[1]} has no placement")
    return entry


# Pins
# A pin is its attributes, then one port or several, each a list of shapes
# and a placement. Shapes are compared as written, relative to the placement.
def pin(words, path):
    attributes = []
    ports = []
    shapes = []
    placement = None
    index = 2
    clauses = []
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{path}: cannot read pin {words[1]} at '{words[index]}'")
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        clauses.append(words[index + 1:end])
        index = end
    for clause in clauses:
        keyword = clause[0]
        if keyword == "PORT":
            if shapes or placement:
                ports.append((tuple(sorted(shapes)), placement))
            shapes = []
            placement = None
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            shapes.append(" ".join(clause))
        elif keyword in STATUSES:
            placement = " ".join(clause)
        else:
            attributes.append(" ".join(clause))
    if shapes or placement:
        ports.append((tuple(sorted(shapes)), placement))
    if not ports:
        raise DefError(f"{path}: pin {words[1]} has no shape")
    return {"attributes": tuple(sorted(attributes)), "ports": tuple(sorted(ports, key=repr))}


# Supply wiring
# Each wire segment, via, rectangle and polygon of a special net is one shape,
# with '*' coordinates filled in and each segment's ends in order, so that
# the same grid written in another order compares equal.
def special_net(words, path):
    name = words[1]
    shapes = collections.Counter()
    attributes = []
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{path}: cannot read special net {name} at '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            status = keyword
            if keyword == "SHIELD":
                status += " " + words[index]
                index += 1
            index = wiring(words, index, status, shapes, path, name)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            shapes[(keyword,) + tuple(words[index:end])] += 1
            index = end
        else:
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            attributes.append(" ".join([keyword] + words[index:end]))
            index = end
    return {"attributes": tuple(sorted(attributes)), "shapes": shapes}


def wiring(words, index, status, shapes, path, name):
    while True:
        layer, width = words[index], words[index + 1]
        index += 2
        options = []
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
            options.append(words[index + 1] + " " + words[index + 2])
            index += 3
        head = (status, layer, width) + tuple(options)
        previous = None
        mask = None
        last_via = None
        while index < len(words):
            word = words[index]
            if word == "(":
                coordinates, index = point(words, index)
                if previous is None:
                    if "*" in coordinates[:2]:
                        raise DefError(f"{path}: special net {name} starts a path with '*'")
                    current = tuple(map(int, coordinates))
                else:
                    current = tuple(old if new == "*" else int(new) for new, old in zip(coordinates[:2], previous[:2]))
                    current += tuple(map(int, coordinates[2:]))
                    shapes[("WIRE",) + head + tuple(sorted((previous, current)))] += 1
                previous = current
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "DO":
                if words[index + 2] != "BY" or words[index + 4] != "STEP":
                    raise DefError(f"{path}: special net {name} has a via array it cannot read")
                if last_via is None:
                    raise DefError(f"{path}: special net {name} has a via array without a via")
                shapes[last_via] -= 1
                if not shapes[last_via]:
                    del shapes[last_via]
                shapes[last_via + tuple(words[index:index + 7])] += 1
                last_via = None
                index += 7
            elif word == "NEW":
                index += 1
                break
            elif word == "+":
                return index
            else:
                if previous is None:
                    raise DefError(f"{path}: special net {name} has a via before any point")
                via = ("VIA", status, word, previous, mask)
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    via += (words[index],)
                    index += 1
                shapes[via] += 1
                last_via = via
                head = (status, "after " + word, width) + tuple(options)
                mask = None
        else:
            return index


# Comparison
class Report:
    def __init__(self):
        self.rows = []
        self.details = []
        self.failed = False

    def item(self, name, reference, new, differences):
        result = "PASS" if not differences else "FAIL"
        self.failed |= bool(differences)
        self.rows.append((name, reference, new, result))
        for line in differences[:SHOWN]:
            self.details.append(f"{name}: {line}")
        if len(differences) > SHOWN:
            self.details.append(f"{name}: and {len(differences) - SHOWN} more")


def compare_multisets(reference, new, describe):
    differences = []
    for entry in sorted((reference - new).elements(), key=repr):
        differences.append(f"only in reference: {describe(entry)}")
    for entry in sorted((new - reference).elements(), key=repr):
        differences.append(f"only in new: {describe(entry)}")
    return differences


def compare_named(reference, new, describe):
    differences = []
    for name in sorted(reference.keys() - new.keys()):
        differences.append(f"{name} missing from new")
    for name in sorted(new.keys() - reference.keys()):
        differences.append(f"{name} not in reference")
    for name in sorted(reference.keys() & new.keys()):
        if reference[name] != new[name]:
            differences.append(f"{name}: {describe(reference[name], new[name])}")
    return differences


def row_key(words):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
    key = tuple(words[2:6])
    rest = words[6:]
    if rest[:1] == ["DO"]:
        key += (rest[1], rest[3]) + (tuple(rest[5:7]) if rest[4:5] == ["STEP"] else ("0", "0"))
    else:
        key += ("1", "1", "0", "0")
    return key


def row_extent(keys):
    if not keys:
        return "no rows"
    low_x = min(int(key[1]) for key in keys)
    low_y = min(int(key[2]) for key in keys)
    high_x = max(int(key[1]) + (int(key[4]) - 1) * int(key[6]) for key in keys)
    high_y = max(int(key[2]) + (int(key[5]) - 1) * int(key[7]) for key in keys)
    return f"{len(keys)} rows, sites ({low_x} {low_y}) to ({high_x} {high_y})"


def macro_text(entry):
    text = f"{entry['master']} {entry['status']}"
    if "location" in entry:
        text += f" ({' '.join(entry['location'])}) {entry['orient']}"
    if "halo" in entry:
        text += f" halo {entry['halo']}"
    return text


def pin_difference(reference, new):
    parts = []
    if reference["attributes"] != new["attributes"]:
        parts.append(f"{'; '.join(reference['attributes'])} -> {'; '.join(new['attributes'])}")
    reference_places = [port[1] for port in reference["ports"]]
    new_places = [port[1] for port in new["ports"]]
    if reference_places != new_places:
        parts.append(f"placement {reference_places} -> {new_places}")
    reference_shapes = [port[0] for port in reference["ports"]]
    new_shapes = [port[0] for port in new["ports"]]
    if reference_shapes != new_shapes:
        parts.append(f"shapes {reference_shapes} -> {new_shapes}")
    return ", ".join(parts)


def require(design, keyword):
    if keyword not in design["statements"] and keyword not in design["declared"]:
        raise DefError(f"{design['path']} has no {keyword}")


def compare(reference, new, skipped, added_layers=frozenset(), kept_layers=frozenset(), strap_layers=frozenset()):
    report = Report()

    for keyword in ("UNITS", "DIEAREA", "ROW", "TRACKS", "PINS", "SPECIALNETS", "COMPONENTS"):
        require(reference, keyword)
        require(new, keyword)
    for design in (reference, new):
        for section in ("PINS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
            found = len(design["statements"].get(section, []))
            if section in design["declared"] and found != design["declared"][section]:
                raise DefError(f"{design['path']}: {section} declares {design['declared'][section]} statements, {found} read")
        if not design["macros"]:
            raise DefError(f"{design['path']} has no macro of the masters compared")

    # Units, die and rows
    units = [" ".join(design["statements"]["UNITS"][0]) for design in (reference, new)]
    report.item("units", units[0], units[1], [] if units[0] == units[1] else [f"{units[0]} -> {units[1]}"])
    die = [" ".join(design["statements"]["DIEAREA"][0][1:]) for design in (reference, new)]
    report.item("die area", die[0], die[1], [] if die[0] == die[1] else [f"{die[0]} -> {die[1]}"])
    rows = [collections.Counter(row_key(words) for words in design["statements"]["ROW"]) for design in (reference, new)]
    extents = [row_extent(list(counter.elements())) for counter in rows]
    differences = [] if extents[0] == extents[1] else [f"extent {extents[0]} -> {extents[1]}"]
    differences += compare_multisets(rows[0], rows[1], lambda key: "row " + " ".join(key))
    report.item("core rows", extents[0], extents[1], differences)
    if "tracks" not in skipped:
        tracks = [collections.Counter(" ".join(words[1:]) for words in design["statements"]["TRACKS"]) for design in (reference, new)]
        report.item("tracks", f"{sum(tracks[0].values())} grids", f"{sum(tracks[1].values())} grids",
                    compare_multisets(tracks[0], tracks[1], lambda text: text))

    # Macros
    report.item("macros", f"{len(reference['macros'])} placed", f"{len(new['macros'])} placed",
                compare_named(reference["macros"], new["macros"],
                              lambda old, now: f"{macro_text(old)} -> {macro_text(now)}"))

    # Pins
    pins = []
    for design in (reference, new):
        pins.append({words[1]: pin(words, design["path"]) for words in design["statements"]["PINS"]})
    report.item("pins", f"{len(pins[0])} pins", f"{len(pins[1])} pins", compare_named(pins[0], pins[1], pin_difference))

    # Placement blockages
    if "blockages" not in skipped:
        blockages = [collections.Counter(" ".join(words) for words in design["statements"].get("BLOCKAGES", []))
                     for design in (reference, new)]
        report.item("blockages", f"{sum(blockages[0].values())}", f"{sum(blockages[1].values())}",
                    compare_multisets(blockages[0], blockages[1], lambda text: text))

    # Supply grid and its vias
    # Shapes that only the new grid has pass where they lie on an added layer,
    # or are vias whose definition reaches one. Every shape of the reference
    # must still be there.
    nets = []
    for design in (reference, new):
        nets.append({words[1]: special_net(words, design["path"]) for words in design["statements"]["SPECIALNETS"]})
    new_vias = {words[1]: words[2:] for words in new["statements"].get("VIAS", [])}

    def added(shape):
        if shape[0] == "WIRE":
            return shape[2] in added_layers
        if shape[0] == "VIA" and len(shape) > 2:
            return bool(set(new_vias.get(shape[2], [])) & added_layers)
        return False

    # With kept layers given, only the grid's wires on them and the vias that
    # join two of them are compared, and the rest is counted.
    reference_vias = {words[1]: words[2:] for words in reference["statements"].get("VIAS", [])}

    def kept(shape, vias):
        if not kept_layers:
            return True
        if shape[0] == "WIRE":
            return shape[2] in kept_layers
        if shape[0] == "VIA" and len(shape) > 2:
            layers = [word for word in vias.get(shape[2], []) if re.fullmatch(r"M\d+", word)]
            return bool(layers) and set(layers) <= kept_layers
        return False

    # Straps on a strap layer are compared by net, width and the coordinate
    # across them; a strap whose ends moved is listed and passes.
    strap_notes = []
    if strap_layers:
        for name in sorted(nets[0].keys() & nets[1].keys()):
            places = []
            for design_nets in (nets[0], nets[1]):
                found = collections.defaultdict(list)
                for shape, count in design_nets[name]["shapes"].items():
                    if shape[0] != "WIRE" or shape[2] not in strap_layers or "SHAPE STRIPE" not in shape:
                        continue
                    start, end = shape[-2], shape[-1]
                    across = ("y", start[1]) if start[1] == end[1] else ("x", start[0])
                    along = (min(start[0], end[0]), max(start[0], end[0])) if across[0] == "y" \
                        else (min(start[1], end[1]), max(start[1], end[1]))
                    found[(shape[2], shape[3]) + across].extend([along] * count)
                places.append(found)
            differences = []
            for key in sorted(places[0].keys() - places[1].keys()):
                differences.append(f"strap {' '.join(map(str, key))} missing from new")
            for key in sorted(places[1].keys() - places[0].keys()):
                differences.append(f"strap {' '.join(map(str, key))} not in reference")
            moved = sum(1 for key in places[0].keys() & places[1].keys() if sorted(places[0][key]) != sorted(places[1][key]))
            report.item(f"straps {name}", f"{len(places[0])} on {','.join(sorted(strap_layers))}",
                        f"{len(places[1])} on {','.join(sorted(strap_layers))}", differences)
            if moved:
                strap_notes.append(f"straps {name}: {moved} with their ends moved, at the same place and width")
            for design_nets in (nets[0], nets[1]):
                design_nets[name]["shapes"] = collections.Counter({
                    shape: count for shape, count in design_nets[name]["shapes"].items()
                    if not (shape[0] == "WIRE" and shape[2] in strap_layers)})
    report.details.extend(strap_notes)

    if kept_layers:
        for design_nets, vias in ((nets[0], reference_vias), (nets[1], new_vias)):
            for net in design_nets.values():
                shapes = net["shapes"]
                net["other"] = sum(count for shape, count in shapes.items() if not kept(shape, vias))
                net["shapes"] = collections.Counter({shape: count for shape, count in shapes.items() if kept(shape, vias)})

    added_count = 0
    for name in sorted(nets[0].keys() | nets[1].keys()):
        if name not in nets[1] or name not in nets[0]:
            side = "new" if name not in nets[1] else "reference"
            report.item(f"grid {name}", "", "", [f"{name} missing from {side}"])
            continue
        differences = []
        if nets[0][name]["attributes"] != nets[1][name]["attributes"]:
            differences.append(f"{nets[0][name]['attributes']} -> {nets[1][name]['attributes']}")
        extra = nets[1][name]["shapes"] - nets[0][name]["shapes"]
        allowed = collections.Counter({shape: count for shape, count in extra.items() if added(shape)})
        added_count += sum(allowed.values())
        differences += compare_multisets(nets[0][name]["shapes"], nets[1][name]["shapes"] - allowed,
                                         lambda shape: " ".join(map(str, shape)))
        report.item(f"grid {name}", f"{sum(nets[0][name]['shapes'].values())} shapes",
                    f"{sum(nets[1][name]['shapes'].values())} shapes", differences)
        if kept_layers:
            report.details.append(f"grid {name}: {nets[0][name]['other']} shapes below or between other layers in the "
                                  f"reference, {nets[1][name]['other']} in the new grid, not compared")
    used = set()
    for design_nets in nets:
        for net in design_nets.values():
            for shape in net["shapes"]:
                if shape[0] == "VIA" and len(shape) > 2:
                    used.add(shape[2])
    vias = []
    for design in (reference, new):
        definitions = {words[1]: " ".join(words[2:]) for words in design["statements"].get("VIAS", [])}
        vias.append({name: text for name, text in definitions.items() if name in used})
    for name in list(vias[1]):
        if name not in vias[0] and set(vias[1][name].split()) & added_layers:
            del vias[1][name]
    if kept_layers:
        for index, definitions in enumerate((reference_vias, new_vias)):
            vias[index] = {name: text for name, text in vias[index].items()
                           if set(word for word in definitions.get(name, []) if re.fullmatch(r"M\d+", word)) <= kept_layers}
    report.item("grid vias", f"{len(vias[0])} defined", f"{len(vias[1])} defined",
                compare_named(vias[0], vias[1], lambda old, now: f"{old} -> {now}"))
    if added_layers:
        report.details.append(f"grid: {added_count} shapes on {', '.join(sorted(added_layers))} added beside the reference's")
    return report


def main():
    parser = argparse.ArgumentParser(description="Compare a layout's floorplan with a reference DEF.")
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--macros", default=MACROS, help=f"masters of the macros to compare (regular expression, {MACROS})")
    parser.add_argument("--skip", action="append", default=[], choices=("tracks", "blockages"),
                        help="leave out an item beyond the die, rows, macros, pins and grid")
    parser.add_argument("--added-layer", action="append", default=[],
                        help="a layer on which the new supply grid may add straps and vias to the reference's")
    parser.add_argument("--kept-layer", action="append", default=[],
                        help="compare the supply grid on this layer only (repeat for more); the rest is counted")
    parser.add_argument("--strap-layer", action="append", default=[],
                        help="compare the supply straps of this layer by place and width, not by their ends")
    arguments = parser.parse_args()

    pattern = re.compile(arguments.macros)
    try:
        designs = []
        for path in (arguments.reference, arguments.new):
            print(f"floorplan match: reading {path}", flush=True)
            designs.append(read_def(path, pattern))
        print("floorplan match: comparing", flush=True)
        report = compare(designs[0], designs[1], set(arguments.skip), frozenset(arguments.added_layer),
                         frozenset(arguments.kept_layer), frozenset(arguments.strap_layer))
    except (DefError, ValueError, IndexError) as error:
        print(f"floorplan match: {error}")
        print("floorplan match: FAIL")
        return 1

    widths = [max(len(str(row[column])) for row in report.rows + [("item", "reference", "new", "result")]) for column in range(4)]
    print("  ".join(title.ljust(width) for title, width in zip(("item", "reference", "new", "result"), widths)).rstrip())
    for row in report.rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for line in report.details:
        print(f"  {line}")
    if arguments.skip:
        print(f"floorplan match: not compared: {', '.join(sorted(set(arguments.skip)))}")
    print(f"floorplan match: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
