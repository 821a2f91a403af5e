#!/usr/bin/env python3
"""Copy a DEF with one spare island taken out."""

import argparse
import re
import sys


def entries(lines, start, end):
    """Split the lines of a section body into entries, each ending with ';'."""
    entry = []
    for line in lines[start:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        sys.exit(f"drop island: an entry at the end of a section has no ';': {entry[0].strip()[:80]}")


def find_section(lines, name):
    heads = [i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;$", line.strip())]
    ends = [i for i, line in enumerate(lines) if line.strip() == f"END {name}"]
    if len(heads) != 1 or len(ends) != 1 or ends[0] < heads[0]:
        sys.exit(f"drop island: no single {name} section")
    return heads[0], ends[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--island", required=True, help="island name, such as spare_55")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"drop island: reading {args.def_file}", flush=True)
    lines = open(args.def_file).readlines()
    cell = re.escape(args.island) + r"_\w+"
    reference = re.compile(rf"\(\s*{cell}\s+\S+\s*\)\s*")

    # Take out the island's components
    head, end = find_section(lines, "COMPONENTS")
    kept = []
    dropped = 0
    for entry in entries(lines, head + 1, end):
        if re.match(rf"\s*-\s+{cell}\s", entry[0]):
            dropped += 1
        else:
            kept += entry
    if dropped == 0:
        sys.exit(f"drop island: no component of {args.island} in {args.def_file}")
    components = [f"COMPONENTS {int(lines[head].split()[1]) - dropped} ;\n"] + kept
    print(f"drop island: {dropped} components of {args.island} taken out", flush=True)

    # Take their pins out of every net, and the nets left with no pin
    net_head, net_end = find_section(lines, "NETS")
    nets = []
    emptied = 0
    edited = 0
    for entry in entries(lines, net_head + 1, net_end):
        pins = re.match(r"\s*-\s+\S+\s*((?:\([^()]*\)\s*)*)", " ".join(line.strip() for line in entry)).group(1)
        count = len(re.findall(r"\([^()]*\)", pins))
        removed = len(reference.findall(pins))
        if removed and removed == count:
            emptied += 1
        elif removed:
            edited += 1
            nets += [reference.sub("", line) for line in entry]
        else:
            nets += entry
    nets = [f"NETS {int(lines[net_head].split()[1]) - emptied} ;\n"] + nets
    print(f"drop island: {emptied} nets taken out, {edited} nets lost pins", flush=True)

    # Write the copy, every other section as it was
    output = lines[:head] + components + lines[end:net_head] + nets + lines[net_end:]
    with open(args.out, "w") as out:
        out.writelines(output)
    print(f"drop island: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
