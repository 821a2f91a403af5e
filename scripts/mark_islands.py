#!/usr/bin/env python3
"""Spare islands marked on a layout picture."""

import argparse
import collections
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the picture shows")
    parser.add_argument("--picture", required=True, help="PNG written by flow/picture.tcl")
    parser.add_argument("--scale", required=True, help="area and resolution of the picture, from flow/picture.tcl")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1, resolution = (float(v) for v in open(args.scale).read().split())
    height = round((y1 - y0) / resolution)

    # Read the spare components' places
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        sys.exit(f"mark islands: no units or components in {args.def_file}")
    microns = float(units.group(1))
    pattern = re.compile(r"-\s+(" + re.escape(args.prefix) + r"(\d+)_\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         re.S)
    islands = collections.defaultdict(list)
    for entry in components.group(1).split(";"):
        match = pattern.search(entry)
        if match:
            islands[match.group(2)].append((int(match.group(3)) / microns, int(match.group(4)) / microns))
    if not islands:
        sys.exit(f"mark islands: no {args.prefix} cell in {args.def_file}")
    print(f"mark islands: {len(islands)} islands, {sum(map(len, islands.values()))} cells")

    # Draw a box round each island, padded so that the smallest stays visible
    draw = []
    pad = 1.5
    for places in islands.values():
        left = (min(x for x, _ in places) - pad - x0) / resolution
        right = (max(x for x, _ in places) + 1.0 + pad - x0) / resolution
        bottom = height - (min(y for _, y in places) - pad - y0) / resolution
        top = height - (max(y for _, y in places) + 0.27 + pad - y0) / resolution
        draw += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "#ff3030", "-strokewidth", "3", *draw,
                    args.out], check=True)
    print(f"mark islands: wrote {args.out}")


if __name__ == "__main__":
    main()
