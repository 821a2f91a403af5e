#!/usr/bin/env python3
"""Hold the clock skew and insertion delay of a Bhola-ACQ layout to their targets."""

import argparse
import statistics
import sys

CLOCKS = ("clk", "pclk")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="clock_arrival.txt, one line for each register clock pin")
    parser.add_argument("--max-skew", type=float, default=50.0, help="ps, among the flops of one clock")
    parser.add_argument("--max-insertion", type=float, default=300.0, help="ps, latest flop of a clock")
    args = parser.parse_args()

    # Read the arrivals
    print(f"clock tree: reading {args.report}", flush=True)
    flops = {clock: [] for clock in CLOCKS}
    macros = {clock: [] for clock in CLOCKS}
    failures = []
    header = ""
    for number, line in enumerate(open(args.report), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            header = header or line[1:].strip()
            continue
        if len(words) != 4 or words[0] not in CLOCKS:
            failures.append(f"line {number} is not 'clock kind pin arrival'")
            continue
        clock, kind, pin, arrival = words
        if kind == "missing":
            failures.append(f"{pin} of {clock} has no arrival")
        elif kind == "flop":
            flops[clock].append((float(arrival), pin))
        elif kind == "macro":
            macros[clock].append((float(arrival), pin))
        else:
            failures.append(f"line {number} has kind {kind}")
    print(f"clock tree: {header}", flush=True)

    # Figures by clock
    print(f"clock tree: {'clock':6s} {'flops':>6s} {'min ps':>9s} {'mean ps':>9s} {'max ps':>9s} {'skew ps':>9s}")
    for clock in CLOCKS:
        if not flops[clock]:
            failures.append(f"{clock} has no flops")
            continue
        arrivals = [a for a, _ in flops[clock]]
        early, late = min(flops[clock]), max(flops[clock])
        skew = late[0] - early[0]
        print(f"clock tree: {clock:6s} {len(arrivals):6d} {early[0]:9.1f} {statistics.mean(arrivals):9.1f} "
              f"{late[0]:9.1f} {skew:9.1f}")
        if skew > args.max_skew:
            failures.append(f"{clock} skew {skew:.1f} ps is over {args.max_skew:g} ps ({early[1]} to {late[1]})")
        if late[0] > args.max_insertion:
            failures.append(f"{clock} insertion {late[0]:.1f} ps is over {args.max_insertion:g} ps ({late[1]})")
        for arrival, pin in macros[clock]:
            print(f"clock tree: {clock:6s} macro {pin} at {arrival:.1f} ps, "
                  f"{statistics.mean(arrivals) - arrival:.1f} ps ahead of the mean flop")

    for failure in failures:
        print(f"clock tree: FAIL {failure}")
    if failures:
        return 1
    print(f"clock tree: PASS, skew within {args.max_skew:g} ps and insertion within {args.max_insertion:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
