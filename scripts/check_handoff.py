#!/usr/bin/env python3
"""Check the hand-off views of the routed Bhola-ACQ block."""

import argparse
import filecmp
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

from check_floorplan import read_settings
from open_supply_pins import SCALE, free_area, strap_spacing, strap_track, to_grid, to_microns

# Fast clock-to-output must stay below this share of the slow one
FAST_SHARE_LIMIT = 0.8

# Layers of the supply pins, which the chip's grid joins
SUPPLY_LAYERS = ("M8", "M9")

# Timing views by mode and corner
MODES = ("func", "shift")
CORNERS = ("ss", "ff")

LIBERTY_TOKEN = re.compile(
    r"\s*(?:/\*.*?\*/"
    r"|(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>(?:[^)\"]|\"[^\"]*\")*)\)\s*;"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;]*?)\s*;"
    r"|(?P<close>\}))",
    re.S,
)


def netlist_ports(path, design):
    """Port bits of the design's module and their directions."""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S).group(1)
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module, re.M):
        for name in names.replace(",", " ").split():
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_abstract(path, design):
    """Size, pins and obstructions of the design's macro in a LEF file, each pin with its use, direction and shapes."""
    macro = {"size": None, "class": None, "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    obstruction = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == design
        elif not inside:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            obstruction = True
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif obstruction and words[0] == "RECT":
            macro["obstructions"].setdefault(layer, []).append(tuple(map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and obstruction:
            obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == design:
            inside = False
    return macro


def check_supply_layers(macro, settings):
    """Supply straps free of obstructions on their layers, and every other place on the block obstructed."""
    failures = []
    width, height = macro["size"]
    die = (0, 0, to_grid(width), to_grid(height))
    straps = {}
    for supply in ("VDD", "VSS"):
        for layer, *shape in macro["pins"].get(supply, {"shapes": []})["shapes"]:
            straps.setdefault(layer, []).append((supply, tuple(to_grid(value) for value in shape)))
    if sorted(straps) != list(SUPPLY_LAYERS):
        failures.append(f"abstract has supply pins on {' '.join(sorted(straps)) or 'no layer'}, "
                        f"not on {' and '.join(SUPPLY_LAYERS)}")
    obstructions = {layer: [tuple(to_grid(value) for value in rect) for rect in rects]
                    for layer, rects in macro["obstructions"].items()}

    # Supply straps that an obstruction on their own layer covers
    for layer in SUPPLY_LAYERS:
        covered = [(supply, shape) for supply, shape in straps.get(layer, [])
                   if any(overlaps(shape, rect) for rect in obstructions.get(layer, []))]
        if covered:
            supply, shape = covered[0]
            failures.append(f"{len(covered)} of {len(straps[layer])} supply straps on {layer} are covered by an "
                            f"obstruction on {layer}, the first {supply} at {microns(shape)}")
        elif layer in straps:
            print(f"check_handoff: none of {len(straps[layer])} supply straps on {layer} is covered by an obstruction")

    # Room for a chip wire over the block, beside the straps or on the layers below them
    open_layers = []
    for index in range(1, int(SUPPLY_LAYERS[-1][1:]) + 1):
        layer = f"M{index}"
        blocked = list(obstructions.get(layer, []))
        if layer in SUPPLY_LAYERS:
            spacing = strap_spacing(settings, layer)
            blocked += [strap_track(shape, die, spacing) for _, shape in straps.get(layer, [])]
        free = free_area(die, blocked)
        if free:
            area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in free) / SCALE / SCALE
            failures.append(f"{layer} is left open over {area:.1f} um2 of the block, the first piece at {microns(free[0])}")
            open_layers.append(layer)
    if not open_layers:
        print(f"check_handoff: M1 to M{int(SUPPLY_LAYERS[-1][1:])} obstructed over the block, "
              f"but for the supply straps' tracks on {' and '.join(SUPPLY_LAYERS)}")
    return failures


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def microns(rect):
    return f"({', '.join(to_microns(value) for value in rect)})"


def read_liberty(path):
    """Liberty file as nested groups: (name, arguments, attributes, children)."""
    text = open(path).read()
    root = ("file", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"check_handoff: {path} can't be parsed near: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group("group"):
            group = (match.group("group"), match.group("group_args").strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1][2][match.group("complex")] = match.group("complex_args")
        elif match.group("simple"):
            stack[-1][2][match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            stack.pop()
    return root


def liberty_pins(cell):
    """Every pin group of a cell, bus members included, by name."""
    pins = {}
    for child in cell[3]:
        if child[0] == "pin":
            pins[child[1]] = child
        elif child[0] == "bus":
            pins.update({member[1]: member for member in child[3] if member[0] == "pin"})
    return pins


def first_entry(group, table):
    """First number of a timing table, at the least slew and load."""
    for child in group[3]:
        if child[0] == table:
            return float(re.search(r"[-0-9.eE+]+", child[2]["values"]).group(0))
    return None


def read_view(path, design):
    """Pins, arcs and clock-to-output figures of the design's cell in a Liberty file."""
    library = read_liberty(path)[3][0]
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == design]
    if not cells:
        sys.exit(f"check_handoff: FAIL {path} has no cell {design}")
    unit = library[2].get("time_unit", "").removeprefix("1")
    view = {"library": library[1], "unit": unit, "pins": {}, "arcs": 0, "clock_to_output": {}}
    for name, pin in liberty_pins(cells[0]).items():
        arcs = set()
        early = []
        late = []
        for timing in (child for child in pin[3] if child[0] == "timing"):
            view["arcs"] += 1
            kind = timing[2].get("timing_type", "combinational")
            arcs.add((timing[2].get("related_pin", ""), kind))
            if kind == "rising_edge":
                delays = [first_entry(timing, table) for table in ("cell_rise", "cell_fall")]
                delays = [delay for delay in delays if delay is not None]
                # The group with an sdf_cond holds the early times.
                (early if "sdf_cond" in timing[2] else late).append(delays)
        view["pins"][name] = {"direction": pin[2].get("direction"), "clock": pin[2].get("clock") == "true", "arcs": arcs}
        if early and late:
            view["clock_to_output"][name] = (min(min(d) for d in early), max(max(d) for d in late))
    return view


def sdc_budgets(path):
    """Clocks of each port that has an input or output delay in an SDC file."""
    budgets = {"input": {}, "output": {}}
    pattern = r"^set_(input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$"
    for kind, clock, port in re.findall(pattern, open(path).read(), re.M):
        budgets[kind].setdefault(port, set()).add(clock)
    return budgets


def sta_arc_count(path, library, design):
    """Arc sets that the static timing tool finds in a Liberty file, or None where it fails to read it."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {path}\n")
        script.write(f"puts \"arc sets [llength [[get_lib_cells {library}/{design}] timing_arc_sets]]\"\n")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script.name], capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    found = re.search(r"^arc sets (\d+)$", output, re.M)
    if result.returncode != 0 or re.search(r"^Error", output, re.M) or not found:
        print(output)
        return None
    return int(found.group(1))


def check_view(path, design, ports, budgets, label):
    """A timing view read back, with every port, both clocks and an arc for every budget."""
    failures = []
    view = read_view(path, design)
    counted = sta_arc_count(path, view["library"], design)
    if counted is None:
        failures.append(f"{label} view can't be read by the static timing tool")
    elif counted != view["arcs"]:
        failures.append(f"{label} view: the static timing tool reads {counted} arc sets of {view['arcs']}")
    else:
        print(f"check_handoff: {label} view {view['library']} read back with {counted} arc sets")
    for name, direction in ports.items():
        if name not in view["pins"] or view["pins"][name]["direction"] != direction:
            failures.append(f"{label} view lacks {direction} pin {name}")
    for clock in ("clk", "pclk"):
        pin = view["pins"].get(clock, {"clock": False, "arcs": set()})
        kinds = {kind for _, kind in pin["arcs"]}
        if not pin["clock"] or not {"min_pulse_width", "max_clock_tree_path", "min_clock_tree_path"} <= kinds:
            failures.append(f"{label} view: {clock} is no clock pin with pulse width and tree arcs")
    for port, clocks in budgets["input"].items():
        arcs = view["pins"].get(port, {"arcs": set()})["arcs"]
        for clock in clocks:
            if not {(clock, "setup_rising"), (clock, "hold_rising")} <= arcs:
                failures.append(f"{label} view: {port} has no setup and hold arcs to {clock}")
    for port, clocks in budgets["output"].items():
        for clock in clocks:
            if (clock, "rising_edge") not in view["pins"].get(port, {"arcs": set()})["arcs"]:
                failures.append(f"{label} view: {port} has no clock-to-output arc from {clock}")
    return view, failures


def check_corners(views, mode):
    """Clock-to-output of the fast view well below the slow view's."""
    failures = []
    for corner in CORNERS:
        figures = views[corner]["clock_to_output"]
        if not figures:
            failures.append(f"{mode} {corner} view has no clock-to-output arc")
            continue
        print(f"check_handoff: {mode} {corner} clock-to-output early {min(e for e, _ in figures.values()):.1f} to "
              f"{max(e for e, _ in figures.values()):.1f}, late {min(l for _, l in figures.values()):.1f} to "
              f"{max(l for _, l in figures.values()):.1f} {views[corner]['unit']}")
    shares = []
    for port, (slow_early, slow_late) in views["ss"]["clock_to_output"].items():
        fast = views["ff"]["clock_to_output"].get(port)
        if fast is None:
            failures.append(f"{mode} ff view has no clock-to-output arc at {port}")
            continue
        shares.append((max(fast[0] / slow_early, fast[1] / slow_late), port))
    if shares:
        share, port = max(shares)
        print(f"check_handoff: {mode} fast clock-to-output is at most {100 * share:.0f}% of the slow one ({port})")
        if share > FAST_SHARE_LIMIT:
            failures.append(f"{mode} fast clock-to-output at {port} is {100 * share:.0f}% of the slow one, "
                            f"over {100 * FAST_SHARE_LIMIT:.0f}%")
    return failures


def report(failures, passed):
    for failure in failures:
        print(f"check_handoff: FAIL {failure}")
    if failures:
        return 1
    print(f"check_handoff: {passed}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--dir", help="folder of the hand-off views")
    parser.add_argument("--abstract", help="check only the supply layers of this abstract")
    args = parser.parse_args()
    settings = read_settings(args.settings)

    # Supply layers of a lone abstract
    if args.abstract:
        macro = read_abstract(args.abstract, args.design)
        if macro["size"] is None:
            sys.exit(f"check_handoff: FAIL {args.abstract} has no macro {args.design}")
        print(f"check_handoff: supply layers of {args.abstract}")
        return report(check_supply_layers(macro, settings), "the supply layers passed")
    if not args.dir:
        parser.error("give --dir or --abstract")

    failures = []
    suffixes = [".gds", ".lef", ".v", "_ss.spef", "_ff.spef", "_func.sdc", "_shift.sdc"]
    suffixes += [f"_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    path = {suffix: os.path.join(args.dir, f"{args.design}{suffix}") for suffix in suffixes}
    missing = [name for name in path.values() if not os.path.isfile(name) or os.path.getsize(name) == 0]
    if missing:
        sys.exit(f"check_handoff: FAIL missing or empty: {' '.join(missing)}")
    ports = netlist_ports(path[".v"], args.design)
    print(f"check_handoff: netlist has {len(ports)} port bits")

    # Pins of the abstract, each on its edge and layer
    macro = read_abstract(path[".lef"], args.design)
    width, height = macro["size"]
    print(f"check_handoff: abstract is a {macro['class']} of {width} x {height} um with {len(macro['pins'])} pins")
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    sides = [(settings["sample_ports"], "west", horizontal), (settings["result_ports"], "east", horizontal)]
    counts = {}
    for name, direction in sorted(ports.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"abstract has no pin {name}")
            continue
        side, layer = "north", vertical
        for patterns, group_side, group_layer in sides:
            if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns.split()):
                side, layer = group_side, group_layer
        if pin["direction"] != direction.upper():
            failures.append(f"pin {name} is {pin['direction']}, the netlist has {direction}")
        touching = {"west": lambda s: s[1] == 0.0, "east": lambda s: s[3] == width, "north": lambda s: s[4] == height}[side]
        if not pin["shapes"] or not all(shape[0] == layer and touching(shape) for shape in pin["shapes"]):
            failures.append(f"pin {name} is not on {layer} at the {side} edge: {pin['shapes']}")
        counts[(side, layer)] = counts.get((side, layer), 0) + 1
    for (side, layer), count in sorted(counts.items()):
        print(f"check_handoff: {count} pins on {layer} at the {side} edge")
    extra = sorted(set(macro["pins"]) - set(ports) - {"VDD", "VSS"})
    if extra:
        failures.append(f"abstract has pins that the netlist lacks: {' '.join(extra)}")

    # Supply pins, open to the chip on their layers
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            failures.append(f"abstract has no {use.lower()} pin {supply} with shapes")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        print(f"check_handoff: {supply} has {len(pin['shapes'])} shapes on {' '.join(layers)}")
    failures += check_supply_layers(macro, settings)

    # Parasitics of both corners, from the kit's one set of extraction rules
    same = filecmp.cmp(path["_ss.spef"], path["_ff.spef"], shallow=False)
    print(f"check_handoff: ss and ff parasitics are {'the same' if same else 'different'} files")

    # Timing views of each mode, read back and held to that mode's budgets
    for mode in MODES:
        budgets = sdc_budgets(path[f"_{mode}.sdc"])
        views = {}
        for corner in CORNERS:
            views[corner], found = check_view(path[f"_{mode}_{corner}.lib"], args.design, ports, budgets,
                                              f"{mode} {corner}")
            failures += found
            # The shift view times the scan enable against both clocks for the change between shift and capture.
            if mode == "shift":
                arcs = views[corner]["pins"].get("scan_en", {"arcs": set()})["arcs"]
                for clock in ("clk", "pclk"):
                    if not {(clock, "setup_rising"), (clock, "hold_rising")} <= arcs:
                        failures.append(f"{mode} {corner} view: scan_en has no setup and hold arcs to {clock}")
        print(f"check_handoff: {mode} views have the arcs of {len(budgets['input'])} inputs and "
              f"{len(budgets['output'])} outputs with budgets")
        failures += check_corners(views, mode)
    return report(failures, "every view passed")


if __name__ == "__main__":
    sys.exit(main())
