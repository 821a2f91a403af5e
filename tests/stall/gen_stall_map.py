#!/usr/bin/env python3
"""Stall regions for the stall checker."""

import argparse
import os
import re
import sys

STALL_COPIES = "u_stall.stall_q"
STALL_UNIT = "u_stall."
RESET_UNIT = "u_clk_reset_sync."
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_SUFFIX = ".u_icg"
BUFFERS = ("BUF", "HB")
OPENING = ("(", "[", "{")
CLOSING = (")", "]", "}")

# Registers that the checker reads beside the regions
PROBES = {
    "samples_owed": "u_sample_port.samples_owed",
    "reset": "u_clk_reset_sync.reset_stage4",
    "start": "u_sequencer.pass_start_q",
    "abort": "u_sequencer.pass_abort_q",
}

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "signed", "assign",
    "always", "initial", "begin", "end", "if", "else", "case", "casez", "casex", "endcase", "default",
    "posedge", "negedge", "or", "unique", "priority", "integer", "genvar", "for",
}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<operator><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|~&|~\||~\^|\^~|\*\*|.)
""", re.X | re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "name" and value in KEYWORDS:
            kind = "keyword"
        tokens.append((kind, value))
    return tokens


def references(tokens):
    """Names read by an expression, each with its bit when a constant bit select follows."""
    found = []
    for index, (kind, value) in enumerate(tokens):
        if kind != "name":
            continue
        bit = None
        if (index + 3 < len(tokens) and tokens[index + 1][1] == "[" and tokens[index + 2][0] == "number"
                and tokens[index + 3][1] == "]" and tokens[index + 2][1].isdigit()):
            bit = int(tokens[index + 2][1])
        found.append((value, bit))
    return found


class Elaboration:
    """Declarations, logic, registers and cells of one flat module."""

    def __init__(self, path):
        self.tokens = tokenize(open(path).read())
        self.position = 0
        self.ranges = {}
        self.logic = {}
        self.registers = {}
        self.cells = []
        self.parse()

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            sys.exit(f"stall map: FAIL expected '{value}' near token {self.position}, found '{token[1]}'")

    def until(self, stops):
        """Tokens up to the first of stops at depth 0, which is consumed."""
        depth, found = 0, []
        while True:
            kind, value = self.take()
            if kind == "end":
                sys.exit("stall map: FAIL unexpected end of the elaborated design")
            if depth == 0 and value in stops:
                return found, value
            if value in OPENING:
                depth += 1
            elif value in CLOSING:
                depth -= 1
            found.append((kind, value))

    def parse(self):
        while self.peek()[0] != "end":
            kind, value = self.peek()
            if value == "module":
                self.until({";"})
            elif value in ("input", "output", "inout", "wire", "reg", "logic", "integer"):
                self.declaration()
            elif value == "assign":
                self.take()
                target, _ = self.until({"="})
                source, _ = self.until({";"})
                self.add_logic(target, references(source))
            elif value == "always":
                self.always()
            elif value == "initial":
                self.take()
                self.statement([], None)
            elif value == "endmodule":
                self.take()
            elif kind == "name":
                self.cell()
            else:
                sys.exit(f"stall map: FAIL cannot read '{value}' at token {self.position}")

    def declaration(self):
        words, _ = self.until({";"})
        packed = None
        index = 1
        if index < len(words) and words[index][1] == "signed":
            index += 1
        if index < len(words) and words[index][1] == "[":
            close = [w[1] for w in words].index("]", index)
            bounds = [w[1] for w in words[index + 1:close]]
            if len(bounds) == 3 and bounds[1] == ":" and bounds[0].isdigit() and bounds[2].isdigit():
                packed = (int(bounds[0]), int(bounds[2]))
            index = close + 1
        depth = 0
        expect_name = True
        for kind, value in words[index:]:
            if value in OPENING:
                depth += 1
            elif value in CLOSING:
                depth -= 1
            elif depth == 0 and value == ",":
                expect_name = True
            elif depth == 0 and expect_name and kind == "name":
                self.ranges[value] = packed or (0, 0)
                expect_name = False

    def add_logic(self, target, sources):
        for name in {value for kind, value in target if kind == "name"}:
            self.logic.setdefault(name, []).append(sources)

    def always(self):
        self.take()
        self.expect("@")
        clock = None
        if self.peek()[1] == "*":
            self.take()
        else:
            self.expect("(")
            sensitivity, _ = self.until({")"})
            if sensitivity and sensitivity[0][1] == "*":
                sensitivity = []
            for index, (kind, value) in enumerate(sensitivity):
                if value == "posedge" and clock is None:
                    clock = sensitivity[index + 1][1]
        self.statement([], clock)

    def statement(self, conditions, clock):
        kind, value = self.peek()
        if value == "begin":
            self.take()
            if self.peek()[1] == ":":
                self.take()
                self.take()
            while self.peek()[1] != "end":
                self.statement(conditions, clock)
            self.take()
        elif value == "if":
            self.take()
            self.expect("(")
            condition, _ = self.until({")"})
            inner = conditions + references(condition)
            self.statement(inner, clock)
            if self.peek()[1] == "else":
                self.take()
                self.statement(inner, clock)
        elif value in ("unique", "priority"):
            self.take()
            self.statement(conditions, clock)
        elif value in ("case", "casez", "casex"):
            self.take()
            self.expect("(")
            selector, _ = self.until({")"})
            inner = conditions + references(selector)
            while self.peek()[1] != "endcase":
                if self.peek()[1] == "default":
                    self.take()
                    if self.peek()[1] == ":":
                        self.take()
                    self.statement(inner, clock)
                else:
                    labels, _ = self.until({":"})
                    self.statement(inner + references(labels), clock)
            self.take()
        elif value == ";":
            self.take()
        else:
            target, _ = self.until({"=", "<="})
            source, _ = self.until({";"})
            sources = conditions + references(source)
            if clock is None:
                self.add_logic(target, sources)
            else:
                for name in {v for k, v in target if k == "name"}:
                    entry = self.registers.setdefault(name, {"clocks": set(), "sources": []})
                    entry["clocks"].add(clock)
                    entry["sources"].extend(sources)

    def cell(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            self.until({")"})
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin], _ = self.until({")"})
        self.take()
        self.expect(";")
        self.cells.append((master, name, pins))

    def alias(self, name):
        """Follow plain copies back to the signal they copy."""
        seen = set()
        while name not in seen:
            seen.add(name)
            drivers = self.logic.get(name, [])
            if len(drivers) != 1 or len(drivers[0]) != 1 or drivers[0][0][1] is not None:
                break
            name = drivers[0][0][0]
        return name

    def cone(self, sources):
        """Registers (with their bits) and free inputs that a piece of logic reads."""
        registers, inputs, seen = set(), set(), set()
        stack = list(sources)
        while stack:
            name, bit = stack.pop()
            if name in self.registers:
                registers.add((name, bit))
                continue
            if name in seen:
                continue
            seen.add(name)
            if name in self.logic:
                for part in self.logic[name]:
                    stack.extend(part)
            else:
                inputs.add(name)
        return registers, inputs


def stall_origins(design):
    """Stall registers, each with the copies it carries and the registers it adds."""
    if STALL_COPIES not in design.registers:
        sys.exit(f"stall map: FAIL no register {STALL_COPIES} in the design")
    msb, lsb = design.ranges.get(STALL_COPIES, (0, 0))
    origins = {}
    for name in design.registers:
        if name == STALL_COPIES:
            origins[name] = {"copies": None, "delay": 0}
        elif name.startswith(STALL_UNIT):
            origins[name] = {"copies": set(), "delay": 0}

    # Take in registers that only delay a stall copy
    changed = True
    while changed:
        changed = False
        for name, entry in design.registers.items():
            if name in origins or name.startswith(RESET_UNIT):
                continue
            registers, inputs = design.cone(entry["sources"])
            stall = [(n, b) for n, b in registers if n in origins]
            others = [n for n, _ in registers if n not in origins and not n.startswith(RESET_UNIT)]
            if not stall or others or inputs - {"rst_n", "scan_mode"}:
                continue
            copies = set()
            for source, bit in stall:
                if origins[source]["copies"] is None:
                    copies |= {bit} if bit is not None else set(range(lsb, msb + 1))
                else:
                    copies |= origins[source]["copies"]
            delay = 1 + max(origins[source]["delay"] for source, _ in stall)
            origins[name] = {"copies": copies, "delay": delay}
            changed = True
    return origins, msb - lsb + 1


def width(design, name):
    msb, lsb = design.ranges.get(name, (0, 0))
    return abs(msb - lsb) + 1


def units(gates):
    """Units of a list of gates, with the index range of a generated array."""
    plain, arrays = set(), {}
    for gate in gates:
        parts = gate["gate"].split(".")
        plain.add(parts[0])
        match = re.fullmatch(r"(\w+)\[(\d+)\]", parts[1]) if len(parts) > 2 else None
        if match:
            arrays.setdefault(f"{parts[0]}.{match.group(1)}", set()).add(int(match.group(2)))
    names = sorted(plain)
    for key, indices in sorted(arrays.items()):
        names.append(f"{key}[{min(indices)}:{max(indices)}]")
    return ", ".join(names)


def build_regions(design):
    origins, regions = stall_origins(design)
    print(f"stall map: {STALL_COPIES} holds {regions} copies, one for each region", flush=True)

    # Classify every clock gate by the stall copies its enable reads
    gates, free_gates, errors, notes = [], [], [], []
    for master, name, pins in design.cells:
        if master != GATE_CELL:
            continue
        gate = name[:-len(GATE_SUFFIX)] if name.endswith(GATE_SUFFIX) else name
        clock = design.alias(pins["GCLK"][0][1])
        registers, _ = design.cone(references(pins["ENA"]))
        copies, delay, stall = set(), 0, False
        for register, bit in registers:
            if register not in origins:
                continue
            stall = True
            if origins[register]["copies"] is None:
                copies |= {bit} if bit is not None else set(range(regions))
            else:
                copies |= origins[register]["copies"]
            delay = max(delay, origins[register]["delay"])
        entry = {"name": name, "gate": gate, "clock": clock, "registers": []}
        if not stall:
            free_gates.append(entry)
            continue
        if not copies:
            errors.append(f"gate {gate} reads the stall but no copy of it, so it is in no region")
            continue
        if len(copies) > 1:
            errors.append(f"gate {gate} reads copies {sorted(copies)}, so it is in no single region")
            continue
        entry["region"] = copies.pop()
        if delay:
            notes.append(f"gate {gate} reads copy {entry['region']} through {delay} more register(s)")
        gates.append(entry)

    # Put every register under the clock that loads it
    by_clock = {}
    for entry in gates + free_gates:
        by_clock.setdefault(entry["clock"], entry)
    free_registers = []
    for name in sorted(design.registers):
        clocks = {design.alias(c) for c in design.registers[name]["clocks"]}
        if len(clocks) != 1:
            errors.append(f"register {name} has {len(clocks)} clocks")
            continue
        owner = by_clock.get(clocks.pop())
        if owner is None:
            free_registers.append(name)
        else:
            owner["registers"].append(name)
    gates.sort(key=lambda g: (g["region"], g["gate"]))

    # Each region must cover some register
    for region in range(regions):
        bits = sum(width(design, r) for g in gates if g["region"] == region for r in g["registers"])
        if bits == 0:
            errors.append(f"region {region} covers no register")
    for gate in gates:
        if not gate["registers"]:
            notes.append(f"gate {gate['gate']} clocks no register")
    return regions, gates, free_gates, free_registers, errors, notes


def read_netlist(path):
    """Instances with their pin connections."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def reference(name):
    """A name as SystemVerilog text, escaped where it needs to be."""
    name = name.strip()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return ("\\" + name.lstrip("\\")) + " "


def flops_of(instances):
    """Flip-flops by register name and bit, from names of the form NAME[BIT]$_KIND_."""
    flops = {}
    for name, (master, pins) in instances.items():
        if "QN" not in pins or "CLK" not in pins:
            continue
        match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?\$_\w+_", name)
        if match:
            flops[(match.group(1), int(match.group(2)) if match.group(2) else None)] = name
    return flops


def true_output(instances, name):
    """The stored value of a flip-flop, whose only output is inverted."""
    net = instances[name][1]["QN"]
    return f"~{reference(net)}" if net else f"~{reference(name)}.QN"


def map_netlist(path, design, regions, gates):
    """Find the gates and register bits by name in a netlist, and trace each gate's clock."""
    print(f"stall map: reading {path}", flush=True)
    instances = read_netlist(path)
    flops = flops_of(instances)
    print(f"stall map: {len(instances)} instances, {len(flops)} flip-flops named after registers", flush=True)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    errors, matched = [], []
    for gate in gates:
        name = gate["name"]
        if name not in instances or instances[name][0] != GATE_CELL:
            errors.append(f"gate {gate['gate']} not found as {name} in the netlist")
            continue
        pins = instances[name][1]

        # Follow the gated clock through buffers to the flip-flops
        reached, todo, seen = set(), [pins["GCLK"]], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                master = instances[load][0]
                if master.startswith(BUFFERS) and pin == "A":
                    todo.append(instances[load][1]["Y"])
                elif pin == "CLK":
                    reached.add(load)

        # Find each register bit by name
        found, missing = [], []
        for register in gate["registers"]:
            msb, lsb = design.ranges.get(register, (0, 0))
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                flop = flops.get((register, bit))
                if flop is None and msb == lsb:
                    flop = flops.get((register, None))
                if flop is None:
                    missing.append(f"{register}[{bit}]")
                else:
                    found.append(flop)
        lost = sorted(set(found) - reached)
        if lost:
            errors.append(f"gate {gate['gate']} does not clock {len(lost)} flip-flops named after its "
                          f"registers, for example {lost[0]}")
        matched.append({**gate, "enable": reference(pins["ENA"]), "flops": found, "missing": missing,
                        "traced": len(reached), "stray": sorted(reached - set(found))})

    # Find the registers that the checker reads beside the regions
    probes = {}
    for key, register in PROBES.items():
        name = flops.get((register, None)) or flops.get((register, 0))
        if name is None:
            errors.append(f"no flip-flop for {register} in the netlist")
        else:
            probes[key] = true_output(instances, name)
    copies = []
    for bit in range(regions - 1, -1, -1):
        name = flops.get((STALL_COPIES, bit))
        if name is None:
            errors.append(f"no flip-flop for {STALL_COPIES}[{bit}] in the netlist")
        else:
            copies.append(true_output(instances, name))
    probes["copies"] = "{" + ", ".join(copies) + "}"
    return matched, probes, errors, instances


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sv_list(values, per_line=1):
    rows = [", ".join(values[i:i + per_line]) for i in range(0, len(values), per_line)]
    return "'{" + ",\n      ".join(rows) + "}"


def write_map(path, regions, gates, words, probes, target):
    """Package of tables and the macros of the checker's connections."""
    lines = [f"// Stall regions of bhola_acq, {target}", "", "package acq_stall_map;", ""]
    lines.append(f"  localparam int REGIONS = {regions};")
    lines.append(f"  localparam int GATES = {len(gates)};")
    lines.append(f"  localparam int WORDS = {len(words)};")
    lines.append(f"  localparam int BITS = {sum(w['width'] for w in words)};")
    lines.append(f"  localparam string TARGET = {sv_string(target)};")
    lines.append("")
    region_units = [units([g for g in gates if g["region"] == r]) for r in range(regions)]
    lines.append(f"  localparam string REGION_UNITS [REGIONS] = {sv_list([sv_string(u) for u in region_units])};")
    lines.append(f"  localparam int GATE_REGION [GATES] = {sv_list([str(g['region']) for g in gates], 32)};")
    lines.append(f"  localparam string GATE_NAME [GATES] = {sv_list([sv_string(g['gate']) for g in gates])};")
    offsets, offset = [], 0
    for word in words:
        offsets.append(str(offset))
        offset += word["width"]
    lines.append(f"  localparam int WORD_GATE [WORDS] = {sv_list([str(w['gate']) for w in words], 32)};")
    lines.append(f"  localparam int WORD_OFFSET [WORDS] = {sv_list(offsets, 16)};")
    lines.append(f"  localparam int WORD_WIDTH [WORDS] = {sv_list([str(w['width']) for w in words], 32)};")
    lines.append(f"  localparam string WORD_NAME [WORDS] = {sv_list([sv_string(w['name']) for w in words])};")
    lines.append("")
    lines.append("endpackage")
    lines.append("")

    # Connections, highest index first as a concatenation lists them
    lines.append(f"`define STALL_SAMPLES_OWED {probes['samples_owed']}")
    lines.append(f"`define STALL_RESET {probes['reset']}")
    lines.append(f"`define STALL_OVERRIDE ({probes['reset']} | {probes['start']} | {probes['abort']})")
    lines.append(f"`define STALL_COPIES {probes['copies']}")
    lines.append("`define STALL_ENABLES {" + ", \\\n    ".join(g["enable"] for g in reversed(gates)) + "}")
    lines.append("`define STALL_REGISTERS {" + ", \\\n    ".join(w["text"] for w in reversed(words)) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--elab", required=True, help="the RTL elaborated into one flat module with names")
    parser.add_argument("--netlist", help="map the regions into this netlist rather than the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Find the regions in the elaborated RTL
    print(f"stall map: reading {args.elab}", flush=True)
    design = Elaboration(args.elab)
    print(f"stall map: {len(design.registers)} registers, {len(design.cells)} cells", flush=True)
    regions, gates, free_gates, free_registers, errors, notes = build_regions(design)
    for note in notes:
        print(f"stall map: note: {note}")
    report = [f"{'region':<8}{'gates':>6}{'registers':>11}{'bits':>8}  units"]
    for region in range(regions):
        members = [g for g in gates if g["region"] == region]
        registers = [r for g in members for r in g["registers"]]
        report.append(f"{region:<8}{len(members):>6}{len(registers):>11}"
                      f"{sum(width(design, r) for r in registers):>8}  {units(members)}")
    free = free_registers + [r for g in free_gates for r in g["registers"]]
    report.append(f"{'free':<8}{len(free_gates):>6}{len(free):>11}{sum(width(design, r) for r in free):>8}"
                  "  gates that the stall does not close, and registers on the free clocks")

    # Connect the RTL's own signals, or the netlist's flip-flops and nets
    words = []
    if args.netlist:
        gates, probes, netlist_errors, instances = map_netlist(args.netlist, design, regions, gates)
        errors += netlist_errors
        for index, gate in enumerate(gates):
            for flop in gate["flops"]:
                words.append({"name": flop, "width": 1, "gate": index, "text": true_output(instances, flop)})
        report.append("")
        report.append(f"{'region':<8}{'gates':>6}{'bits':>8}{'found':>8}{'missing':>9}{'traced':>8}{'stray':>7}")
        for region in range(regions):
            members = [g for g in gates if g["region"] == region]
            expected = sum(width(design, r) for g in members for r in g["registers"])
            report.append(f"{region:<8}{len(members):>6}{expected:>8}{sum(len(g['flops']) for g in members):>8}"
                          f"{sum(len(g['missing']) for g in members):>9}{sum(g['traced'] for g in members):>8}"
                          f"{sum(len(g['stray']) for g in members):>7}")
        target = f"netlist {args.netlist}"
    else:
        probes = dict(PROBES, copies=STALL_COPIES)
        for index, gate in enumerate(gates):
            gate["enable"] = f"{gate['name']}.ENA"
            for register in gate["registers"]:
                words.append({"name": register, "width": width(design, register), "gate": index,
                              "text": register})
        target = "RTL"

    # Report the regions, and list every gate and register
    for line in report:
        print(f"stall map: {line}")
    with open(os.path.join(args.out, "regions.txt"), "w") as handle:
        handle.write(f"Stall regions of bhola_acq, {target}\n\n" + "\n".join(report) + "\n\n")
        for gate in gates:
            handle.write(f"region {gate['region']} gate {gate['gate']}\n")
            for register in gate["registers"]:
                handle.write(f"    {register} {width(design, register)}\n")
            for bit in gate.get("missing", []):
                handle.write(f"    not in the netlist: {bit}\n")
            for flop in gate.get("stray", []):
                handle.write(f"    clocked here, named after no register of the gate: {flop}\n")
        handle.write("\nfree gates\n")
        for gate in free_gates:
            handle.write(f"    {gate['gate']} ({len(gate['registers'])} registers)\n")
        handle.write("\nregisters on the free clocks\n")
        for register in free_registers:
            handle.write(f"    {register} {width(design, register)}\n")

    if errors:
        for error in errors:
            print(f"stall map: FAIL {error}")
        return 1
    path = os.path.join(args.out, "stall_map.sv")
    write_map(path, regions, gates, words, probes, target)
    print(f"stall map: {len(gates)} gates and {sum(w['width'] for w in words)} register bits written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
