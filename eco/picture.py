#!/usr/bin/env python3
"""Draw the cells that the 1.1 change added, over the 1.0 layout"""

import argparse
import re
import subprocess

import numpy as np

COLOURS = {
    "layout": (205, 205, 205),
    "macro": (150, 150, 150),
    "logic": (220, 30, 30),
    "detector": (30, 60, 220),
    "payload": (20, 150, 40),
    "counts": (200, 30, 200),
    "repair": (240, 140, 0),
}
ZOOM_UM = 24.0


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (\S+) (\S+) \)", section, re.M):
        cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
    return die, cells


def group_of(name, added, start):
    if name in added:
        if name.startswith("over_count_eco"):
            return "logic"
        if name.startswith("u_detector."):
            return "detector"
        if name.startswith("u_done_handshake."):
            return "payload"
        return "counts"
    return "layout" if name in start else "repair"


def draw(image, x0, y0, scale, height, cells, groups, size):
    for name, (master, x, y) in cells.items():
        group = groups[name]
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        col = int((x - x0) * scale)
        row = int(height - (y - y0) * scale)
        if group == "macro":
            continue
        radius = size if group not in ("layout",) else 0
        if 0 <= row < image.shape[0] and 0 <= col < image.shape[1]:
            image[max(row - radius, 0):row + radius + 1, max(col - radius, 0):col + radius + 1] = COLOURS[group]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the released 1.0 layout")
    parser.add_argument("--final", required=True, help="DEF of the 1.1 layout")
    parser.add_argument("--added", required=True, help="names of the cells that the edit added")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    print("picture: reading the layouts")
    die, start = read_def(args.start)
    _, cells = read_def(args.final)
    added = {line.strip().replace("\\", "") for line in open(args.added) if line.strip()}
    groups = {}
    for name, (master, x, y) in cells.items():
        groups[name] = "macro" if master.startswith("fakeram") else group_of(name, added, start)
    counts = {}
    for name, group in groups.items():
        if group not in ("layout", "macro") and not cells[name][0].startswith(("FILLER", "TAPCELL")):
            counts[group] = counts.get(group, 0) + 1
    print("picture: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))

    # Draw the die with the macros as outlines and the added cells on top
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)
    for name, (master, x, y) in cells.items():
        if groups[name] == "macro":
            col0, col1 = int((x - die[0]) * scale), int((x + 16.72 - die[0]) * scale)
            row1, row0 = int(height - (y - die[1]) * scale), int(height - (y + 84.0 - die[1]) * scale)
            image[max(row0, 0):row1, col0:col1] = COLOURS["macro"]
    draw(image, die[0], die[1], scale, height, cells, groups, 2)

    # Add a window around each register group, magnified
    panels = []
    for group in ("detector", "payload", "counts"):
        members = [cells[name] for name, g in groups.items() if g == group]
        cx = sum(m[1] for m in members) / len(members)
        cy = sum(m[2] for m in members) / len(members)
        side = args.width // 3
        zoom = side / ZOOM_UM
        panel = np.full((side, side, 3), 255, dtype=np.uint8)
        draw(panel, cx - ZOOM_UM / 2, cy - ZOOM_UM / 2, zoom, side, cells, groups, 3)
        panel[[0, -1], :] = 0
        panel[:, [0, -1]] = 0
        panels.append(panel)
        print(f"picture: {group} window centred at ({cx:.1f}, {cy:.1f}) um, {ZOOM_UM:.0f} um wide")
    strip = np.concatenate(panels, axis=1)
    strip = np.pad(strip, ((0, 0), (0, args.width - strip.shape[1]), (0, 0)), constant_values=255)
    full = np.concatenate([image, np.full((6, args.width, 3), 255, dtype=np.uint8), strip], axis=0)

    ppm = args.out.rsplit(".", 1)[0] + ".ppm"
    with open(ppm, "wb") as out:
        out.write(f"P6 {full.shape[1]} {full.shape[0]} 255\n".encode())
        out.write(full.tobytes())
    subprocess.run(["convert", ppm, args.out], check=True)
    print(f"picture: wrote {args.out}")


if __name__ == "__main__":
    main()
