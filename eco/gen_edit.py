#!/usr/bin/env python3
"""Write the cells of a synthesized delta netlist as a layout edit script"""

import argparse
import re
import sys

# New registers take the names that a fresh synthesis of the 1.1 RTL gives them: the unit of each
# register of the delta, and the offset of its bits there
REGISTER_UNITS = {
    "found_count_q": ("u_detector.found_count_q", 0, "detector"),
    "count_low_q": ("u_detector.count_low_q", 0, "detector"),
    "count_carry_q": ("u_detector.count_carry_q", 0, "detector"),
    "count_high_q": ("u_detector.count_high_q", 0, "detector"),
    "payload_q": ("u_done_handshake.payload_q", 48, "payload"),
    "over_count_read_q": ("u_apb_regs.over_count_q", 0, "counts"),
}
CELL_PREFIX = "over_count_eco"


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = []
    body = text[text.index(");") + 2:]
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        connections = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)
        cells.append((master, name.lstrip("\\"), connections))
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("gen_edit: the delta netlist has assign statements, which the edit can't place")
    return module, ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized delta netlist")
    parser.add_argument("--reference", required=True, help="fresh synthesis of the 1.1 RTL, for the register names")
    parser.add_argument("--out", required=True, help="Tcl script to write")
    args = parser.parse_args()

    # Find the register names of the reference, by the register and bit that they hold
    reference = {}
    for name in re.findall(r"^\s*\w+\s+\\(\S+\$\w+)\s", open(args.reference).read(), re.M):
        reference[name.split("$")[0]] = name

    module, ports, cells = parse(args.netlist)
    print(f"gen_edit: {module}: {len(cells)} cells, {len(ports)} ports")

    lines = [f"# Cells of {module}, written by eco/gen_edit.py from {args.netlist}", ""]
    nets = set()
    flops = 0
    for master, name, connections in cells:
        for pin, net in connections:
            if re.fullmatch(r"\d+'[bh]\w+", net):
                sys.exit(f"gen_edit: {name}/{pin} is tied to {net}; the edit takes no constants")
            base = net.split("[")[0]
            if base not in ports:
                nets.add(net)

    # Check that every own net has exactly one driver, so that no cell was missed
    drivers = {}
    for master, name, connections in cells:
        for pin, net in connections:
            if pin in ("Y", "QN", "CON", "SN", "YS", "YC"):
                drivers[net] = drivers.get(net, 0) + 1
    for net in sorted(nets) + [p for p, (d, w) in ports.items() if d == "output" and not w]:
        if drivers.get(net, 0) != 1:
            sys.exit(f"gen_edit: net {net} has {drivers.get(net, 0)} drivers among the cells read")

    # Make the delta's own nets
    lines.append("# Make the delta's own nets")
    for net in sorted(nets):
        lines.append(f"dict set delta_nets {{{net}}} [odb::dbNet_create $block {{{CELL_PREFIX}_net{net}}}]")
    for port, (direction, width) in ports.items():
        if direction != "output":
            continue
        bits = [f"{port}[{b}]" for b in range(int(width[1:-1].split(":")[0]), -1, -1)] if width else [port]
        for bit in bits:
            safe = bit.replace("[", "_").replace("]", "")
            lines.append(f"dict set delta_nets {{{bit}}} [odb::dbNet_create $block {{{CELL_PREFIX}_{safe}}}]")
            lines.append(f"dict set delta_outputs {{{bit}}} [dict get $delta_nets {{{bit}}}]")
    lines.append("")

    # Make the cells, scan flops in place of the plain ones
    lines.append("# Make the cells, scan flops in place of plain flops")
    for master, name, connections in cells:
        group = "logic"
        flop = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        if flop:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?\$\w+", name)
            if not match or match.group(1) not in REGISTER_UNITS:
                sys.exit(f"gen_edit: register {name} has no 1.1 name")
            base, offset, group = REGISTER_UNITS[match.group(1)]
            wanted = base if match.group(2) is None else f"{base}[{int(match.group(2)) + offset}]"
            name = reference.get(wanted)
            if name is None:
                sys.exit(f"gen_edit: the 1.1 synthesis has no register {wanted}")
            # Escape the brackets as the 1.0 names are, so that they stay one name in DEF and Verilog
            name = name.replace("[", "\\[").replace("]", "\\]")
            flops += 1
        elif "DFF" in master or "SDF" in master:
            sys.exit(f"gen_edit: {name} is a {master}, which the edit can't make a scan flop")
        else:
            name = f"{CELL_PREFIX}{name.strip('_').join(['_', ''])}"
        lines.append(f"set inst [new_cell {master} {{{name}}} {group}]")
        for pin, net in connections:
            base = net.split("[")[0]
            if base in ports and ports[base][0] == "input":
                lines.append(f"[$inst findITerm {pin}] connect [dict get $port_nets {{{net}}}]")
            else:
                lines.append(f"[$inst findITerm {pin}] connect [dict get $delta_nets {{{net}}}]")
    lines.append("")
    open(args.out, "w").write("\n".join(lines))
    print(f"gen_edit: wrote {args.out}: {len(cells)} cells, {flops} of them scan flops, {len(nets)} own nets")


if __name__ == "__main__":
    main()
