#!/usr/bin/env python3
"""Summary of a metal-only change: wiring, cells, router checks and timing before and after."""

import argparse
import json
import os
import re
import sys

SCENES = ("slow", "fast", "shift_slow", "shift_fast")
SCENE = re.compile(r"^metal (before|after): (\S+)\s+setup WNS (\S+) TNS (\S+) ps, hold WNS (\S+) TNS (\S+) ps")
TREE = re.compile(r"^metal (before|after): clock (\S+) (\S+) sinks (\d+) insertion min (\S+) mean (\S+) max (\S+) skew (\S+) ps")
RUN_TIME = re.compile(r"run time (\d+) s")


def read_timing(path):
    scenes, trees, seconds = {}, {}, 0
    for line in open(path):
        if match := SCENE.match(line):
            scenes[match.group(2)] = [float(value) for value in match.group(3, 4, 5, 6)]
        elif match := TREE.match(line):
            trees[(match.group(2), match.group(3))] = [float(value) for value in match.group(5, 6, 7, 8)]
        elif match := RUN_TIME.search(line):
            seconds = int(match.group(1))
    return scenes, trees, seconds


def read_through(path):
    slacks = {}
    if os.path.exists(path):
        for line in open(path):
            name, scene, kind, slack = line.split()
            slacks[(name, scene, kind)] = float(slack)
    return slacks


def violations(path):
    return sum(1 for line in open(path) if line.startswith("violation type:")) if os.path.exists(path) else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the change's folder")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--released", required=True, help="the released layout's DEF")
    args = parser.parse_args()
    folder = args.folder
    print(f"metal summary: reading {folder}", flush=True)

    wiring = json.load(open(os.path.join(folder, "wiring.json")))
    before, trees_before, before_seconds = read_timing(os.path.join(folder, "timing_before.txt"))
    patch_seconds = int(RUN_TIME.search(open(os.path.join(folder, "changes.txt")).read()).group(1))
    after, trees_after, check_seconds = read_timing(os.path.join(folder, "timing_after.txt"))
    route_text = open(os.path.join(folder, "route.txt")).read()
    routed, held, route_antennas = map(int, re.search(r"(\d+) nets routed, (\d+) held, (\d+) antenna", route_text).groups())
    route_seconds = int(RUN_TIME.search(route_text).group(1))
    after_text = open(os.path.join(folder, "timing_after.txt")).read()
    antennas = int(re.search(r"(\d+) antenna violations", after_text).group(1))
    route_drc = violations(os.path.join(folder, "route_drc.rpt"))
    layout_drc = violations(os.path.join(folder, "metal_drc.rpt"))
    moved = wiring["cells_changed_patched"] + wiring["cells_changed_routed"]

    # Judge the change
    failures = list(wiring["failures"])
    if wiring["untouched_nets_changed"]:
        failures.append(f"{wiring['untouched_nets_changed']} untouched nets changed their wiring")
    if moved:
        failures.append(f"{moved} places changed their cell's master, or lost or gained a cell")
    if route_drc or layout_drc:
        failures.append(f"router DRC: {route_drc} on the routed nets, {layout_drc} in the whole layout")
    if route_antennas or antennas:
        failures.append(f"{route_antennas} antenna violations after routing, {antennas} in the whole layout")
    for scene in SCENES:
        if scene not in after:
            failures.append(f"no timing of scene {scene}")
            continue
        setup, _, hold, _ = after[scene]
        if setup < 0 or hold < 0:
            failures.append(f"{scene} ends at setup {setup:.1f} ps, hold {hold:.1f} ps")

    # Write the summary
    lines = [
        f"Metal-only change {os.path.basename(os.path.normpath(folder))}",
        f"patch {args.patch} on {args.released}",
        "",
        f"nets: {wiring['nets']} in the release, {wiring['nets_rerouted']} rerouted, {wiring['nets_added']} added, "
        f"{wiring['nets_removed']} removed, {wiring['untouched_nets_changed']} untouched nets changed",
        f"cells: {wiring['cells']} with taps and fill, {wiring['cells_changed_routed']} places with another master "
        f"or none, {len(wiring['renamed'])} names swapped ({' '.join(wiring['renamed']) or 'none'})",
        f"router: {routed} nets routed with {held} held, DRC {route_drc} on the routed nets and {layout_drc} in the "
        f"whole layout, {route_antennas} antenna violations after routing and {antennas} in the whole layout",
        "",
        "timing on the flow's extraction, ps",
        f"{'scene':<12}{'setup before':>14}{'setup after':>13}{'hold before':>13}{'hold after':>12}",
    ]
    for scene in SCENES:
        old = before.get(scene, [float("nan")] * 4)
        new = after.get(scene, [float("nan")] * 4)
        lines.append(f"{scene:<12}{old[0]:>14.1f}{new[0]:>13.1f}{old[2]:>13.1f}{new[2]:>12.1f}")
    lines += ["", "clock tree, ps (insertion min/mean/max)",
              f"{'clock':<7}{'corner':<8}{'insertion before':>20}{'insertion after':>20}{'skew before':>13}{'skew after':>12}"]
    for key in sorted(trees_after):
        old = trees_before.get(key, [float("nan")] * 4)
        new = trees_after[key]
        lines.append(f"{key[0]:<7}{key[1]:<8}{'/'.join(f'{v:.1f}' for v in old[:3]):>20}"
                     f"{'/'.join(f'{v:.1f}' for v in new[:3]):>20}{old[3]:>13.1f}{new[3]:>12.1f}")

    # Paths through the nets of the change
    through_before = read_through(os.path.join(folder, "through_before.txt"))
    through_after = read_through(os.path.join(folder, "through_after.txt"))
    lines += ["", "worst path through each changed net, ps (before/after, - where the net is new or gone)",
              f"{'net':<28}{'setup SS':>16}{'hold FF':>16}{'shift hold FF':>16}"]
    for name in sorted({key[0] for key in through_before} | {key[0] for key in through_after}):
        cells = []
        for scene, kind in (("slow", "setup"), ("fast", "hold"), ("shift_fast", "hold")):
            pair = [through.get((name, scene, kind)) for through in (through_before, through_after)]
            cells.append("/".join("-" if value is None else f"{value:.1f}" for value in pair))
        lines.append(f"{name:<28}" + "".join(f"{cell:>16}" for cell in cells))

    seconds = patch_seconds + before_seconds + route_seconds + wiring["run_time_s"] + check_seconds
    lines += ["", f"run time: patch {patch_seconds} s, timing before {before_seconds} s, routing {route_seconds} s, "
              f"splice and comparison {wiring['run_time_s']} s, checks and timing after {check_seconds} s, "
              f"{seconds} s in all", ""]
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
    with open(os.path.join(folder, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
