#!/usr/bin/env python3
"""Cell area of a flat netlist by unit and by kind of cell."""

import argparse
import collections
import re
import sys

# Units by instance path, first match wins
UNITS = [
    ("combiner lanes", r"u_combiner\.g_lane\[\d+\]\.u_lane\."),
    ("combiner control", r"u_combiner\."),
    ("FFT twiddle", r"u_fft\.u_stage_\d\.g_twiddle\."),
    ("FFT butterflies", r"u_fft\.u_stage_\d\."),
    ("FFT scale and transpose", r"u_fft\."),
    ("carrier NCO", r"u_carrier_nco\."),
    ("code generator", r"u_front_end\.u_code_gen\."),
    ("correlators", r"u_front_end\.g_bin\["),
    ("front end other", r"u_front_end\."),
    ("corner turn", r"u_corner_turn\."),
    ("epoch store", r"u_epoch_store\."),
    ("detector", r"u_detector\."),
    ("sample port", r"u_sample_port\."),
    ("result port", r"u_result_port\."),
    ("APB registers", r"u_apb_regs\."),
    ("sequencer", r"u_sequencer\."),
    ("clock crossings", r"u_\w+_handshake\.|u_\w*sync\w*\."),
    ("stall", r"u_stall\."),
]

# Kinds by cell master, first match wins
KINDS = [
    ("macros", r"^fakeram"),
    ("flops", r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)"),
    ("clock gates", r"^ICG"),
    ("adders and XOR", r"^(FA|HA|MAJ|XOR|XNOR)"),
    ("and-or selects", r"^(AO|OA|AOI|OAI)\d"),
    ("NAND, NOR, AND, OR", r"^(NAND|NOR|AND|OR)\d"),
    ("inverters", r"^INV"),
    ("buffers", r"^BUF"),
    ("ties", r"^TIE"),
]


def read_lefs(paths):
    """Size and output pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"area": 0.0, "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def read_netlist(path):
    """Cells of the top module: name, master and net of each pin."""
    text = open(path).read()
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        cells.append((name.lstrip("\\"), master, pins))
    return cells


def classify(value, table, default):
    for label, pattern in table:
        if re.search(pattern, value):
            return label
    return default


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-area", type=float, help="core area in um2, to print the utilization")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()

    print(f"area by unit: reading {args.netlist}", flush=True)
    masters = read_lefs(args.lef)
    cells = read_netlist(args.netlist)
    missing = sorted({master for _, master, _ in cells if master not in masters})
    if missing:
        sys.exit(f"area by unit: no LEF macro for {', '.join(missing)}")

    # Name the unit of each named cell, and find which cells drive and load each net
    unit = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(cells):
        if not name.startswith("_"):
            unit[index] = classify(name, UNITS, "top level")
        for pin, net in pins.items():
            if pin in masters[master]["outputs"]:
                drivers[net] = index
            else:
                loads[net].append(index)

    # Give each unnamed cell the unit of the nearest named cell that it feeds
    frontier = collections.deque(unit)
    while frontier:
        index = frontier.popleft()
        _, master, pins = cells[index]
        for pin, net in pins.items():
            if pin in masters[master]["outputs"]:
                continue
            source = drivers.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[index]
                frontier.append(source)
    unassigned = [index for index in range(len(cells)) if index not in unit]
    for index in unassigned:
        unit[index] = "logic into output ports"

    # Sum by unit and kind
    area = collections.defaultdict(float)
    count = collections.defaultdict(int)
    for index, (name, master, pins) in enumerate(cells):
        key = (unit[index], classify(master, KINDS, "other"))
        area[key] += masters[master]["area"]
        count[key] += 1
    kinds = [label for label, _ in KINDS[1:]] + ["other"]
    units = sorted({u for u, k in area if k != "macros"},
                   key=lambda u: -sum(area[(u, k)] for k in kinds))

    lines = []
    header = f"{'unit':28s}{'cells':>8s}{'um2':>10s}" + "".join(f"{k[:10]:>11s}" for k in kinds)
    lines.append(header)
    totals = collections.defaultdict(float)
    for u in units:
        cells_unit = sum(count[(u, k)] for k in kinds)
        area_unit = sum(area[(u, k)] for k in kinds)
        lines.append(f"{u:28s}{cells_unit:8d}{area_unit:10.2f}" + "".join(f"{area[(u, k)]:11.2f}" for k in kinds))
        for k in kinds:
            totals[k] += area[(u, k)]
    cell_area = sum(totals.values())
    cell_count = sum(count[(u, k)] for u in units for k in kinds)
    lines.append(f"{'all standard cells':28s}{cell_count:8d}{cell_area:10.2f}" + "".join(f"{totals[k]:11.2f}" for k in kinds))
    macro_area = sum(value for (u, k), value in area.items() if k == "macros")
    lines.append(f"macros {macro_area:.2f} um2; cells whose loads are only output ports {len(unassigned)}")
    if args.core_area:
        lines.append(f"utilization {100 * (cell_area + macro_area) / args.core_area:.3f}% of {args.core_area:.2f} um2")
    print("\n".join(lines))
    if args.out:
        open(args.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
