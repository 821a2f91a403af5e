#!/usr/bin/env python3
"""Count the cells of a flat netlist by the top-level instance whose path they carry."""

import collections
import re
import sys


def main():
    path = sys.argv[1]
    counts = collections.Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(", re.M)
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for master, name in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        counts[re.sub(r"\[\d+\]$", "[*]", unit)] += 1
    total = sum(counts.values())
    print(f"{'unit':32} {'cells':>8} {'share':>7}")
    for unit, count in counts.most_common():
        print(f"{unit:32} {count:8d} {100 * count / total:6.1f}%")
    print(f"{'total':32} {total:8d}")


if __name__ == "__main__":
    main()
