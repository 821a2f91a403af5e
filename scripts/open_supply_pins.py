#!/usr/bin/env python3
"""Open the supply straps of a block abstract on their own layers."""

import argparse
import sys

from check_floorplan import read_settings

# Coordinates are handled in nanometres, so the rectangles compare exactly
SCALE = 1000


def to_grid(value):
    return round(float(value) * SCALE)


def to_microns(value):
    return f"{value / SCALE:.3f}".rstrip("0").rstrip(".")


def strap_spacing(settings, layer):
    """Spacing that the power grid keeps beside the straps of a layer, in nanometres."""
    fields = settings[f"{layer.lower()}_strap"].split()
    return to_grid(dict(zip(fields[::2], fields[1::2]))["spacing"])


def strap_track(shape, die, spacing):
    """The strap's track across the whole die, widened by the spacing on each side."""
    x1, y1, x2, y2 = shape
    if x2 - x1 >= y2 - y1:
        return (die[0], y1 - spacing, die[2], y2 + spacing)
    return (x1 - spacing, die[1], x2 + spacing, die[3])


def free_area(box, blocked):
    """Rectangles of the box that no blocked rectangle covers, in columns merged along x."""
    inside = [(max(x1, box[0]), max(y1, box[1]), min(x2, box[2]), min(y2, box[3])) for x1, y1, x2, y2 in blocked]
    inside = [rect for rect in inside if rect[0] < rect[2] and rect[1] < rect[3]]
    edges = sorted({box[0], box[2]} | {rect[0] for rect in inside} | {rect[2] for rect in inside})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in inside if rect[0] <= left and rect[2] >= right)
        bottom = box[1]
        for low, high in spans + [(box[3], box[3])]:
            if low > bottom:
                columns.append((left, bottom, right, low))
            bottom = max(bottom, high)
    merged = []
    for rect in sorted(columns, key=lambda rect: (rect[1], rect[3], rect[0])):
        last = merged[-1] if merged else None
        if last and last[1] == rect[1] and last[3] == rect[3] and last[2] == rect[0]:
            merged[-1] = (last[0], last[1], rect[2], last[3])
        else:
            merged.append(rect)
    return sorted(merged)


def read_supplies(lines, design):
    """Die box and the supply pin shapes by layer, from the design's macro in LEF lines."""
    die = None
    shapes = {}
    inside = False
    supply = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == design
        elif not inside:
            continue
        elif words[0] == "SIZE":
            die = (0, 0, to_grid(words[1]), to_grid(words[3]))
        elif words[0] == "PIN":
            supply = False
        elif words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and supply:
            shapes.setdefault(layer, []).append(tuple(to_grid(word) for word in words[1:5]))
        elif words[0] == "OBS":
            supply = False
    return die, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, help="abstract with every layer blocked")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="layers of the supply pins")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    lines = open(args.lef).read().splitlines()
    die, shapes = read_supplies(lines, args.design)
    if die is None:
        sys.exit(f"open_supply_pins: {args.lef} has no macro {args.design}")

    # Obstruct each supply layer everywhere but on the tracks of its straps
    openings = {}
    for layer in args.layers:
        if not shapes.get(layer):
            sys.exit(f"open_supply_pins: no supply pin on {layer} in {args.lef}")
        spacing = strap_spacing(settings, layer)
        tracks = [strap_track(shape, die, spacing) for shape in shapes[layer]]
        openings[layer] = free_area(die, tracks)
        print(f"open_supply_pins: {layer} keeps {len(shapes[layer])} supply straps open, "
              f"{to_microns(spacing)} um clear on each side, behind {len(openings[layer])} obstructions")

    # Replace the blanket obstruction of those layers
    written = []
    inside = False
    obstruction = False
    skipping = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            inside = words[1] == args.design
        elif inside and words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words[:1] == ["LAYER"]:
            skipping = words[1] in openings
        elif obstruction and words[:1] == ["END"]:
            for layer, rects in openings.items():
                written.append(f"    LAYER {layer} ;")
                written += [f"     RECT  {' '.join(to_microns(value) for value in rect)} ;" for rect in rects]
            obstruction = False
            skipping = False
        if not skipping:
            written.append(line)
    with open(args.out, "w") as out:
        out.write("\n".join(written) + "\n")
    print(f"open_supply_pins: abstract written to {args.out}")


if __name__ == "__main__":
    main()
