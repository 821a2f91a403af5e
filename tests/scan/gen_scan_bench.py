#!/usr/bin/env python3
"""Scan shift bench inputs from the placed netlist."""

import argparse
import glob
import os
import re
import sys

TRANSPARENT = ("BUF", "HB")
INVERTING = ("INV",)


def read_kit(folder):
    """Module and primitive texts of the kit's cell models, keyed by name."""
    modules, primitives = {}, {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def read_netlist(path):
    """Instances with their pin connections, and the port aliases of the netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.strip()] = (master, pins)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    return instances, aliases


def read_chains(path):
    """Chain domain, length and members in shift order, from the stitching report."""
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if line.startswith("chain"):
            current = int(words[1])
            chains[current] = {"domain": words[2], "length": int(words[3]), "members": []}
        elif words and current is not None:
            chains[current]["members"].append(words[0].replace("\\", ""))
    return chains


def trace(start, end, instances, loads):
    """Follow one chain from its scan_in net; give its flops and the inverters between them."""
    members, inverters, net = [], 0, start
    while True:
        todo, seen, found, reached_end = [(net, 0)], set(), [], False
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            reached_end |= current == end
            for name, pin in loads.get(current, []):
                master = instances[name][0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((name, inverted))
                elif master.startswith(TRANSPARENT + INVERTING) and pin == "A":
                    step = 1 if master.startswith(INVERTING) else 0
                    todo.append((instances[name][1]["Y"], inverted + step))
        if not found and reached_end:
            return members, inverters
        if len(found) != 1 or len(members) > len(instances):
            return members, None
        name, inverted = found[0]
        members.append(name.replace("\\", ""))
        inverters += inverted
        net = instances[name][1]["QN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt from the stitching stage")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--own", nargs="*", default=[], help="modules that the project models itself")
    parser.add_argument("--break-chain", type=int, default=3, help="chain that +break_chain cuts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the inputs
    print(f"scan bench: reading {args.netlist}", flush=True)
    instances, aliases = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    modules, primitives = read_kit(args.kit)
    print(f"scan bench: {len(instances)} instances, {len(chains)} chains in the report", flush=True)

    # Rename the kit's models for every flavor the netlist uses
    used = sorted({master for master, _ in instances.values()})
    cells = []
    missing = []
    for master in used:
        if master in args.own:
            continue
        match = re.match(r"(\w+)_(L|SL|R)$", master)
        if master.startswith("TAPCELL"):
            cells.append(f"module {master} ();\nendmodule")
        elif match and match.group(1) in modules:
            cells.append(re.sub(r"^module\s+\w+_R\b", f"module {master}", modules[match.group(1)]))
        elif not master.startswith("fakeram"):
            missing.append(master)
    if missing:
        print(f"scan bench: FAIL no model for {', '.join(missing)}")
        return 1
    with open(os.path.join(args.out, "cells.v"), "w") as out:
        out.write("`timescale 1ns/1ps\n`celldefine\n")
        out.write("\n\n".join(list(primitives.values()) + cells))
        out.write("\n`endcelldefine\n")
    print(f"scan bench: {len(cells)} cell models written", flush=True)

    # Trace every chain through the netlist and hold it to the report
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    lengths, inversions, failures = [], [], 0
    for chain in sorted(chains):
        members, inverters = trace(f"scan_in[{chain}]", aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]"),
                                   instances, loads)
        report = chains[chain]
        if inverters is None or members != report["members"] or len(members) != report["length"]:
            print(f"scan bench: FAIL chain {chain} traces {len(members)} flops, the report lists {report['length']}")
            failures += 1
            inverters = inverters or 0
        lengths.append(report["length"])
        inversions.append((report["length"] + inverters) % 2)
        print(f"scan bench: chain {chain} ({report['domain']}) {report['length']} flops, "
              f"{inverters} inverters on the path, output {'inverted' if inversions[-1] else 'true'}", flush=True)
    if failures:
        return 1

    # Write the chain figures for the testbench
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
        out.write("localparam bit CHAIN_ON_PCLK [CHAINS] = '{"
                  + ", ".join("1" if chains[c]["domain"] == "pclk" else "0" for c in sorted(chains)) + "};\n")

        # Name a flop halfway down the broken chain, whose scan input a failing run holds at 0
        broken = chains[args.break_chain]["members"]
        out.write(f"localparam int BREAK_CHAIN = {args.break_chain};\n")
        out.write(f"`define SCAN_BREAK_PIN dut.\\{broken[len(broken) // 2]} .SI\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
