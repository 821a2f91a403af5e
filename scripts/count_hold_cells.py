#!/usr/bin/env python3
"""Count hold cells by the paths they serve, with their area and leakage."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

CLOCK_PORTS = ("clk", "pclk")
FLOP_DATA = {"D": "functional", "SI": "scan"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Return pin directions, area and default VDD leakage (pW) of every cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        leakage = []
        default = None
        with open_text(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    cells[name] = {"pins": {}, "area": 0.0, "leakage": 0.0}
                    leakage, default, pin = [], None, None
                    continue
                if name is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and pin is None:
                    cells[name]["area"] = float(found.group(1))
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None:
                    cells[name]["pins"][pin] = found.group(1)
                found = re.match(r"\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", line)
                if found:
                    # Macro views give microwatts, the standard cells picowatts.
                    cells[name]["leakage"] = float(found.group(1)) * 1e6
                if re.match(r"\s*leakage_power\s*\(", line):
                    state = {"value": None, "when": False, "vdd": False}
                    leakage.append(state)
                if leakage and pin is None:
                    found = re.match(r"\s*value\s*:\s*([\d.eE+-]+)", line)
                    if found and leakage[-1]["value"] is None:
                        leakage[-1]["value"] = float(found.group(1))
                    if re.match(r"\s*when\s*:", line):
                        leakage[-1]["when"] = True
                    if re.match(r"\s*related_pg_pin\s*:\s*\"?VDD", line):
                        leakage[-1]["vdd"] = True
                        states = [s for s in leakage if s["vdd"] and s["value"] is not None]
                        plain = [s["value"] for s in states if not s["when"]]
                        if plain:
                            default = plain[0]
                        elif states:
                            default = sum(s["value"] for s in states) / len(states)
                        cells[name]["leakage"] = default
    return cells


def read_netlist(path):
    """Return the instances (master, pins to nets) and the ports of a flat netlist."""
    text = open(path).read()
    ports = {}
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M)
    for direction, high, low, body in declarations:
        for port in body.split(","):
            port = port.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
    return instances, ports


def base_port(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--corners", nargs="+", default=["SS"])
    parser.add_argument("--prefix", default="hold", help="name prefix of the cells that hold repair inserts")
    args = parser.parse_args()

    print(f"count_hold_cells: reading {args.netlist}", flush=True)
    instances, ports = read_netlist(args.netlist)
    libraries = {}
    for corner in args.corners:
        files = glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_*_[LS]*VT_{corner}_nldm_*")
        files += glob.glob(f"{args.platform}/lib/NLDM/fakeram_*.lib")
        libraries[corner] = read_liberty(files)
    cells = libraries[args.corners[0]]

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = cells.get(master, {}).get("pins", {})
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(pin) == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("", port)
        else:
            loads[port].append(("", port))

    # Clock of every register, traced down the trees from the clock ports
    clock_of = {}
    for clock in CLOCK_PORTS:
        pending = [clock]
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                if not name:
                    continue
                master, pins = instances[name]
                if pin in ("CLK", "clk") and master.startswith(("SDF", "DFF", "fakeram")):
                    clock_of[name] = clock
                elif master.startswith(("BUF", "ICG", "INV")) and pin in ("A", "CLK"):
                    out = pins.get("Y") or pins.get("GCLK")
                    if out:
                        pending.append(out)

    def is_hold(name):
        return name.startswith(args.prefix) and name[len(args.prefix):].isdigit()

    def is_register(name):
        return name in clock_of

    # Endpoints reached forward from a net, through logic up to registers, macros and ports
    def endpoints(net, limit=2000):
        found = set()
        seen = {net}
        pending = [net]
        while pending and len(found) < limit:
            current = pending.pop()
            for name, pin in loads.get(current, []):
                if not name:
                    kind = "scan" if current.startswith("scan_out") else "functional"
                    found.add((kind, None))
                    continue
                master, pins = instances[name]
                if is_register(name):
                    found.add((FLOP_DATA.get(pin, "functional"), clock_of[name]))
                    continue
                for out_pin, out_net in pins.items():
                    if cells.get(master, {}).get("pins", {}).get(out_pin) == "output" and out_net not in seen:
                        seen.add(out_net)
                        pending.append(out_net)
        return found

    # Startpoints reached backward from a net, through logic up to registers and ports
    def startpoints(net, limit=2000):
        found = set()
        seen = {net}
        pending = [net]
        while pending and len(found) < limit:
            current = pending.pop()
            if current not in driver:
                continue
            name, pin = driver[current]
            if not name:
                found.add(("port", base_port(pin)))
                continue
            if is_register(name):
                found.add(("register", clock_of[name]))
                continue
            master, pins = instances[name]
            for in_pin, in_net in pins.items():
                if cells.get(master, {}).get("pins", {}).get(in_pin) == "input" and in_net not in seen:
                    seen.add(in_net)
                    pending.append(in_net)
        return found

    holds = [name for name in instances if is_hold(name)]
    print(f"count_hold_cells: {len(holds)} hold cells of {len(instances)} instances", flush=True)

    classes = collections.Counter()
    area = collections.Counter()
    leakage = {corner: collections.Counter() for corner in args.corners}
    for name in holds:
        master, pins = instances[name]
        ends = endpoints(pins["Y"])
        starts = startpoints(pins["A"])
        start_clocks = {clock for kind, clock in starts if kind == "register"}
        start_ports = {port for kind, port in starts if kind == "port"}
        end_clocks = {clock for kind, clock in ends if clock}
        kinds = {kind for kind, clock in ends}
        if start_ports & {"scan_in"} or kinds == {"scan"}:
            label = "scan shift"
        elif start_clocks and end_clocks and not (start_clocks & end_clocks) and not start_ports:
            label = "clk and pclk crossing"
        else:
            label = "functional"
        classes[label] += 1
        area[label] += cells[master]["area"]
        for corner in args.corners:
            leakage[corner][label] += libraries[corner][master]["leakage"]

    # Standard cells and macros, without fill and taps
    totals = {group: {"cells": 0, "area": 0.0, "leakage": collections.Counter()} for group in ("standard cells", "macros")}
    for name, (master, pins) in instances.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        group = totals["macros" if master.startswith("fakeram") else "standard cells"]
        group["cells"] += 1
        group["area"] += cells.get(master, {}).get("area", 0.0)
        for corner in args.corners:
            group["leakage"][corner] += libraries[corner].get(master, {}).get("leakage", 0.0)

    header = f"{'class':<24} {'cells':>7} {'area um2':>10}" + "".join(f" {'leak ' + c + ' uW':>12}" for c in args.corners)
    print(header)
    for label in ("scan shift", "functional", "clk and pclk crossing"):
        row = f"{label:<24} {classes[label]:>7} {area[label]:>10.2f}"
        print(row + "".join(f" {leakage[c][label] / 1e6:>12.3f}" for c in args.corners))
    row = f"{'all hold cells':<24} {len(holds):>7} {sum(area.values()):>10.2f}"
    print(row + "".join(f" {sum(leakage[c].values()) / 1e6:>12.3f}" for c in args.corners))
    for label, group in totals.items():
        row = f"{label:<24} {group['cells']:>7} {group['area']:>10.2f}"
        print(row + "".join(f" {group['leakage'][c] / 1e6:>12.3f}" for c in args.corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
