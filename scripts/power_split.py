#!/usr/bin/env python3
"""Power of a sign-off run by cell class and by unit, and the clock gates' open time."""

import argparse
import collections
import json
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
CLOCK_PORTS = ("clk", "pclk")


def read_netlist(path):
    """Instances with their master and pin connections."""
    text = pathlib.Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                continue
            pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def read_activity(path):
    """Toggle rate of each pin, as the power check annotated them."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = float(match.group(2))
    return activity


def cell_class(master, clock_cells, name):
    if master.startswith("fakeram"):
        return "macro"
    if name in clock_cells:
        return "clock"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC|DFFH|DFFL)", master):
        return "flop"
    return "logic"


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with its power check")
    parser.add_argument("--netlist", required=True, help="netlist of the layout that the run read")
    parser.add_argument("--out", help="report to write as well")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()

    folder = pathlib.Path(args.signoff)
    figures = json.load(open(folder / "report.json"))["figures"]
    for key in ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
                "leakage_power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"power split: {key} missing from {folder}/report.json")
    print(f"power split: reading {folder}/power/instances.tsv and {args.netlist}")
    power = {}
    with open(folder / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power split: unexpected columns {header}")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(leakage), float(total))
    activity = read_activity(folder / "activity" / "activity.tcl")
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit("power split: no instances read from the netlist")

    # Nets, their driver and their loads
    driver, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Walk the clock network from the clock ports through buffers, inverters and gates
    clock_cells, pending, seen = set(), list(CLOCK_PORTS), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if re.match(r"(BUF|INV|ICG|CKINV|HB)", master) and pin in ("A", "CLK"):
                clock_cells.add(name)
                out = pins.get("GCLK") or pins.get("Y")
                if out:
                    pending.append(out)

    # Give each unnamed cell the unit of the named cells that it feeds
    unit_cache = {}

    def feeds(name, depth=0):
        if name in unit_cache:
            return unit_cache[name]
        own = unit_of(name)
        if own or depth > 12:
            unit_cache[name] = own
            return own
        unit_cache[name] = None
        counts = collections.Counter()
        master, pins = instances.get(name, ("", {}))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                found = feeds(load, depth + 1)
                if found:
                    counts[found] += 1
        result = counts.most_common(1)[0][0] if counts else None
        unit_cache[name] = result
        return result

    sys.setrecursionlimit(100000)
    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    leakage = collections.Counter()
    spares = collections.Counter()
    missing = 0
    for name, (cell, leak, total) in power.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and total == 0.0:
            continue
        kind = cell_class(cell, clock_cells, name)
        spare = name.startswith(args.spare_prefix)
        unit = "(spares)" if spare else unit_of(name) or (feeds(name) if name in instances else None) or "(ports and top)"
        if name not in instances:
            missing += 1
        if kind == "clock":
            unit = "(clock tree)" if not unit_of(name) else unit
        by_class[kind] += total
        by_unit[unit][kind] += total
        if kind != "macro":
            leakage["SLVT" if cell.endswith("_SL") else "other"] += leak
        if spare:
            spares["cells"] += 1
            spares["total"] += total
            spares["leakage"] += leak

    # Each clock gate's open time, from the toggle rate of its output against the free clock
    clock_rate = activity.get("clk")
    if not clock_rate:
        sys.exit("power split: no activity for clk")
    gates = []
    for name, (master, pins) in instances.items():
        if not master.startswith("ICG"):
            continue
        out = pins.get("GCLK")
        rate = activity.get(f"{name}.GCLK")
        if rate is None:
            sys.exit(f"power split: no activity for {name}.GCLK")
        flops, flop_power, pending, seen = 0, 0.0, [out], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                master_load = instances[load][0]
                if re.match(r"(BUF|INV|HB)", master_load) and pin == "A":
                    pending.append(instances[load][1]["Y"])
                elif pin == "CLK" or master_load.startswith("fakeram"):
                    flops += 1
                    flop_power += power.get(load, ("", 0.0, 0.0))[2]
        gates.append((name, rate, flops, flop_power, seen))

    # Registers on the free clock, by unit
    gated_nets = set().union(*(g[4] for g in gates)) if gates else set()
    free = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, pins) in instances.items():
        if cell_class(master, (), name) != "flop" or pins.get("CLK") in gated_nets:
            continue
        entry = free[unit_of(name) or "(top)"]
        entry[0] += 1
        entry[1] += power.get(name, ("", 0.0, 0.0))[2]

    lines = []
    total = figures["power_mw"]
    lines.append(f"Workload {figures['workload_ns']:.0f} ns, power_mw {total:.2f}")
    lines.append("")
    lines.append(f"{'class':<28}{'mW':>9}{'sign-off figure':>18}")
    figure_of = {"macro": "macro_power_mw", "flop": "sequential_power_mw", "clock": "clock_power_mw",
                 "logic": "combinational_power_mw"}
    for kind in ("macro", "flop", "clock", "logic"):
        figure = figures[figure_of[kind]]
        lines.append(f"{kind:<28}{by_class[kind] * 1e3:>9.2f}{figure:>18.2f}")
    cells = total - figures["macro_power_mw"]
    lines.append(f"{'standard cells':<28}{(by_class['flop'] + by_class['clock'] + by_class['logic']) * 1e3:>9.2f}"
                 f"{cells:>18.2f}")
    lines.append(f"{'leakage of standard cells':<28}{sum(leakage.values()) * 1e3:>9.2f}")
    lines.append(f"{'  of which SLVT cells':<28}{leakage['SLVT'] * 1e3:>9.2f}")
    lines.append(f"{'spare cells, all power':<28}{spares['total'] * 1e3:>9.4f}   ({spares['cells']} cells)")
    lines.append(f"{'spare cells, leakage':<28}{spares['leakage'] * 1e3:>9.4f}")
    lines.append("")
    lines.append("Macro figure = the instances' Liberty power above plus the fixed figure of each instance.")
    lines.append("")
    lines.append(f"{'unit':<22}{'macro':>8}{'flop':>8}{'clock':>8}{'logic':>8}{'total':>8}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        lines.append(f"{unit:<22}" + "".join(f"{row[k] * 1e3:>8.3f}" for k in ("macro", "flop", "clock", "logic"))
                     + f"{sum(row.values()) * 1e3:>8.3f}")
    lines.append("")
    lines.append(f"{'clock gate':<52}{'open':>7}{'loads':>7}{'their mW':>10}")
    always = [0, 0.0]
    for name, rate, flops, flop_power, _ in sorted(gates, key=lambda g: -g[3]):
        share = rate / clock_rate if "pclk" not in name else rate / activity.get("pclk", rate or 1.0)
        lines.append(f"{name:<52}{share * 100:>6.1f}%{flops:>7}{flop_power * 1e3:>10.3f}")
        if share > 0.99 and "pclk" not in name:
            always[0] += flops
            always[1] += flop_power
    lines.append("")
    lines.append(f"Loads behind clk gates open in over 99% of cycles: {always[0]}, {always[1] * 1e3:.2f} mW")
    lines.append("")
    lines.append(f"{'registers on a free clock':<28}{'flops':>7}{'mW':>9}")
    for unit in sorted(free, key=lambda u: -free[u][1]):
        lines.append(f"{unit:<28}{free[unit][0]:>7}{free[unit][1] * 1e3:>9.3f}")
    lines.append(f"{'all':<28}{sum(f[0] for f in free.values()):>7}{sum(f[1] for f in free.values()) * 1e3:>9.3f}")
    if missing:
        lines.append(f"Instances of the power report that the netlist lacks: {missing}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        pathlib.Path(args.out).write_text(text + "\n")


if __name__ == "__main__":
    main()
