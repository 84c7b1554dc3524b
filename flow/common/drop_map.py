#!/usr/bin/env python3
"""Static drop map of a level."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draw the static drop of each supply net from sign-off's voltage tables as a PNG.")
    parser.add_argument("--ir", required=True, help="sign-off run's ir folder, with NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the run judged, for the die and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of each macro")
    parser.add_argument("--net", action="append", default=[], help="supply nets, top panel first (default VDD VSS)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--full-scale", type=float, default=14.0, help="drop in mV at the top of the colour scale")
    parser.add_argument("--pixel", type=float, default=0.5, help="pixel size in um")
    parser.add_argument("--out", required=True, help="PNG to write")
    return parser.parse_args()


# Read the die and every macro's box from the DEF
def read_def(path, sizes):
    units = 1000.0
    die = None
    boxes = {}
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(x) / units
                    y = float(y) / units
                    boxes[name.replace("\\", "")] = (x, y, x + width, y + height)
    if die is None:
        sys.exit(f"drop map: no DIEAREA in {path}")
    return die, boxes


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Read each instance's supply voltage
def read_voltages(path):
    points = []
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader)
        if header[:1] != ["Instance"] or len(header) < 6:
            sys.exit(f"drop map: unexpected header in {path}: {header}")
        for row in reader:
            points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
    if not points:
        sys.exit(f"drop map: no rows in {path}")
    return points


# Colour scale from dark blue through green and yellow to red at full scale
def colours(values):
    stops = np.array([[20, 30, 110], [30, 140, 200], [60, 180, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def draw_panel(points, die, boxes, supply, full_scale, pixel, is_ground):
    width = int(np.ceil((die[2] - die[0]) / pixel))
    height = int(np.ceil((die[3] - die[1]) / pixel))
    drop = np.full((height, width), np.nan)

    # Take the worst drop of the cells in each pixel
    macro_drop = {}
    for name, x, y, volts in points:
        millivolts = 1000.0 * (volts if is_ground else supply - volts)
        if name in boxes:
            macro_drop[name] = millivolts
            continue
        column = min(width - 1, max(0, int((x - die[0]) / pixel)))
        row = min(height - 1, max(0, int((y - die[1]) / pixel)))
        if np.isnan(drop[row, column]) or millivolts > drop[row, column]:
            drop[row, column] = millivolts

    # Fill each macro with the drop at its supply pins
    for name, (x0, y0, x1, y1) in boxes.items():
        if name not in macro_drop:
            continue
        c0, c1 = int((x0 - die[0]) / pixel), int(np.ceil((x1 - die[0]) / pixel))
        r0, r1 = int((y0 - die[1]) / pixel), int(np.ceil((y1 - die[1]) / pixel))
        drop[r0:r1, c0:c1] = macro_drop[name]

    image = np.full((height, width, 3), 60, dtype=np.uint8)
    known = ~np.isnan(drop)
    image[known] = colours(drop[known] / full_scale)
    image[known & (drop > full_scale)] = (255, 255, 255)

    # Outline the macros
    for x0, y0, x1, y1 in boxes.values():
        c0, c1 = int((x0 - die[0]) / pixel), min(width - 1, int((x1 - die[0]) / pixel))
        r0, r1 = int((y0 - die[1]) / pixel), min(height - 1, int((y1 - die[1]) / pixel))
        image[r0:r1 + 1, [c0, c1]] = 0
        image[[r0, r1], c0:c1 + 1] = 0
    worst = np.nanmax(drop)
    return image[::-1], worst


def colour_bar(height, full_scale):
    values = np.linspace(full_scale, 0.0, height)[:, None].repeat(12, axis=1)
    bar = colours(values / full_scale)
    for quarter in range(5):
        bar[min(height - 1, int(quarter * (height - 1) / 4)), :] = 0
    return bar


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    nets = arguments.net or ["VDD", "VSS"]
    sizes = read_sizes(arguments.lef)
    die, boxes = read_def(arguments.def_file, sizes)
    print(f"drop map: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(boxes)} macros")

    # Stack one panel a net, with a gap and the colour bar to the right
    panels = []
    for net in nets:
        points = read_voltages(f"{arguments.ir}/{net}.voltage.csv")
        panel, worst = draw_panel(points, die, boxes, arguments.supply, arguments.full_scale, arguments.pixel, net == "VSS")
        print(f"drop map: {net}, {len(points)} points, worst {worst:.2f} mV")
        panels.append(panel)
    gap = np.full((6, panels[0].shape[1], 3), 255, dtype=np.uint8)
    stacked = panels[0]
    for panel in panels[1:]:
        stacked = np.concatenate([stacked, gap, panel])
    margin = np.full((stacked.shape[0], 8, 3), 255, dtype=np.uint8)
    image = np.concatenate([stacked, margin, colour_bar(stacked.shape[0], arguments.full_scale)], axis=1)
    write_png(arguments.out, image, f"generated by flow/common/drop_map.py from {arguments.ir} and {arguments.def_file}")
    print(f"drop map: wrote {arguments.out}, {image.shape[1]} x {image.shape[0]} pixels, "
          f"0 to {arguments.full_scale:g} mV from blue to red, white above")


if __name__ == "__main__":
    main()
