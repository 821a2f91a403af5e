#!/usr/bin/env python3
"""List the windows that a sampled DRC run read, and the SRAM pin edges they cover."""

import argparse
import glob
import math
import re
import sys

import klayout.db as db

SRAM_WIDTH = {"fakeram_256x64": 16.72, "fakeram_256x128": 16.72}
SRAM_HEIGHT = {"fakeram_256x64": 84.0, "fakeram_256x128": 84.0}
VIA_LAYERS = (21, 25, 35, 45, 55, 65)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = {}
    pattern = r"-\s+(\S+)\s+(fakeram_\w+)\s+\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        macros[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return die, macros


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
    parser.add_argument("--drc", required=True, help="the drc folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run checked")
    parser.add_argument("--pitch", type=float, default=10.0, help="largest window size in um")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    files = sorted(glob.glob(f"{args.drc}/window*.gds"), key=lambda p: int(re.findall(r"(\d+)\.gds$", p)[0]))
    if not files:
        print(f"drc windows: no window GDS in {args.drc}")
        return 1
    columns = math.ceil(die[2] / args.pitch)
    rows = math.ceil(die[3] / args.pitch)
    width, height = die[2] / columns, die[3] / rows

    # Find each window and its place on the grid
    boxes = {}
    for path in files:
        name = re.findall(r"(window\d+)\.gds$", path)[0]
        box = window_box(path)
        if box.empty():
            print(f"drc windows: {name} holds no via, so its place is unknown")
            return 1
        boxes[name] = box
    print(f"drc windows: {len(boxes)} of {columns} x {rows} = {columns * rows} windows of {width:.2f} x {height:.2f} um")

    # Draw the grid, north at the top
    read = set()
    for box in boxes.values():
        read.add((int(box.center().x // width), int(box.center().y // height)))
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in read else "." for column in range(columns)))

    # Check every SRAM pin edge against the windows
    uncovered = 0
    for name, (master, x, y, orient) in sorted(macros.items()):
        pin_x = x + SRAM_WIDTH[master] if orient in ("FN", "MY") else x
        top_y = y + SRAM_HEIGHT[master]
        hits = [w for w, box in boxes.items() if box.left <= pin_x <= box.right and box.bottom <= top_y and box.top >= y]
        uncovered += not hits
        print(f"{'covered' if hits else 'NOT covered'} {name} pin edge x = {pin_x:.3f} um: {', '.join(hits) or 'no window'}")
    print(f"drc windows: {len(macros) - uncovered} of {len(macros)} SRAM pin edges read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
