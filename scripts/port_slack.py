#!/usr/bin/env python3
"""Worst slack of each port group, read from the sign-off run's timing tables."""

import argparse
import os
import sys

GROUPS = (
    ("sample", "612 ps", ("smp_",)),
    ("result", "425 ps", ("res_",)),
    ("APB and interrupt", "5 ns", ("apb_", "irq")),
)


def group_of(name):
    for group, _, prefixes in GROUPS:
        if name.startswith(prefixes):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    print(f"{'group':18} {'budget':7} {'corner':6} {'setup in':>9} {'setup out':>9} {'hold in':>9} {'hold out':>9}  (ps)")
    for group, budget, _ in GROUPS:
        for corner in args.corners:
            path = os.path.join(args.timing, args.mode, corner, "sta.tsv")
            if not os.path.exists(path):
                print(f"port slack: {path} is missing")
                return 1
            worst = {}
            rows = 0
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                rows += 1
                check, value, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
                kind = "setup" if check in ("setup", "output setup") or fields[1] == "max" else "hold"
                if check == "recovery":
                    continue
                for side, port in (("in", startpoint), ("out", endpoint)):
                    if group_of(port) == group:
                        key = f"{kind} {side}"
                        worst[key] = min(worst.get(key, value), value)
            if not rows:
                print(f"port slack: no slack rows in {path}")
                return 1
            cells = [f"{1000 * worst[k]:9.1f}" if k in worst else f"{'-':>9}" for k in ("setup in", "setup out", "hold in", "hold out")]
            print(f"{group:18} {budget:7} {corner:6} {' '.join(cells)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
