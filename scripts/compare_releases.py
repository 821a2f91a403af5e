#!/usr/bin/env python3
"""Compare the hand-off views of two releases."""

import argparse
import fnmatch
import os
import re
import sys

from check_handoff import CORNERS, MODES
from open_supply_pins import to_grid, to_microns

PORT_GROUPS = (
    ("sample", ("smp_*",)),
    ("result", ("res_*",)),
    ("APB", ("apb_*", "irq")),
    ("scan", ("scan_*",)),
    ("clocks and resets", ("clk", "pclk", "rst_n", "presetn")),
)

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")

# A simple attribute may end at the line instead of a semicolon, because the timing model writer leaves the
# semicolon off the cell's area.
LIBERTY_TOKEN = re.compile(
    r"\s*(?:/\*.*?\*/"
    r"|(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>(?:[^)\"]|\"[^\"]*\")*)\)[ \t]*;?"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n{}]*?)[ \t]*[;\n]"
    r"|(?P<close>\}))",
    re.S,
)


class Unreadable(Exception):
    pass


def read_abstract(path, design):
    """Size, pins with their ports, and obstructions of the design's macro in a LEF file."""
    macro = {"size": None, "pins": {}, "obstructions": set()}
    inside = False
    pin = port = None
    obstruction = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ").split()
        try:
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == design
            elif not inside:
                continue
            elif words[0] == "END" and len(words) == 1:
                port = None
                obstruction = False
            elif words[0] == "END" and pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and words[1] == design:
                inside = False
            elif words[0] == "SIZE" and pin is None and words[2] == "BY":
                macro["size"] = (to_grid(words[1]), to_grid(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "ports": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "PORT" and pin is not None:
                port = set()
                pin["ports"].append(port)
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] in ("DIRECTION", "USE") and pin is not None and port is None:
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (port is not None or obstruction):
                corners = words[3:] if words[1] == "MASK" else words[1:]
                if len(corners) != 4:
                    raise ValueError
                shape = (layer, *map(to_grid, corners))
                (port if port is not None else macro["obstructions"]).add(shape)
            elif port is not None or obstruction:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number} can't be parsed: {line.strip()}")
    if macro["size"] is None:
        raise Unreadable(f"{path} has no macro {design}")
    return macro


def shape_text(shape):
    return f"{shape[0]} ({' '.join(to_microns(value) for value in shape[1:])})"


def compare_abstracts(before, after):
    """Lines of the abstract's report, and the differences among them."""
    lines = []
    differences = []
    size = " by ".join(to_microns(value) for value in after["size"])
    if before["size"] == after["size"]:
        lines.append(f"abstract: size unchanged, {size} um")
    else:
        differences.append(f"abstract: size {' by '.join(to_microns(value) for value in before['size'])} um "
                           f"became {size} um")

    # Pins by name, direction, use and the shapes of each port
    pins = [f"abstract: pin {name} removed" for name in sorted(before["pins"].keys() - after["pins"].keys())]
    pins += [f"abstract: pin {name} added" for name in sorted(after["pins"].keys() - before["pins"].keys())]
    for name in sorted(before["pins"].keys() & after["pins"].keys()):
        old = before["pins"][name]
        new = after["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                pins.append(f"abstract: pin {name} {field} {old[field]} became {new[field]}")
        if sorted(map(sorted, old["ports"])) == sorted(map(sorted, new["ports"])):
            continue
        old_shapes = set().union(*old["ports"])
        new_shapes = set().union(*new["ports"])
        pins += [f"abstract: pin {name} lost {shape_text(shape)}" for shape in sorted(old_shapes - new_shapes)]
        pins += [f"abstract: pin {name} gained {shape_text(shape)}" for shape in sorted(new_shapes - old_shapes)]
        if old_shapes == new_shapes:
            pins.append(f"abstract: pin {name} has its shapes in {len(new['ports'])} ports, "
                        f"{len(old['ports'])} before, grouped otherwise")
    if not pins:
        lines.append(f"abstract: pins unchanged ({len(after['pins'])} pins)")
    differences += pins

    # Obstructions as one set of shapes
    removed = sorted(before["obstructions"] - after["obstructions"])
    added = sorted(after["obstructions"] - before["obstructions"])
    differences += [f"abstract: obstruction removed on {shape_text(shape)}" for shape in removed]
    differences += [f"abstract: obstruction added on {shape_text(shape)}" for shape in added]
    if not removed and not added:
        layers = len({shape[0] for shape in after["obstructions"]})
        lines.append(f"abstract: obstructions unchanged ({len(after['obstructions'])} rectangles on {layers} layers)")
    return lines + differences, differences


def read_liberty(path):
    """Liberty file as nested groups: (name, arguments, attributes, children)."""
    text = open(path).read()
    root = ("file", "", {}, [])
    stack = [root]
    position = 0
    while match := LIBERTY_TOKEN.match(text, position):
        if match.group("close") and len(stack) == 1:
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
    rest = text[position:]
    if rest.strip():
        number = text.count("\n", 0, position + len(rest) - len(rest.lstrip())) + 1
        raise Unreadable(f"{path}:{number} can't be parsed: {rest.strip().splitlines()[0]}")
    if len(stack) != 1:
        raise Unreadable(f"{path} ends inside the group {stack[-1][0]} ({stack[-1][1]})")
    return root


def unit_scale(path, text, scales):
    match = re.fullmatch(r"\s*([0-9.]+)\s*,?\s*(\w+)\s*", text or "")
    if not match or match.group(2).lower() not in scales:
        raise Unreadable(f"{path} has a unit that can't be read: {text!r}")
    return float(match.group(1)) * scales[match.group(2).lower()]


def worst(path, pin, early, table):
    try:
        values = [float(value) for part in re.findall(r"\"([^\"]*)\"", table[2]["values"])
                  for value in part.split(",") if value.strip()]
    except (KeyError, ValueError):
        raise Unreadable(f"{path} has a {table[0]} table at pin {pin} that can't be read")
    if not values:
        raise Unreadable(f"{path} has an empty {table[0]} table at pin {pin}")
    return min(values) if early else max(values)


def read_view(path, design):
    """Pin capacitances in fF, and the worst value of every table of every arc in ps."""
    libraries = [group for group in read_liberty(path)[3] if group[0] == "library"]
    cells = [group for library in libraries for group in library[3] if group[0] == "cell" and group[1] == design]
    if len(cells) != 1:
        raise Unreadable(f"{path} has {len(cells)} cells {design}")
    attributes = libraries[0][2]
    time_scale = unit_scale(path, attributes.get("time_unit"), {"ps": 1, "ns": 1000})
    capacitance_scale = unit_scale(path, attributes.get("capacitive_load_unit", "").strip("()"),
                                   {"ff": 1, "pf": 1000})

    pins = {}
    arcs = {}
    members = [child for group in cells[0][3] if group[0] == "bus" for child in group[3]]
    for pin in (group for group in cells[0][3] + members if group[0] == "pin"):
        try:
            loads = [float(pin[2][name]) for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                     if name in pin[2]]
        except ValueError:
            raise Unreadable(f"{path} has a capacitance at pin {pin[1]} that can't be read")
        pins[pin[1]] = max(loads) * capacitance_scale if loads else None
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            # The model writer puts the early times in the groups with an sdf_cond, and their worst is the least.
            early = "sdf_cond" in timing[2]
            first = (pin[1], timing[2].get("related_pin", ""), kind, timing[2].get("timing_sense", ""),
                     "early" if early else "")
            early = early or kind == "min_clock_tree_path"

            # Number repeated arcs, so that none hides another
            key = first
            repeat = 1
            while key in arcs:
                repeat += 1
                key = first + (f"#{repeat}",)
            arcs[key] = {table[0]: worst(path, pin[1], early, table) * time_scale
                         for table in timing[3] if table[0] in TABLES}
    return pins, arcs


def port_group(pin):
    for group, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return group
    return "other"


def arc_text(key):
    return " ".join(part for part in key if part)


def compare_views(label, before, after, tolerance):
    """Rows of the view's table by port group, and its failures."""
    old_pins, old_arcs = before
    new_pins, new_arcs = after
    failures = [f"{label}: pin {name} removed" for name in sorted(old_pins.keys() - new_pins.keys())]
    failures += [f"{label}: pin {name} added" for name in sorted(new_pins.keys() - old_pins.keys())]
    summary = {group: {"arcs": 0, "added": 0, "removed": 0, "delay": (0.0, ""), "load": (0.0, ""), "pins": 0}
               for group in [name for name, _ in PORT_GROUPS] + ["other"]}

    # Arcs added and removed
    for key in sorted(old_arcs.keys() - new_arcs.keys()):
        summary[port_group(key[0])]["removed"] += 1
        failures.append(f"{label}: arc removed: {arc_text(key)}")
    for key in sorted(new_arcs.keys() - old_arcs.keys()):
        summary[port_group(key[0])]["added"] += 1
        failures.append(f"{label}: arc added: {arc_text(key)}")
    for key in new_arcs:
        summary[port_group(key[0])]["arcs"] += 1

    # Worst values of the arcs in both views, and those that now ask more of the chip
    asks_more = []
    for key in sorted(old_arcs.keys() & new_arcs.keys()):
        entry = summary[port_group(key[0])]
        for table in sorted(old_arcs[key].keys() | new_arcs[key].keys()):
            if table not in old_arcs[key] or table not in new_arcs[key]:
                failures.append(f"{label}: {arc_text(key)} has its {table} table in one release only")
                continue
            change = new_arcs[key][table] - old_arcs[key][table]
            # An early arc asks more when it shrinks, since its worst is its least
            if (change < 0) if "early" in key or key[2] == "min_clock_tree_path" else (change > 0):
                asks_more.append((port_group(key[0]), f"{arc_text(key)} {table}", change))
            if abs(change) > abs(entry["delay"][0]):
                entry["delay"] = (change, f"{arc_text(key)} {table}")
            if tolerance is not None and abs(change) > tolerance:
                failures.append(f"{label}: {arc_text(key)} {table} moved {change:+.2f} ps, "
                                f"over the tolerance of {tolerance:g} ps")

    # Pin capacitances
    for name in sorted(old_pins.keys() & new_pins.keys()):
        if (old_pins[name] is None) != (new_pins[name] is None):
            failures.append(f"{label}: pin {name} has a capacitance in one release only")
            continue
        change = (new_pins[name] or 0.0) - (old_pins[name] or 0.0)
        entry = summary[port_group(name)]
        entry["pins"] += 1
        if abs(change) > abs(entry["load"][0]):
            entry["load"] = (change, name)
        if change > 0:
            asks_more.append((port_group(name), f"{name} capacitance (fF)", change))

    rows = []
    for group, entry in summary.items():
        if group == "other" and not entry["arcs"] + entry["removed"] + entry["pins"]:
            continue
        rows.append((group, str(entry["arcs"]), str(entry["added"]), str(entry["removed"]),
                     f"{entry['delay'][0]:+.2f}", entry["delay"][1], f"{entry['load'][0]:+.4f}", entry["load"][1]))
    return rows, failures, asks_more


def table_lines(rows):
    header = ("group", "arcs", "added", "removed", "largest change, ps", "arc", "capacitance, fF", "pin")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def heading(title, underline):
    return ["", title, underline * len(title), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--before", required=True, help="folder of the released views")
    parser.add_argument("--after", required=True, help="folder of the new views")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--tolerance-ps", type=float, default=None,
                        help="largest change of a table's worst value that passes")
    args = parser.parse_args()

    # Remove the earlier report, so that a comparison that can't run leaves none behind
    if os.path.exists(args.out):
        os.remove(args.out)

    # Check that every view is there before reading any
    views = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    names = [f"{args.design}.lef"] + [f"{args.design}_{view}.lib" for view in views]
    paths = [os.path.join(folder, name) for folder in (args.before, args.after) for name in names]
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        print(f"compare_releases: ERROR missing or empty: {' '.join(missing)}")
        return 2

    report = [f"Release comparison of {args.design}", "=" * len(f"Release comparison of {args.design}"), "",
              f"The views in ``{args.after}`` are compared with the views in ``{args.before}``."]
    failures = []
    try:
        print(f"compare_releases: reading the abstracts of {args.design}", flush=True)
        lines, differences = compare_abstracts(*(read_abstract(os.path.join(folder, names[0]), args.design)
                                                 for folder in (args.before, args.after)))
        print("\n".join(lines), flush=True)
        report += heading("Abstract", "-") + ["::", ""] + [f"  {line}" for line in lines]
        failures += differences

        for view in views:
            label = view.replace("_", " ")
            print(f"compare_releases: reading the {label} views", flush=True)
            pair = [read_view(os.path.join(folder, f"{args.design}_{view}.lib"), args.design)
                    for folder in (args.before, args.after)]
            print(f"compare_releases: {label} view has {len(pair[1][1])} arcs and {len(pair[1][0])} pins, "
                  f"the released one {len(pair[0][1])} arcs and {len(pair[0][0])} pins", flush=True)
            rows, found, asks_more = compare_views(label, *pair, args.tolerance_ps)
            lines = table_lines(rows)
            print("\n".join(lines), flush=True)
            report += heading(f"Timing view {label}", "-") + lines
            report += ["", f"Arcs and pins of the {label} view that ask more of the chip than before, "
                       f"{len(asks_more)} in all, largest first::", ""]
            report += [f"  {group:<18} {change:+9.2f}  {text}"
                       for group, text, change in sorted(asks_more, key=lambda item: -abs(item[2]))]
            print(f"compare_releases: {label} view: {len(asks_more)} arcs and pins ask more of the chip",
                  flush=True)
            failures += found
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"compare_releases: ERROR {error}")
        return 2

    # Result, with every failing line
    tolerance = "no tolerance" if args.tolerance_ps is None else f"a tolerance of {args.tolerance_ps:g} ps"
    verdict = f"FAIL {len(failures)} difference{'s' * (len(failures) != 1)}" if failures else "PASS"
    result = [f"FAIL {failure}" for failure in failures] + [f"{verdict} ({tolerance} on the timing changes)"]
    report += heading("Result", "-") + ["::", ""] + [f"  {line}" for line in result]
    for line in result:
        print(f"compare_releases: {line}")
    with open(args.out, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"compare_releases: report written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
