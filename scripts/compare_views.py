#!/usr/bin/env python3
"""Compare the port slacks of each timing view with the routed block's own."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from check_handoff import netlist_ports

VIEWS = (("func", "slow", "ss"), ("func", "fast", "ff"), ("shift", "slow", "ss"), ("shift", "fast", "ff"))

PORT_GROUPS = (
    ("sample", ("smp_data[0]", "smp_ready")),
    ("result", ("res_ready", "res_data[63]")),
    ("APB", ("apb_pwdata[31]", "apb_prdata[0]")),
    ("scan", ("scan_in[0]", "scan_in[7]", "scan_en", "scan_out[0]", "scan_out[7]")),
)

# Scan ports are held or unchecked in the functional mode, so its views give them no arcs
MODE_GROUPS = {"func": ("sample", "result", "APB"), "shift": ("sample", "result", "APB", "scan")}


def write_wrapper(path, design, ports):
    """A top module with the design's ports, wired straight to one instance of its timing view."""
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        indices = buses.setdefault(base, [direction, []])[1]
        if bit:
            indices.append(int(bit.rstrip("]")))
    lines = [f"module {design}_view ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  {design} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def port_slacks(command, environment, log):
    """Run one timing session and read back its setup and hold slack by port."""
    with open(log, "w") as out:
        result = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL)
    text = open(log).read()
    slacks = {name: (setup, hold) for name, setup, hold in
              re.findall(r"^port (\S+) setup (\S+) hold (\S+)$", text, re.M)}
    if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
        sys.exit(f"compare_views: FAIL session exited {result.returncode}, last lines of {log}:\n"
                 + "".join(text.splitlines(keepends=True)[-20:]))
    return slacks


def difference(block, view):
    if "none" in (block, view):
        return "" if block == view else "missing"
    return f"{float(view) - float(block):+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--constraints", required=True, help="folder of the constraints that the views were built from")
    parser.add_argument("--odb", required=True, help="routed database that the views were built from")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs a timing script")
    parser.add_argument("--out", required=True, help="comparison table to write")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, f"{args.design}_view.v")
    write_wrapper(wrapper, args.design, netlist_ports(os.path.join(args.dir, f"{args.design}.v"), args.design))
    groups = dict(PORT_GROUPS)

    rows = []
    changes = {}
    for mode, corner, suffix in VIEWS:
        ports = [(group, port) for group in MODE_GROUPS[mode] for port in groups[group]]
        environment = dict(os.environ, HANDOFF_MODE=mode, HANDOFF_CORNER=corner, HANDOFF_ODB=args.odb,
                           HANDOFF_SDC=os.path.join(args.constraints, f"{args.design}_{mode}.sdc"),
                           HANDOFF_SPEF=os.path.join(args.dir, f"{args.design}_{suffix}.spef"),
                           HANDOFF_VIEW=os.path.join(args.dir, f"{args.design}_{mode}_{suffix}.lib"),
                           HANDOFF_ABSTRACT=os.path.join(args.dir, f"{args.design}.lef"),
                           HANDOFF_WRAPPER=wrapper, HANDOFF_PORTS=" ".join(port for _, port in ports))
        slacks = {}
        for side in ("block", "view"):
            print(f"compare_views: {mode} {suffix} {side}", flush=True)
            log = os.path.join(args.work, f"compare_{mode}_{suffix}_{side}.log")
            slacks[side] = port_slacks(shlex.split(args.run) + ["flow/handoff_ports.tcl"],
                                       dict(environment, HANDOFF_SIDE=side), log)
        for group, port in ports:
            if port not in slacks["block"] or port not in slacks["view"]:
                sys.exit(f"compare_views: FAIL no slack of {port} in the {mode} {suffix} sessions")
            block_setup, block_hold = slacks["block"][port]
            view_setup, view_hold = slacks["view"][port]
            setup = difference(block_setup, view_setup)
            hold = difference(block_hold, view_hold)
            rows.append((f"{mode} {suffix}", group, port, block_setup, view_setup, setup, block_hold, view_hold, hold))
            changes.setdefault(f"{mode} {suffix}", []).extend(
                float(change) for change in (setup, hold) if change and change != "missing")

    # Write the table, a difference being the view's slack less the block's
    header = ("view", "group", "port", "setup, block", "setup, view", "difference",
              "hold, block", "hold, view", "difference")
    widths = [max(len(header[column]), *(len(row[column]) + 4 * (column == 2) for row in rows))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = list(row)
        cells[2] = f"``{cells[2]}``"
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for view, values in changes.items():
        optimistic = sum(value > 0.05 for value in values)
        print(f"compare_views: {view} view within {max(abs(value) for value in values):.1f} ps of the block "
              f"in {len(values)} slacks, {optimistic} of them optimistic")
    if any(row[5] == "missing" or row[8] == "missing" for row in rows):
        print("compare_views: FAIL a view lacks a path that the block has")
        return 1
    print(f"compare_views: table written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
