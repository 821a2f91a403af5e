#!/usr/bin/env python3
"""Draw the macro clock gates and their tap buffers over the layout."""

import argparse
import re
import subprocess

import numpy as np

COLOURS = {
    "cell": (215, 215, 215),
    "macro": (150, 150, 150),
    "clock gate": (40, 160, 40),
    "macro gate": (220, 30, 30),
    "tap": (30, 60, 220),
    "feed": (240, 140, 0),
}
SRAM_SIZE = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (\S+) (\S+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section, re.M):
        cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    return die, cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    print(f"macro gates picture: reading {args.def_file}")
    die, cells, nets = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return int(height - (y - die[1]) * scale), int((x - die[0]) * scale)

    def dot(x, y, colour, radius):
        row, col = pixel(x, y)
        image[max(row - radius, 0):row + radius + 1, max(col - radius, 0):col + radius + 1] = colour

    def line(start, end, colour):
        (row0, col0), (row1, col1) = pixel(*start), pixel(*end)
        steps = max(abs(row1 - row0), abs(col1 - col0), 1)
        for step in range(steps + 1):
            row = round(row0 + (row1 - row0) * step / steps)
            col = round(col0 + (col1 - col0) * step / steps)
            if 0 <= row < height and 0 <= col < args.width:
                image[row, col] = colour

    # Draw the cells, then the macros as blocks
    for master, x, y, _ in cells.values():
        if not master.startswith(("FILLER", "TAPCELL", "DECAP", "fakeram")):
            dot(x, y, COLOURS["cell"], 0)
    for master, x, y, _ in cells.values():
        if master in SRAM_SIZE:
            width, tall = SRAM_SIZE[master]
            top, left = pixel(x, y + tall)
            bottom, right = pixel(x + width, y)
            image[top:bottom, left:right] = COLOURS["macro"]

    # Find each macro gate and the tap buffer that feeds its clock pin
    gates = {name: cell for name, cell in cells.items() if name.endswith("u_macro_gate.u_icg")}
    taps = {name: cell for name, cell in cells.items() if name.startswith("sram_tap")}
    feeds = []
    for entry in re.split(r"\n\s*- ", nets)[1:]:
        members = re.findall(r"\( (\S+) (\w+) \)", entry)
        names = {member.replace("\\", "") for member, _ in members}
        tap = [n for n in names if n in taps]
        gate = [n for n in names if n in gates]
        if tap and gate:
            feeds.append((tap[0], gate[0]))
    print(f"macro gates picture: {len(gates)} macro gates, {len(taps)} tap buffers, {len(feeds)} joined")
    for tap, gate in feeds:
        line(taps[tap][1:3], gates[gate][1:3], COLOURS["feed"])
    for name, (master, x, y, _) in cells.items():
        if master.startswith("ICG") and name not in gates:
            dot(x, y, COLOURS["clock gate"], 1)
    for _, x, y, _ in taps.values():
        dot(x, y, COLOURS["tap"], 3)
    for _, x, y, _ in gates.values():
        dot(x, y, COLOURS["macro gate"], 3)

    ppm = args.out.rsplit(".", 1)[0] + ".ppm"
    with open(ppm, "wb") as out:
        out.write(f"P6 {args.width} {height} 255\n".encode())
        out.write(image.tobytes())
    subprocess.run(["convert", ppm, args.out], check=True)
    print(f"macro gates picture: wrote {args.out}")


if __name__ == "__main__":
    main()
