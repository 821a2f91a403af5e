#!/usr/bin/env python3
"""List the windows that a sampled DRC run read, and the SRAM pin edges and block pins they cover."""

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db

SRAM_WIDTH = {"fakeram_256x64": 16.72, "fakeram_256x128": 16.72}
SRAM_HEIGHT = {"fakeram_256x64": 84.0, "fakeram_256x128": 84.0}
VIA_LAYERS = (21, 25, 35, 45, 55, 65)
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = {}
    pattern = r"-\s+(\S+)\s+(fakeram_\w+)\s+\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        macros[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return die, macros


def read_pins(path):
    """The signal pins of the block as (name, box in um). Supply pins are straps over the whole die and are left out."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        if not place:
            continue
        x, y, orient = float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)
        code = ORIENTATIONS[orient]
        shift = db.DTrans(code % 4, code >= 4, x, y)
        for shape in re.findall(r"\+ LAYER \S+ (?:MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            pins.append((entry.split()[0], shift * db.DBox(*(float(v) / units for v in shape))))
    return pins


def edge_of(box, die):
    for side, touches in (("west", box.left <= 0), ("east", box.right >= die[2]), ("north", box.top >= die[3]), ("south", box.bottom <= 0)):
        if touches:
            return side
    return "inside"


def bus_names(names):
    """Shorten res_data[0] res_data[1] res_data[2] to res_data[0:2]."""
    buses = collections.defaultdict(list)
    for name in names:
        base, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
        buses[base].append(None if index is None else int(index))
    words = []
    for base, indices in sorted(buses.items()):
        if None in indices:
            words.append(base)
        runs = []
        for index in sorted(i for i in indices if i is not None):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        words += [f"{base}[{low}]" if low == high else f"{base}[{low}:{high}]" for low, high in runs]
    return " ".join(words)


def window_box(path):
    """The window is the extent of its vias, which the split clips; wires and straps cross it whole."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            box += top.dbbox_per_layer(index)
    return box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, action="append", help="the drc folder of a sign-off run; give it again to join runs")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run checked")
    parser.add_argument("--pitch", type=float, default=10.0, help="largest window size in um")
    parser.add_argument("--pins", action="store_true", help="also list the windows that hold block pins, read and missed")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    columns = math.ceil(die[2] / args.pitch)
    rows = math.ceil(die[3] / args.pitch)
    width, height = die[2] / columns, die[3] / rows
    read, boxes = {}, {}
    for folder in args.drc:
        files = sorted(glob.glob(f"{folder}/window*.gds"), key=lambda p: int(re.findall(r"(\d+)\.gds$", p)[0]))
        if not files:
            print(f"drc windows: no window GDS in {folder}")
            return 1

        # Find each window and its place on the grid
        for path in files:
            name = re.findall(r"(window\d+)\.gds$", path)[0]
            box = window_box(path)
            if box.empty():
                print(f"drc windows: {name} in {folder} holds no via, so its place is unknown")
                return 1
            boxes[folder, name] = box
            read.setdefault((int(box.center().x // width), int(box.center().y // height)), []).append((folder, name))
        squares = {square for square, found in read.items() if any(where == folder for where, _ in found)}
        print(f"drc windows: {folder}: {len(files)} of {columns} x {rows} = {columns * rows} windows of {width:.2f} x {height:.2f} um")

        # Draw the grid, north at the top
        for row in reversed(range(rows)):
            print("  " + "".join("#" if (column, row) in squares else "." for column in range(columns)))

    # Draw the runs together
    if len(args.drc) > 1:
        print(f"drc windows: {len(read)} windows read by the {len(args.drc)} runs together")
        for row in reversed(range(rows)):
            print("  " + "".join("#" if (column, row) in read else "." for column in range(columns)))

    # Check every SRAM pin edge against the windows
    label = (lambda folder, name: f"{os.path.basename(os.path.dirname(os.path.abspath(folder)))}/{name}") if len(args.drc) > 1 else (lambda folder, name: name)
    uncovered = 0
    for name, (master, x, y, orient) in sorted(macros.items()):
        pin_x = x + SRAM_WIDTH[master] if orient in ("FN", "MY") else x
        top_y = y + SRAM_HEIGHT[master]
        hits = [label(*w) for w, box in boxes.items() if box.left <= pin_x <= box.right and box.bottom <= top_y and box.top >= y]
        uncovered += not hits
        print(f"{'covered' if hits else 'NOT covered'} {name} pin edge x = {pin_x:.3f} um: {', '.join(hits) or 'no window'}")
    print(f"drc windows: {len(macros) - uncovered} of {len(macros)} SRAM pin edges read")
    if not args.pins:
        return 0

    # Sort the block pins into windows
    # A pin that lies on a window line is listed in both windows.
    held = collections.defaultdict(set)
    for name, box in read_pins(args.def_file):
        first = (max(0, int(box.left // width)), max(0, int(box.bottom // height)))
        last = (min(columns - 1, int(box.right // width)), min(rows - 1, int(box.top // height)))
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                square = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                if box.overlaps(square):
                    held[edge_of(box, die), column, row].add(name)

    # Check every pin window against the windows read
    missed = 0
    for (edge, column, row), names in sorted(held.items(), key=lambda item: (item[0][0], item[0][1], -item[0][2])):
        hits = [label(*w) for w in read.get((column, row), [])]
        missed += not hits
        where = f"x {column * width:.1f}-{(column + 1) * width:.1f} y {row * height:.1f}-{(row + 1) * height:.1f} um"
        print(f"{'read' if hits else 'NOT read'} {edge} pin window ({column}, {row}) {where}, {len(names)} pins "
              f"{bus_names(names)}: {', '.join(hits) or 'no window'}")
    print(f"drc windows: {len(held) - missed} of {len(held)} pin windows read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
