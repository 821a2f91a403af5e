#!/usr/bin/env python3
"""Trace the paths behind view arcs in two releases' layouts, stage by stage."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from compare_releases import Unreadable, read_liberty

VIEWS = (("func", "slow", "ss"), ("func", "fast", "ff"), ("shift", "slow", "ss"), ("shift", "fast", "ff"))

# Traces whose worst path in one release is also timed in the other, by its register names
CROSSED = ("pclk_period", "rst_n_clk", "rst_n_pclk")

STAGE = re.compile(r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[-\d.]+)\s+)?(?P<slew>[-\d.]+)\s+(?P<delay>[-\d.]+)\s+"
                   r"(?P<time>[-\d.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
LINE = re.compile(r"^\s*(?P<delay>[-\d.]+)(?:\s+(?P<time>[-\d.]+))?\s+(?:[\^v]\s+)?(?P<text>[a-z_ ]+?)\s*(?:\(.*\))?$")


def run_session(command, environment, log):
    with open(log, "w") as out:
        result = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL)
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        sys.exit(f"trace_arcs: FAIL session exited {result.returncode}, last lines of {log}:\n"
                 + "".join(text.splitlines(keepends=True)[-20:]))
    return text


def register(pin):
    return pin.rsplit("/", 1)[0]


def parse_path(lines):
    """Stages and figures of one full_clock_expanded report."""
    path = {"start": None, "end": None, "launch": [], "capture": [], "figures": {}}
    side = "launch"
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif match := STAGE.match(line):
            stage = {key: match.group(key) for key in ("pin", "cell", "edge")}
            stage.update({key: float(match.group(key)) for key in ("slew", "delay", "time")})
            stage["driver"] = match.group("fanout") is not None
            stage["cap"] = float(match.group("cap")) if stage["driver"] else None
            path[side].append(stage)
        elif match := LINE.match(line):
            text = match.group("text")
            value = float(match.group("delay"))
            if text == "data arrival time":
                path["figures"]["arrival"] = value
                side = "capture"
            elif text == "data required time":
                path["figures"].setdefault("required", value)
            elif text == "slack":
                path["figures"]["slack"] = value
            elif match.group("time") is not None:
                path["figures"].setdefault(f"{side} {text}", value)
                if re.search(r"\((rise|fall) edge\)", line):
                    path["figures"][f"{side} edge"] = float(match.group("time"))
    if path["start"] is None or "arrival" not in path["figures"]:
        raise ValueError("no path in the report")
    return path


def split_launch(path):
    """Launch clock stages up to the start register's clock pin, and the data stages after it."""
    start = path["start"]
    for index, stage in enumerate(path["launch"]):
        if register(stage["pin"]) == start and not stage["driver"]:
            return path["launch"][:index + 1], path["launch"][index + 1:]
    return [], path["launch"]


def components(path, kind):
    """Figures of a path in the terms of its arc."""
    clock, data = split_launch(path)
    figures = path["figures"]
    capture = path["capture"]
    latency = capture[-1]["time"] - figures["capture edge"] if capture and "capture edge" in figures else 0.0
    result = {
        "launch clock": clock[-1]["time"] if clock else 0.0,
        "cells": sum(stage["delay"] for stage in data if stage["driver"]),
        "wires": sum(stage["delay"] for stage in data if not stage["driver"]),
        "capture clock": latency,
        "setup": -figures.get("capture library setup time", 0.0),
        "uncertainty": -figures.get("capture clock uncertainty", 0.0),
        "pessimism removed": figures.get("capture clock reconvergence pessimism", 0.0),
        "input delay": figures.get("launch input external delay", 0.0),
        "output delay": -figures.get("capture output external delay", 0.0),
    }
    launched = result["launch clock"] + result["cells"] + result["wires"] + result["input delay"]
    if kind == "period":
        result["arc"] = (launched + result["setup"] + result["uncertainty"] - result["capture clock"]
                         - result["pessimism removed"])
    elif kind == "setup":
        # The views' setup arcs leave the clock uncertainty out
        result["arc"] = launched + result["setup"] - result["capture clock"] - result["pessimism removed"]
    else:
        result["arc"] = launched
    result["data"] = data
    return result


def kind_of(name):
    if name.startswith("pclk_"):
        return "period"
    if name.startswith("rst_n_"):
        return "setup"
    return "delay"


def read_traces(text):
    traces = {}
    for match in re.finditer(r"^trace: begin (\S+)( without derates)?\n(.*?)^trace: end ", text, re.M | re.S):
        name = match.group(1) + (" plain" if match.group(2) else "")
        traces[name] = parse_path(match.group(3).splitlines())
    return traces


def cell_text(stage):
    master = stage["cell"].replace("_ASAP7_75t_", " ")
    return f"{stage['pin'].rsplit('/', 1)[0]} ({master})"


def wire_into(data, index):
    """Wire delay into the driver at data[index]: the load pin line just before it."""
    if index > 0 and not data[index - 1]["driver"]:
        return data[index - 1]["delay"]
    return 0.0


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(title).ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def side_by_side(title, kind, before, after, labels):
    """Figures and stages of one path in both releases, each given as (path, path without derates)."""
    old = components(before[0], kind)
    new = components(after[0], kind)
    lines = [f"{title}: {before[0]['start']} to {before[0]['end']} ({labels[0]}), "
             f"{after[0]['start']} to {after[0]['end']} ({labels[1]})", ""]
    rows = []
    for key in ("launch clock", "input delay", "cells", "wires", "capture clock", "pessimism removed", "setup",
                "uncertainty", "arc"):
        if (old[key] == 0.0 and new[key] == 0.0) or (key == "uncertainty" and kind == "setup"):
            continue
        rows.append((key, f"{old[key]:.2f}", f"{new[key]:.2f}", f"{new[key] - old[key]:+.2f}"))
    if before[1] and after[1]:
        old_plain = components(before[1], kind)["arc"]
        new_plain = components(after[1], kind)["arc"]
        rows.append(("arc without derates", f"{old_plain:.2f}", f"{new_plain:.2f}", f"{new_plain - old_plain:+.2f}"))
        rows.append(("share of the derates", "", "", f"{(new['arc'] - old['arc']) - (new_plain - old_plain):+.2f}"))
    lines += table(("figure, ps", labels[0], labels[1], "change"), rows)

    # Stages by position, each a cell with the wire into it
    rows = []
    old_drivers = [index for index, stage in enumerate(old["data"]) if stage["driver"]]
    new_drivers = [index for index, stage in enumerate(new["data"]) if stage["driver"]]
    for position in range(max(len(old_drivers), len(new_drivers))):
        row = [str(position + 1)]
        for data, drivers in ((old["data"], old_drivers), (new["data"], new_drivers)):
            if position < len(drivers):
                stage = data[drivers[position]]
                load = f"{stage['cap']:.2f}" if stage["cap"] is not None else ""
                row += [cell_text(stage), f"{wire_into(data, drivers[position]):.2f}", f"{stage['delay']:.2f}", load]
            else:
                row += ["", "", "", ""]
        rows.append(tuple(row))
    end = ["end"]
    for data in (old["data"], new["data"]):
        last = data[-1] if data and not data[-1]["driver"] else None
        end += [last["pin"], f"{last['delay']:.2f}", "", ""] if last else ["", "", "", ""]
    rows.append(tuple(end))
    header = ("stage", f"{labels[0]} cell", "wire", "cell", "load fF", f"{labels[1]} cell", "wire", "cell", "load fF")
    return lines + table(header, rows)


def arc_values(path, design, pin, related, table_name):
    """Index values and rows of the late table of one combinational arc."""
    library = [group for group in read_liberty(path)[3] if group[0] == "library"][0]
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cell = [group for group in library[3] if group[0] == "cell" and group[1] == design][0]
    for group in cell[3]:
        if group[0] != "pin" or group[1] != pin:
            continue
        for timing in group[3]:
            if timing[0] != "timing" or timing[2].get("related_pin") != related or "sdf_cond" in timing[2]:
                continue
            for values in timing[3]:
                if values[0] != table_name:
                    continue
                template = templates[values[1]]
                slews = [float(value) for value in template["index_1"].strip('"').split(",")]
                loads = [float(value) for value in template["index_2"].strip('"').split(",")]
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', values[2]["values"])]
                return slews, loads, rows
    raise Unreadable(f"{path} has no late {table_name} table of {related} to {pin}")


def arc_lines(design, before_dir, after_dir, labels, view, pin, related):
    """Late delays of a combinational arc in both views at the input slews and loads of either table."""
    lines = [f"{related} to {pin}, {view} view, late tables", ""]
    for table_name in ("cell_rise", "cell_fall"):
        old = arc_values(os.path.join(before_dir, f"{design}_{view}.lib"), design, pin, related, table_name)
        new = arc_values(os.path.join(after_dir, f"{design}_{view}.lib"), design, pin, related, table_name)
        rows = []
        for slew_index in (0, -1):
            for load in sorted(set(old[1]) | set(new[1])):
                cells = []
                for _, loads, values in (old, new):
                    column = loads.index(load) if load in loads else None
                    cells.append(f"{values[slew_index][column]:.2f}" if column is not None else "")
                change = f"{float(cells[1]) - float(cells[0]):+.2f}" if all(cells) else ""
                slew = f"{old[0][slew_index]:.0f}/{new[0][slew_index]:.0f}"
                rows.append((table_name, slew, f"{load:g}", cells[0], cells[1], change))
        lines += table(("table", "input slew, ps", "load, fF", labels[0], labels[1], "change"), rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--before", required=True, help="flow build folder of the earlier release")
    parser.add_argument("--after", required=True, help="flow build folder of the later release")
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    parser.add_argument("--constraints", required=True, help="folder of the view constraints, used for both layouts")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs a timing script")
    parser.add_argument("--input-slew", default="", help="slew at presetn and rst_n in ps, none by default")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    builds = dict(zip(args.labels, (args.before, args.after)))
    command = shlex.split(args.run) + ["scripts/trace_arcs.tcl"]

    def environment(build, mode, corner, register_paths=(), reset_ends=None):
        reset_ends = reset_ends or {"clk": [], "pclk": []}
        return dict(os.environ, HANDOFF_ODB=os.path.join(build, "results", "14_eco.odb"),
                    HANDOFF_SPEF=os.path.join(build, "results", "eco.spef"),
                    TRACE_SDC=os.path.join(args.constraints, f"{args.design}_{mode}.sdc"), TRACE_CORNER=corner,
                    TRACE_INPUT_SLEW=args.input_slew, TRACE_REGISTER_PATHS=" ".join(register_paths),
                    TRACE_RESET_ENDS=" ".join(f"{clock} {{{' '.join(ends)}}}" for clock, ends in reset_ends.items()))

    # First pass: each release's own worst paths
    found = {}
    for label, build in builds.items():
        for mode, corner, suffix in VIEWS:
            print(f"trace_arcs: {label} {mode} {suffix}, own paths", flush=True)
            log = os.path.join(args.work, f"trace_{label}_{mode}_{suffix}_own{args.input_slew}.log")
            found[label, mode, suffix] = read_traces(run_session(command, environment(build, mode, corner), log))

    # Second pass: each release with the other's worst paths named
    traced = {}
    for label, build in builds.items():
        other = [name for name in args.labels if name != label][0]
        for mode, corner, suffix in VIEWS:
            own = found[other, mode, suffix]
            register_paths = []
            reset_ends = {"clk": [], "pclk": []}
            for name in CROSSED:
                if name not in own:
                    continue
                start, end = register(own[name]["start"]), register(own[name]["end"])
                if name == "pclk_period":
                    register_paths += [f"{name}_{other}", "{" + start + "}", "{" + end + "}"]
                else:
                    reset_ends[name.split("_")[-1]] += [f"{name}_{other}", "{" + end + "}"]
            print(f"trace_arcs: {label} {mode} {suffix}, with the paths of {other}", flush=True)
            log = os.path.join(args.work, f"trace_{label}_{mode}_{suffix}{args.input_slew}.log")
            traced[label, mode, suffix] = read_traces(run_session(
                command, environment(build, mode, corner, register_paths, reset_ends), log))

    # Report each trace side by side, and each release's path in the other layout
    title = f"Paths behind the view arcs of {args.design}, {args.labels[0]} and {args.labels[1]}"
    slew = f"{args.input_slew} ps" if args.input_slew else "no"
    report = [title, "=" * len(title), "",
              f"Both layouts are timed with the view constraints in ``{args.constraints}``, with {slew} slew at "
              "presetn and rst_n. A setup arc leaves the clock uncertainty out, as the views do.", ""]
    for mode, corner, suffix in VIEWS:
        before = traced[args.labels[0], mode, suffix]
        after = traced[args.labels[1], mode, suffix]
        heading = f"{mode} {suffix}"
        report += [heading, "-" * len(heading), ""]
        pairs = [(name, name, name) for name in before if name in after and not name.endswith(" plain")]
        for name in CROSSED:
            for label, old_name, new_name in ((args.labels[1], f"{name}_{args.labels[1]}", name),
                                              (args.labels[0], name, f"{name}_{args.labels[0]}")):
                if old_name in before and new_name in after:
                    pairs.append((f"{name}, the path of {label}", old_name, new_name))
                else:
                    report += [f"{name}, the path of {label}: not timed in both layouts", ""]
        for trace, old_name, new_name in pairs:
            kind = kind_of(old_name)
            report += side_by_side(trace, kind, (before[old_name], before.get(f"{old_name} plain")),
                                   (after[new_name], after.get(f"{new_name} plain")), args.labels)
            old_arc = components(before[old_name], kind)["arc"]
            new_arc = components(after[new_name], kind)["arc"]
            print(f"trace_arcs: {heading} {trace}: {args.labels[0]} {old_arc:.2f} ps, "
                  f"{args.labels[1]} {new_arc:.2f} ps", flush=True)

    # Arc tables of the reset to the ready output at the loads of either view
    for view in ("func_ss", "func_ff"):
        report += arc_lines(args.design, os.path.join(args.before, "handoff"), os.path.join(args.after, "handoff"),
                            args.labels, view, "apb_pready", "presetn")
    with open(args.out, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"trace_arcs: report written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
