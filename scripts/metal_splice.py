#!/usr/bin/env python3
"""Join the routed nets of a metal-only change to the released layout, and compare every net's wiring."""

import argparse
import json
import re
from collections import Counter
import sys
import time

WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Sections of a DEF as text, with the entries of COMPONENTS and NETS by name, in order."""
    lines = open(path).read().split("\n")
    sections, entries, current, name, body = [], {}, None, None, []
    for line in lines:
        words = line.split()
        if current is None:
            if words and words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
                current, body = words[0], []
                entries[current] = {}
                sections.append((current, None))
            else:
                sections.append(("text", line))
            continue
        if line.startswith("END " + current):
            entries[current] = {key: "\n".join(value) for key, value in entries[current].items()}
            current = None
            sections.append(("text", line))
        elif line.startswith("    - "):
            name = words[1]
            entries[current][name] = [line]
        else:
            entries[current][name].append(line)
    return sections, entries


def text_of(sections, skip):
    """The DEF's text outside the entry sections, for a comparison."""
    return "\n".join(line for kind, line in sections if kind == "text" and not any(line.startswith(s) for s in skip))


def vias(sections):
    """The VIAS section's lines."""
    lines = [line for kind, line in sections if kind == "text"]
    start = next((i for i, line in enumerate(lines) if line.startswith("VIAS ")), len(lines))
    end = lines.index("END VIAS") if "END VIAS" in lines else start
    return lines[start:end]


def wiring(entry):
    match = WIRING.search(entry)
    return entry[match.start():] if match else ""


def connections(entry):
    head = entry[:WIRING.search(entry).start()] if WIRING.search(entry) else entry
    return sorted(CONNECTION.findall(head))


def placement(entry):
    """Master, status, place and orientation of a component entry."""
    words = entry.replace(";", " ").split()
    return " ".join(words[2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released layout's DEF")
    parser.add_argument("--patched", required=True, help="the layout after the patch, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF, touched nets routed")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True, help="the DEF of the change")
    parser.add_argument("--report", required=True, help="figures of the comparison, JSON")
    args = parser.parse_args()
    started = time.monotonic()
    failures = []

    # Read the layouts
    layouts = {}
    for label in ("released", "patched", "routed"):
        path = getattr(args, label)
        print(f"metal splice: reading {path}", flush=True)
        layouts[label] = read_def(path)
    touched = [name for name in open(args.touched).read().split() if name]
    touched_set = set(touched)
    released_sections, released = layouts["released"]
    patched_sections, patched = layouts["patched"]
    routed_sections, routed = layouts["routed"]

    # Hold every place of a cell, tap or fill cell to its master in all three, where only names may swap
    cells = released["COMPONENTS"]
    places = Counter(placement(entry) for entry in cells.values())
    figures = {"cells": len(cells)}
    for label in ("patched", "routed"):
        other = layouts[label][1]["COMPONENTS"]
        other_places = Counter(placement(entry) for entry in other.values())
        changed = sum(((places - other_places) + (other_places - places)).values())
        figures[f"cells_changed_{label}"] = changed
        if changed:
            failures.append(f"{changed} cells differ in master or place in the {label} layout")
    figures["renamed"] = sorted(name for name in cells if cells[name] != patched["COMPONENTS"].get(name))
    print(f"metal splice: {len(cells)} cells, {figures['cells_changed_routed']} changed in master or place, "
          f"{len(figures['renamed'])} renamed", flush=True)

    # Hold the rest of the patched layout to the release: header, vias, pins and supply nets
    if text_of(patched_sections, ("NETS",)) != text_of(released_sections, ("NETS",)):
        failures.append("the patched layout differs from the release outside its nets")
    if vias(routed_sections) != vias(released_sections):
        failures.append("the router defined vias of its own")

    # Keep every untouched net's entry as released, and take each touched net from the router
    nets = released["NETS"]
    untouched_patched = sum(1 for name in nets if name not in touched_set and patched["NETS"].get(name) != nets[name])
    if untouched_patched:
        failures.append(f"{untouched_patched} untouched nets differ in the patched layout")
    result = {}
    for name, entry in nets.items():
        if name not in touched_set:
            result[name] = entry
        elif name in routed["NETS"]:
            result[name] = routed["NETS"][name]
    for name in touched:
        if name not in nets and name in routed["NETS"]:
            result[name] = routed["NETS"][name]
    for name in touched:
        if name in result and connections(result[name]) != connections(patched["NETS"].get(name, "")):
            failures.append(f"net {name} has other pins after routing")

    # Write the layout of the change
    with open(args.out, "w") as out:
        text = []
        for kind, line in released_sections:
            if kind == "COMPONENTS":
                text.append(f"COMPONENTS {len(patched['COMPONENTS'])} ;")
                text.extend(patched["COMPONENTS"].values())
            elif kind == "NETS":
                text.append(f"NETS {len(result)} ;")
                text.extend(result.values())
            else:
                text.append(line)
        out.write("\n".join(text))
    print(f"metal splice: wrote {args.out}", flush=True)

    # Compare every net's wiring with the release
    spliced = read_def(args.out)[1]["NETS"]
    rerouted = sorted(name for name in set(nets) & set(spliced) if wiring(nets[name]) != wiring(spliced[name]))
    changed = sorted(name for name in set(nets) & set(spliced) if name not in touched_set and nets[name] != spliced[name])
    added = sorted(set(spliced) - set(nets))
    removed = sorted(set(nets) - set(spliced))
    unexplained = sorted(name for name in added + removed if name not in touched_set)
    figures.update({"nets": len(nets), "nets_rerouted": len(rerouted), "nets_added": len(added),
                    "nets_removed": len(removed), "untouched_nets_changed": len(changed) + len(unexplained),
                    "rerouted": rerouted, "added": added, "removed": removed})
    if changed or unexplained:
        failures.append(f"{len(changed) + len(unexplained)} untouched nets changed: {' '.join((changed + unexplained)[:10])}")
    print(f"metal splice: {len(nets)} nets in the release, {len(rerouted)} rerouted, {len(added)} added, "
          f"{len(removed)} removed, {figures['untouched_nets_changed']} untouched nets changed", flush=True)

    figures["failures"] = failures
    figures["run_time_s"] = round(time.monotonic() - started)
    with open(args.report, "w") as out:
        json.dump(figures, out, indent=1)
    for failure in failures:
        print(f"metal splice: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
