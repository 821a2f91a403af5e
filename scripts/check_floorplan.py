#!/usr/bin/env python3
"""Hold a placed Bhola-ACQ layout to its floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

SRAM_MASTERS = ("fakeram_256x64", "fakeram_256x128")


def read_settings(path):
    """Read the plain 'set name value' lines of the flow settings, where a braced value may span lines."""
    settings = {}
    statement = ""
    for line in open(path):
        if not statement and not line.lstrip().startswith("set "):
            continue
        statement += line
        if statement.count("{") > statement.count("}"):
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", statement, re.S)
        statement = ""
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    if statement:
        raise ValueError(f"{path}: the braces of '{statement.split(None, 2)[1]}' are not closed")
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    """The die, rows, components, pins and net connections of a DEF file."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = match.groups()
        layout["rows"].append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        component = {"master": master, "status": None, "at": None, "orient": None}
        if place:
            component["status"] = place.group(1)
            component["at"] = (float(place.group(2)) / units, float(place.group(3)) / units)
            component["orient"] = place.group(4)
        layout["components"][name] = component
    for entry in section("PINS").split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        pin = {"net": match.group(2), "layer": None, "at": None}
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        pin["direction"] = direction.group(1) if direction else ""
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if place:
            pin["at"] = (float(place.group(1)) / units, float(place.group(2)) / units)
        layout["pins"][match.group(1)] = pin
    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        ends = re.findall(r"\( (\S+) (\S+)(?: \+ \w+)? \)", rest.split("+ ROUTED")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", rest))
        layout["nets"][name] = {"ends": ends, "layers": layers}
    return layout


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def read_pending(path):
    """The project's own rows of a pending list: a key without a colon, then the reason."""
    rows = {}
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and ":" not in words[0] and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Checker:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    def check(self, ok, what, detail="", key=None):
        """Print one item. A failing item whose key is on the pending list is open, not passed, and a
        pending row whose item passes fails, since it must be removed."""
        detail = f": {detail}" if detail else ""
        if key in self.pending and not ok:
            print(f"OPEN {what}{detail} (pending {key}: {self.pending[key]})", flush=True)
            self.open += 1
        elif key in self.pending:
            print(f"FAIL {what}{detail}, but the pending row {key} is still listed: remove it", flush=True)
            self.failures += 1
        else:
            print(f"{'PASS' if ok else 'FAIL'} {what}{detail}", flush=True)
            self.failures += not ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--pending", help="pending list whose own rows mark known misses as open")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in SRAM_MASTERS]
    masters = read_lefs(lefs)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    checker = Checker(read_pending(args.pending))
    check = checker.check

    # Frozen outline
    heights = sorted({r[1] for r in floorplan["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in floorplan["rows"]), heights[0], max(r[2] for r in floorplan["rows"]), heights[-1] + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    margin = float(settings["core_margin"])
    frozen_core = (margin, margin, margin + float(settings["core_width"]), margin + float(settings["core_height"]))
    frozen_die = (0.0, 0.0, frozen_core[2] + margin, frozen_core[3] + margin)
    moved = [abs(a - b) for a, b in zip(core + tuple(floorplan["die"]), frozen_core + frozen_die)]
    die = floorplan["die"]
    check(max(moved) < 0.0005, "outline frozen",
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um at "
          f"({core[0]:.3f}, {core[1]:.3f}); frozen die {frozen_die[2]:.3f} x {frozen_die[3]:.3f} um, "
          f"core {frozen_core[2] - margin:.3f} x {frozen_core[3] - margin:.3f} um at ({margin}, {margin})")

    # Aspect and utilization that the outline gives
    aspect = float(settings["floorplan_aspect"])
    check(abs(width / height - aspect) <= 0.01 * aspect, "core aspect",
          f"{width:.2f} x {height:.2f} um is {width / height:.3f}:1, target {aspect}:1")

    # Count the spare islands with the cells, since the floorplan stage makes them
    def area_of(components):
        return sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components)

    prefix = settings["spare_prefix"]
    area = area_of(floorplan["components"].values())
    spares = [c for n, c in floorplan["components"].items() if n.startswith(prefix)]
    utilization = float(settings["floorplan_utilization"])
    tolerance = float(settings["floorplan_utilization_tolerance"])
    check(abs(area / (width * height) - utilization) <= tolerance, "utilization at floorplan",
          f"{100 * area / (width * height):.2f}% of the core with {len(spares)} spare cells "
          f"({area_of(spares):.2f} um2), target {100 * utilization:.0f}% within {100 * tolerance:.0f} point, "
          f"limit {100 * (utilization + tolerance):.1f}%", key="floorplan_utilization")
    check(floorplan["die"] == placed["die"], "outline kept", f"die {placed['die']}")

    # Macros: orientation, pins facing a channel, keep-outs
    macros = {n: c for n, c in placed["components"].items() if c["master"] in SRAM_MASTERS}
    check(len(macros) == 10, "ten memories", f"{len(macros)} found")
    boxes = {n: box_of(c, masters) for n, c in macros.items()}
    bad_orient = [f"{n} {c['orient']}" for n, c in macros.items() if c["orient"] not in ("N", "FN")]
    check(not bad_orient, "memories upright, R0 or MY", ", ".join(bad_orient))
    channel = float(settings["macro_channel_min"])
    blocked = []
    for name, box in boxes.items():
        facing_east = macros[name]["orient"] == "FN"
        reach = (box[2], box[1], box[2] + channel, box[3]) if facing_east else (box[0] - channel, box[1], box[0], box[3])
        if any(overlap(reach, other) for other_name, other in boxes.items() if other_name != name):
            blocked.append(name)
        if reach[0] < core[0] - 1e-6 or reach[2] > core[2] + 1e-6:
            blocked.append(name)
    check(not blocked, f"memory pins face a channel of {channel} um or more", ", ".join(sorted(set(blocked))))
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    intruders = []
    for name, component in placed["components"].items():
        if component["master"] in SRAM_MASTERS or component["at"] is None:
            continue
        box = box_of(component, masters)
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    check(not intruders, "keep-outs around memories clear", f"{len(intruders)} cells inside, such as {intruders[:3]}")
    unplaced = [n for n, c in placed["components"].items() if c["at"] is None]
    check(not unplaced, "every cell placed", f"{len(unplaced)} unplaced, such as {unplaced[:3]}")

    # Pins by edge
    die = placed["die"]
    west = settings["sample_ports"].split()
    east = settings["result_ports"].split()
    misplaced = []
    for name, pin in placed["pins"].items():
        if pin["net"] in ("VDD", "VSS") or pin["at"] is None:
            continue
        bare = re.sub(r"\\", "", name)
        x, y = pin["at"]
        if any(fnmatch.fnmatchcase(bare, p.replace("[", "[[]")) for p in west):
            edge = abs(x - die[0]) < 0.5
        elif any(fnmatch.fnmatchcase(bare, p.replace("[", "[[]")) for p in east):
            edge = abs(x - die[2]) < 0.5
        else:
            edge = abs(y - die[3]) < 0.5
        if not edge:
            misplaced.append(f"{bare} at ({x:.1f}, {y:.1f})")
    check(not misplaced, "pins on their edges", ", ".join(misplaced[:5]))

    # Routing layers
    top = max(layer_number(part) for part in settings["signal_layers"].split("-"))
    check(top <= 7, "signal layers M1 to M7", f"settings allow {settings['signal_layers']}")
    high = [n for n, p in placed["pins"].items() if p["net"] not in ("VDD", "VSS") and (layer_number(p["layer"]) or 0) > 7]
    high += [n for n, net in placed["nets"].items() if any((layer_number(l) or 0) > 7 for l in net["layers"])]
    check(not high, "no signal pin or wire above M7", ", ".join(high[:5]))

    # Scan chains
    chain_count = int(settings["scan_chains"])
    pclk_chain = int(settings["scan_pclk_chain"])
    net_of = {}
    port_net = {name: pin["net"] for name, pin in placed["pins"].items()}
    loads = {}
    for net, data in placed["nets"].items():
        for component, pin in data["ends"]:
            net_of[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))

    def driver(net):
        for component, pin in placed["nets"].get(net, {"ends": []})["ends"]:
            if component == "PIN":
                if placed["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif masters[placed["components"][component]["master"]]["pins"].get(pin) == "OUTPUT":
                return ("cell", component)
        return (None, None)

    def domain(component, pin="CLK"):
        net = net_of.get((component, pin))
        for _ in range(64):
            kind, source = driver(net)
            if kind != "cell":
                return source
            master = placed["components"][source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif master.startswith(("BUF", "INV", "HB")):
                net = net_of.get((source, "A"))
            else:
                return master
        return None

    def first_stage(component, own):
        net = net_of.get((component, "D"))
        for _ in range(64):
            kind, source = driver(net)
            if kind != "cell":
                return False
            master = placed["components"][source]["master"]
            if master.startswith("BUF"):
                net = net_of.get((source, "A"))
            elif master.startswith(("DFF", "SDF")):
                return domain(source) != own
            elif master in SRAM_MASTERS:
                return domain(source, "clk") != own
            else:
                return False

    def reach(net, end):
        """Scan inputs and the end port that a net reaches through buffers and inverters."""
        found, ends_here, todo, seen = [], False, [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            ends_here |= current == end
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    continue
                master = placed["components"][component]["master"]
                if pin == "SI" and component in flops:
                    found.append(component)
                elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    todo.append(net_of.get((component, "Y")))
        return found, ends_here

    flops = {n for n, c in placed["components"].items() if c["master"].startswith("SDFH") and not n.startswith(prefix)}
    stitched = set()
    for chain in range(chain_count):
        want = "pclk" if chain == pclk_chain else "clk"
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        members = []
        net = start
        while net is not None and len(members) <= len(flops):
            nexts, ends_here = reach(net, end)
            if ends_here and not nexts:
                break
            if len(nexts) != 1:
                net = None
                break
            members.append(nexts[0])
            net = net_of.get((nexts[0], "QN"))
        complete = net is not None and bool(members)
        check(complete, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]", f"{len(members)} flops")
        if not complete:
            continue
        domains = {domain(m) for m in members}
        check(domains == {want}, f"chain {chain} holds only {want} flops", f"clocks {sorted(map(str, domains))}")
        check(not first_stage(members[-1], want), f"chain {chain} ends on no synchronizer's first stage", members[-1])
        stitched.update(members)
    check(stitched == flops, "every scan flop on a chain", f"{len(flops - stitched)} left out of {len(flops)}")

    # Spare flops off the chains, with QN open and CLK, SE and SI tied low
    spare_flops = sorted(n for n, c in placed["components"].items()
                         if c["master"].startswith("SDFH") and n.startswith(prefix))
    faults = []
    for name in spare_flops:
        output = net_of.get((name, "QN"))
        if output is not None and len(placed["nets"][output]["ends"]) > 1:
            faults.append(f"{name} QN drives {output}")
        for pin in ("CLK", "SE", "SI"):
            net = net_of.get((name, pin))
            kind, source = driver(net)
            if kind != "cell" or not placed["components"][source]["master"].startswith("TIELO"):
                faults.append(f"{name} {pin} is on {net or 'no net'}, which no tie-low cell drives")
    check(not faults, "spare flops on no chain, QN open, CLK, SE and SI tied low",
          f"{len(faults)} of {4 * len(spare_flops)} pins wrong, such as {', '.join(faults[:3])}" if faults
          else f"{len(spare_flops)} flops")

    if checker.failures:
        print(f"{checker.failures} checks failed, {checker.open} open")
    elif checker.open:
        print(f"floorplan checks pass but {checker.open} open on the pending list")
    else:
        print("all floorplan checks pass")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
