#!/usr/bin/env python3
"""Worst slack of the paths that start or end at a cell of the change, from sign-off's timing tables"""

import argparse
import os
import sys

# 1.0 registers whose data the change joins
JOINED = ("u_apb_regs.prdata_q", "u_apb_regs.pslverr_q")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--cells", required=True, help="names of the cells that the change added")
    args = parser.parse_args()

    added = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
    print(f"new paths: {len(added)} added cells, and the D inputs of {', '.join(JOINED)}")
    failed = 0
    for mode, corner, kind in (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"),
                               ("shift", "FF", "hold")):
        path = os.path.join(args.timing, mode, corner, "sta.tsv")
        if not os.path.exists(path):
            print(f"new paths: {path} is missing")
            return 2
        worst = None
        paths = 0
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != kind:
                continue
            if len(fields) < 7:
                print(f"new paths: can't read {line.strip()} in {path}")
                return 2
            slack, end, start = float(fields[4]), fields[5].replace("\\", ""), fields[6].replace("\\", "")
            cells = {end.rsplit("/", 1)[0], start.rsplit("/", 1)[0]}
            if not (cells & added or end.startswith(JOINED) and end.endswith("/D")):
                continue
            paths += 1
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
        if worst is None:
            print(f"new paths: no {kind} path of the change found in {mode} {corner}")
            return 2
        failed += worst[0] < 0
        print(f"new paths: {mode} {corner} {kind}: {paths} endpoints, worst {worst[0] * 1000:+.1f} ps "
              f"from {worst[1]} to {worst[2]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
