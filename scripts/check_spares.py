#!/usr/bin/env python3
"""Check the spare islands of a Bhola-ACQ layout."""

import argparse
import collections
import re
import sys

import numpy

from check_floorplan import read_lefs, read_settings

NOT_MEASURED = ("TAPCELL", "FILLER", "DECAP")
FLOP_TIED_PINS = ("CLK", "SE", "SI")


class Unreadable(Exception):
    pass


def read_def(path):
    """Units, components and net connections of a DEF file, read line by line."""
    layout = {"units": None, "design": None, "components": {}, "nets": {}}
    declared = {}
    section = None
    entry = []
    wiring = False
    start = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|NETS) (\d+) ;$", text)
                if match:
                    section = match.group(1)
                    if section in declared:
                        raise Unreadable(f"{path} line {number}: a second {section} section")
                    declared[section] = int(match.group(2))
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if not match:
                        raise Unreadable(f"{path} line {number}: units not read: {text}")
                    layout["units"] = int(match.group(1))
                elif text.startswith("DESIGN "):
                    layout["design"] = text.split()[1]
                continue

            if not entry and text == f"END {section}":
                section = None
                continue
            if not entry:
                if not text.startswith("- "):
                    raise Unreadable(f"{path} line {number}: not a {section} entry: {text[:80]}")
                start = number
                wiring = False

            # Keep a net's connections only, and skip its wiring to the ';' that ends it
            if section == "NETS":
                if not wiring:
                    entry.append(text)
                    body = text if len(entry) > 1 else (text[2:].split(None, 1) + [""])[1]
                    wiring = any(mark in re.sub(r"\([^()]*\)", "", body) for mark in "+;")
                if not text.endswith(";"):
                    continue
                name, ends = parse_net(" ".join(entry), path, start)
                if name in layout["nets"]:
                    raise Unreadable(f"{path} line {start}: net {name} given twice")
                layout["nets"][name] = ends
            else:
                entry.append(text)
                if not text.endswith(";"):
                    continue
                name, component = parse_component(" ".join(entry), path, start)
                if name in layout["components"]:
                    raise Unreadable(f"{path} line {start}: component {name} given twice")
                layout["components"][name] = component
            entry = []

    if section is not None or entry:
        raise Unreadable(f"{path}: the {section} section has no end")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        found = len(layout[name.lower()])
        if found != declared[name]:
            raise Unreadable(f"{path}: {found} entries read in {name}, the section declares {declared[name]}")
    if layout["units"] is None or layout["design"] is None:
        raise Unreadable(f"{path}: no {'UNITS DISTANCE MICRONS' if layout['design'] else 'DESIGN'} line")
    owner = {}
    for net, ends in layout["nets"].items():
        for end in ends:
            if end[0] != "PIN" and end[0] not in layout["components"]:
                raise Unreadable(f"{path}: net {net} names {end[0]}, which is not a component")
            if end in owner:
                raise Unreadable(f"{path}: pin {end[0]}/{end[1]} is on both {owner[end]} and {net}")
            owner[end] = net
    units = layout["units"]
    for component in layout["components"].values():
        if component["at"] is not None:
            component["at"] = (component["at"][0] / units, component["at"][1] / units)
    return layout


def parse_component(text, path, line):
    match = re.fullmatch(r"-\s+(\S+)\s+(\S+)(.*);", text, re.S)
    if not match:
        raise Unreadable(f"{path} line {line}: component not read: {text[:80]}")
    name, master, options = match.groups()
    component = {"master": master, "status": None, "at": None, "orient": None}
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", options)
    if place:
        component["status"] = place.group(1)
        component["at"] = (int(place.group(2)), int(place.group(3)))
        component["orient"] = place.group(4)
    elif re.search(r"\+\s+UNPLACED", options):
        component["status"] = "UNPLACED"
    elif re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)", options):
        raise Unreadable(f"{path} line {line}: placement of {name} not read: {text[:80]}")
    return name, component


def parse_net(text, path, line):
    match = re.match(r"-\s+(\S+)\s*((?:\([^()]*\)\s*)*)(.*)$", text, re.S)
    if not match or not re.match(r"(\+|;|$)", match.group(3)):
        raise Unreadable(f"{path} line {line}: net not read: {text[:80]}")
    ends = []
    for group in re.findall(r"\([^()]*\)", match.group(2)):
        end = re.fullmatch(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", group)
        if not end:
            raise Unreadable(f"{path} line {line}: connection {group} of net {match.group(1)} not read")
        ends.append((end.group(1), end.group(2)))
    return match.group(1), ends


def read_mix(settings):
    """Cells of one island by name, with their kind, from the spare settings."""
    rows = settings["spare_rows"]
    if re.sub(r"\{[^{}]*\}", "", rows).strip():
        raise Unreadable(f"spare_rows is not a list of rows: {rows.strip()[:80]}")
    mix = {}
    for row in re.findall(r"\{([^{}]*)\}", rows):
        words = row.split()
        if not words or len(words) % 2:
            raise Unreadable(f"spare_rows row '{row.strip()}' is not pairs of name and cell")
        for name, cell in zip(words[::2], words[1::2]):
            if name in mix:
                raise Unreadable(f"spare_rows names {name} twice")
            mix[name] = {"cell": cell, "kind": re.sub(r"_\d+$", "", name)}
    cells_of_kind = collections.defaultdict(set)
    for spare in mix.values():
        cells_of_kind[spare["kind"]].add(spare["cell"])
    mixed = [kind for kind, cells in cells_of_kind.items() if len(cells) > 1]
    if mixed:
        raise Unreadable(f"spare_rows gives one kind more than one cell: {', '.join(mixed)}")
    return mix


def bare(name):
    return name.replace("\\", "")


def unit_of(name):
    """Top-level instance of a cell's name, as the unit tables of the project name it."""
    if "." not in bare(name):
        return None
    return re.sub(r"\[\d+\]$", "[*]", bare(name).split(".")[0])


def assign_units(layout, masters, skip):
    """Unit of every component: its own name's, or else that of the nearest named cell it feeds."""
    components = layout["components"]
    unit = {}
    for name in sorted(components):
        if name not in skip and unit_of(name):
            unit[name] = unit_of(name)
    drivers = {}
    inputs = collections.defaultdict(list)
    for net, ends in layout["nets"].items():
        for component, pin in ends:
            if component == "PIN" or component in skip or components[component]["master"] not in masters:
                continue
            direction = masters[components[component]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = component
            elif direction == "INPUT":
                inputs[component].append(net)
    frontier = collections.deque(sorted(unit))
    while frontier:
        component = frontier.popleft()
        for net in inputs[component]:
            source = drivers.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[component]
                frontier.append(source)
    return unit


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x + width / 2, y + height / 2)


def measure(positions, members, places, reach):
    """Distance from every cell to its nearest spare, and by unit the spares within reach.

    Cells are taken in blocks to bound the memory. For each unit the result gives the fewest spares within
    reach of any one of its cells and the count within reach of at least one of them.
    """
    nearest = numpy.zeros(len(positions))
    fewest = {}
    pool = {}
    block = 4096
    for unit, index in members.items():
        within_any = numpy.zeros(len(places), dtype=bool)
        least = len(places)
        for first in range(0, len(index), block):
            part = index[first:first + block]
            distance = numpy.abs(positions[part, 0, None] - places[None, :, 0]) \
                + numpy.abs(positions[part, 1, None] - places[None, :, 1])
            within = distance <= reach + 1e-6
            nearest[part] = distance.min(axis=1)
            within_any |= within.any(axis=0)
            least = min(least, int(within.sum(axis=1).min()))
        fewest[unit] = least
        pool[unit] = int(within_any.sum())
    return nearest, fewest, pool


def write_listing(path, layout, islands, mix, masters, prefix, source):
    components = layout["components"]
    with open(path, "w") as out:
        out.write(f"# Spare islands of {layout['design']}, listed by scripts/check_spares.py from {source}\n")
        out.write("# Each island with its box in um, then its cells: name, master, origin x and y in um, orientation\n")
        for number, cells in sorted(islands.items()):
            boxes = []
            for component in (components[c] for c in cells.values()):
                if component["at"] is not None and component["master"] in masters:
                    width, height = masters[component["master"]]["size"]
                    boxes.append((*component["at"], component["at"][0] + width, component["at"][1] + height))
            if boxes:
                out.write(f"{prefix}{number} ({min(b[0] for b in boxes):.3f}, {min(b[1] for b in boxes):.3f}) "
                          f"({max(b[2] for b in boxes):.3f}, {max(b[3] for b in boxes):.3f})\n")
            else:
                out.write(f"{prefix}{number} not placed\n")
            for name in (name for name in mix if name in cells):
                component = components[cells[name]]
                place = "not placed"
                if component["at"] is not None:
                    place = f"{component['at'][0]:.3f} {component['at'][1]:.3f} {component['orient']}"
                out.write(f"  {cells[name]} {component['master']} {place}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of a placed or routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--listing", help="write the islands and their cells to this file")
    args = parser.parse_args()

    # Read the settings, the masters and the layout
    print(f"spare check: reading {args.settings}", flush=True)
    try:
        settings = read_settings(args.settings)
        prefix = settings["spare_prefix"]
        flavor = settings["spare_flavor"]
        mix = read_mix(settings)
        high_cells = set(settings["spare_high_masters"].split())
        island_count = int(settings["spare_band_columns"]) * int(settings["spare_band_rows"]) \
            + int(settings["spare_channels"]) * int(settings["spare_channel_islands"])
        reach = float(settings["spare_reach"])
        print(f"spare check: reading {len(args.lef)} LEF files", flush=True)
        masters = read_lefs(args.lef)
        print(f"spare check: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file)
    except KeyError as error:
        print(f"spare check: FAIL no setting {error} in {args.settings}")
        return 1
    except (Unreadable, OSError, ValueError) as error:
        print(f"spare check: FAIL {error}")
        return 1
    components = layout["components"]
    nets = layout["nets"]
    print(f"spare check: {len(components)} components, {len(nets)} nets; {island_count} islands of {len(mix)} "
          f"cells expected, reach {reach:g} um", flush=True)

    failures = 0

    def report(item, problems, detail):
        nonlocal failures
        if not problems:
            print(f"spare check: PASS {item}: {detail}", flush=True)
        for problem in problems:
            print(f"spare check: FAIL {item}: {problem}", flush=True)
        failures += len(problems)

    # Masters of the layout and of the mix
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    for spare in mix.values():
        spare["master"] = f"{spare['cell']}_ASAP7_75t_{flavor}"
        if spare["master"] not in masters:
            unknown.append(f"{spare['master']} of the mix")
    report("every master in the LEF files", [f"no LEF macro {master}" for master in unknown],
           f"{len({c['master'] for c in components.values()})} masters")

    def pins_of(master, direction):
        return [pin for pin, way in masters.get(master, {"pins": {}})["pins"].items() if way == direction]

    tie_high = [name for name, spare in mix.items() if spare["cell"].startswith("TIEHI")]
    tie_low = [name for name, spare in mix.items() if spare["cell"].startswith("TIELO")]
    flop_names = [name for name, spare in mix.items()
                  if all(pin in pins_of(spare["master"], "INPUT") for pin in FLOP_TIED_PINS)]

    # Sort the spares into islands and hold each to the mix
    problems = []
    if len(tie_high) != 1 or len(tie_low) != 1:
        problems.append(f"the mix holds {len(tie_high)} tie-high and {len(tie_low)} tie-low cells, not one of each")
    pattern = re.compile(rf"{re.escape(prefix)}(\d+)_(\w+)$")
    islands = collections.defaultdict(dict)
    for name in sorted(components):
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match or match.group(2) not in mix:
            problems.append(f"{name} is named as no cell of the mix")
            continue
        islands[match.group(1)][match.group(2)] = name
    expected = [f"{number:02d}" for number in range(island_count)]
    problems += [f"island {prefix}{number} is missing" for number in expected if number not in islands]
    problems += [f"island {prefix}{number} is beyond the {island_count} of the settings"
                 for number in sorted(islands) if number not in expected]
    for number, cells in sorted(islands.items()):
        problems += [f"island {prefix}{number} has no {name} ({mix[name]['cell']})" for name in mix if name not in cells]
        for name, component in sorted(cells.items()):
            if components[component]["master"] != mix[name]["master"]:
                problems.append(f"{component} is {components[component]['master']}, the mix gives {mix[name]['master']}")
    spares = {component: (number, name) for number, cells in islands.items() for name, component in cells.items()}
    report("islands of the fixed mix", problems, f"{len(islands)} islands, {len(spares)} spare cells")

    # LVT and fixed
    report("spares in LVT", [f"{s} is {components[s]['master']}" for s in sorted(spares)
                             if not components[s]["master"].endswith("_ASAP7_75t_L")], f"{len(spares)} cells")
    report("spares fixed", [f"{s} is {components[s]['status'] or 'without a placement'}" for s in sorted(spares)
                            if components[s]["status"] != "FIXED"], f"{len(spares)} cells")

    # Tie nets, each driven by its own island's tie cell alone
    net_of = {end: net for net, ends in nets.items() for end in ends}
    problems = []
    for number, cells in sorted(islands.items()):
        for side, ties in (("high", tie_high), ("low", tie_low)):
            net = f"{prefix}{number}_{side}"
            if len(ties) != 1 or ties[0] not in cells:
                continue
            tie = cells[ties[0]]
            if net not in nets:
                problems.append(f"no net {net}")
                continue
            drivers = [(c, p) for c, p in nets[net]
                       if c == "PIN" or p in pins_of(components[c]["master"], "OUTPUT")]
            want = [(tie, pin) for pin in pins_of(components[tie]["master"], "OUTPUT")]
            if drivers != want:
                problems.append(f"{net} is driven by {' '.join(f'{c}/{p}' for c, p in drivers) or 'nothing'}, not {tie}")
    report("tie nets driven by their own island's tie cells", problems, f"{2 * len(islands)} nets")

    # Inputs on the island's own tie of the side that the settings give, and outputs open
    input_problems = []
    output_problems = []
    flop_problems = []
    for component, (number, name) in sorted(spares.items()):
        if name in tie_high + tie_low:
            continue
        master = components[component]["master"]
        want = f"{prefix}{number}_{'high' if mix[name]['cell'] in high_cells else 'low'}"
        for pin in pins_of(master, "INPUT"):
            net = net_of.get((component, pin))
            if net != want:
                input_problems.append(f"{component}/{pin} is on {net or 'no net'}, not {want}")
        for pin in pins_of(master, "OUTPUT"):
            net = net_of.get((component, pin))
            others = [end for end in nets.get(net, []) if end != (component, pin)]
            if others:
                output_problems.append(f"{component}/{pin} drives {net}, which has {len(others)} other pins")
        if name in flop_names:
            for pin in FLOP_TIED_PINS:
                net = net_of.get((component, pin))
                if net != f"{prefix}{number}_low":
                    flop_problems.append(f"{component}/{pin} is on {net or 'no net'}, not {prefix}{number}_low")
    report("spare inputs on their own island's tie nets", input_problems,
           f"high for {', '.join(sorted(high_cells))}, low for the rest")
    report("spare outputs open", output_problems, "no output has a load")
    if not flop_names:
        flop_problems.insert(0, "the mix holds no flop")
    report(f"spare flops with {', '.join(FLOP_TIED_PINS)} tied low", flop_problems,
           f"{len(flop_names) * len(islands)} flops")

    # Standard cells to measure from, each in its unit
    measured = []
    unplaced = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if name in spares or master is None or master["class"].startswith("BLOCK"):
            continue
        if component["master"].startswith(NOT_MEASURED):
            continue
        (measured if component["at"] is not None else unplaced).append(name)
    problems = [f"{name} is not placed" for name in sorted(unplaced)] + ([] if measured else ["no standard cell found"])
    report("standard cells placed", problems, f"{len(measured)} cells, without spares, macros, taps, fill and decap")
    measured.sort()
    print(f"spare check: naming the units of {len(measured)} cells", flush=True)
    unit = assign_units(layout, masters, set(spares))
    cell_unit = [unit.get(name, "(top)") for name in measured]
    count = collections.Counter(cell_unit)
    units = sorted(count, key=lambda u: (u == "(top)", -count[u], u))
    members = {u: numpy.array([i for i, v in enumerate(cell_unit) if v == u]) for u in units}
    positions = numpy.array([centre(components[name], masters) for name in measured]).reshape(-1, 2)

    # Measure each kind from every cell
    kinds = list(dict.fromkeys(spare["kind"] for spare in mix.values()))
    by_kind = {}
    problems = []
    for kind in kinds:
        names = sorted(s for s, (_, name) in spares.items() if mix[name]["kind"] == kind
                       and components[s]["at"] is not None and components[s]["master"] in masters)
        print(f"spare check: measuring {kind} from {len(names)} spares", flush=True)
        if not names or not measured:
            problems.append(f"no placed spare {kind}" if not names else f"no cell to measure {kind} from")
            continue
        places = numpy.array([centre(components[s], masters) for s in names])
        nearest, fewest, pool = measure(positions, members, places, reach)
        worst = int(nearest.argmax())
        by_kind[kind] = {"spares": names, "worst": worst, "distance": nearest[worst], "fewest": fewest, "pool": pool}
        if nearest[worst] > reach + 1e-6:
            x, y = positions[worst]
            problems.append(f"{kind} is {nearest[worst]:.2f} um from {bare(measured[worst])} at ({x:.3f}, {y:.3f}), "
                            f"over {reach:g} um")
    report(f"every standard cell within {reach:g} um of a spare of each kind", problems,
           f"{len(kinds)} kinds from {len(measured)} cells")

    # Table by kind
    print()
    print("Spares by kind: count, area, and the largest distance in um (x plus y, centre to centre) from a")
    print("standard cell to the nearest spare of the kind, with that cell and its centre")
    print(f"{'kind':10s} {'master':20s} {'spares':>6s} {'um2':>8s} {'largest':>8s} {'x':>9s} {'y':>9s}  cell")
    total_area = 0.0
    for kind, figures in by_kind.items():
        master = mix[next(name for name in mix if mix[name]["kind"] == kind)]["master"]
        width, height = masters[master]["size"]
        area = len(figures["spares"]) * width * height
        total_area += area
        x, y = positions[figures["worst"]]
        print(f"{kind:10s} {master:20s} {len(figures['spares']):6d} {area:8.2f} {figures['distance']:8.2f} "
              f"{x:9.3f} {y:9.3f}  {bare(measured[figures['worst']])}")
    print(f"{len(islands)} islands, {len(spares)} spare cells, {total_area:.2f} um2 of spares")

    # Tables by unit
    tables = (
        ("fewest", f"the fewest spares of each kind within {reach:g} um of any one cell of the unit, which a change "
                   "anywhere in the unit can count on"),
        ("pool", f"the spares of each kind within {reach:g} um of at least one cell of the unit"),
    )
    for key, title in tables:
        print()
        print(f"Spares by unit: {title}")
        print(f"{'unit':24s} {'cells':>6s}" + "".join(f" {kind[:9]:>9s}" for kind in by_kind))
        for u in units:
            print(f"{u:24s} {count[u]:6d}" + "".join(f" {figures[key][u]:9d}" for figures in by_kind.values()))
    print("Cells named after no unit take the unit of the nearest named cell that they feed, and (top) holds those")
    print("that feed none.")

    if args.listing:
        write_listing(args.listing, layout, islands, mix, masters, prefix, args.def_file)
        print(f"\nspare check: listing of {len(islands)} islands written to {args.listing}")

    print()
    if failures:
        print(f"spare check: FAIL, {failures} failures")
        return 1
    print(f"spare check: PASS, {len(islands)} islands of {len(mix)} cells, every kind within {reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
