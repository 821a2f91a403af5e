#!/usr/bin/env python3
"""Print the pins of a routed block by edge and layer, from its DEF."""

import argparse
import re
import sys

EDGE_ORDER = ("north", "west", "east", "south")


def read_pins(path):
    """Die size and every pin of a DEF file, with its direction, use and shapes in microns."""
    units = 1000.0
    die = None
    pins = []
    inside = False
    text = ""
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text += line
    for entry in text.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place.group(3) != "N":
            sys.exit(f"pin_table: {name.group(1)} is placed {place.group(3)}, only N is read")
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        shapes = [(layer, x + float(x1) / units, y + float(y1) / units, x + float(x2) / units, y + float(y2) / units)
                  for layer, x1, y1, x2, y2 in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        pins.append({"name": name.group(1), "direction": direction.group(1).lower(), "use": use.group(1),
                     "shapes": shapes})
    return die, pins


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    for edge, touching in (("west", x1 <= 0), ("east", x2 >= die[0]), ("south", y1 <= 0), ("north", y2 >= die[1])):
        if touching:
            return edge
    return "inside"


def bus_name(base, bits):
    if bits == [None]:
        return base
    return f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(title).ljust(width) for title, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()
    die, pins = read_pins(args.def_file)
    print(f"pin_table: {args.design} is {die[0]:g} x {die[1]:g} um with {len(pins)} pins in {args.def_file}\n")

    # Group the signal pins by bus, edge and layer
    buses = {}
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        base, _, bit = pin["name"].partition("[")
        key = (edge_of(shape, die), shape[0], base, pin["direction"])
        along = (shape[1] + shape[3]) / 2 if key[0] in ("north", "south") else (shape[2] + shape[4]) / 2
        entry = buses.setdefault(key, {"bits": [], "positions": []})
        entry["bits"].append(int(bit.rstrip("]")) if bit else None)
        entry["positions"].append(along)
    rows = []
    for (edge, layer, base, direction), entry in sorted(
            buses.items(), key=lambda item: (EDGE_ORDER.index(item[0][0]) if item[0][0] in EDGE_ORDER else 9,
                                             min(item[1]["positions"]))):
        low, high = min(entry["positions"]), max(entry["positions"])
        span = f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"
        rows.append((edge, layer, f"``{bus_name(base, entry['bits'])}``", direction, len(entry["bits"]), span))
    print_table(("edge", "layer", "port", "direction", "pins", "position (um)"), rows)
    print()

    # Summarize the supply straps by layer
    rows = []
    sizes = set()
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = sorted(shape[1:] for shape in pin["shapes"] if shape[0] == layer)
            horizontal = shapes[0][2] - shapes[0][0] > shapes[0][3] - shapes[0][1]
            low = [shape[1] if horizontal else shape[0] for shape in shapes]
            widths = {round(shape[3] - shape[1] if horizontal else shape[2] - shape[0], 3) for shape in shapes}
            pitches = {round(second - first, 3) for first, second in zip(low, low[1:])}
            sizes.add((layer, tuple(sorted(widths)), tuple(sorted(pitches))))
            extent = (shapes[0][0], shapes[0][2]) if horizontal else (shapes[0][1], shapes[0][3])
            rows.append((layer, f"``{pin['name']}``", "horizontal" if horizontal else "vertical", len(shapes),
                         f"{'y' if horizontal else 'x'} = {low[0]:g} to {low[-1]:g}",
                         f"{'x' if horizontal else 'y'} = {extent[0]:g} to {extent[1]:g}"))
    rows = [(supply, layer, *rest) for layer, supply, *rest in sorted(rows)]
    print_table(("supply", "layer", "direction", "count", "lower edges (um)", "extent (um)"), rows)
    for layer, widths, pitches in sorted(sizes):
        print(f"pin_table: {layer} straps {' '.join(f'{value:g}' for value in widths)} um wide, "
              f"pitch {' '.join(f'{value:g}' for value in pitches)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
