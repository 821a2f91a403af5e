#!/usr/bin/env python3
"""Setup endpoints by unit and slack band, from the flow's endpoint report (flow/unit_slack.tcl)."""

import argparse
import re
import sys

# Units by endpoint name, first match wins
UNITS = [
    ("FFT twiddle", r"^u_fft\.u_stage_\d\.g_twiddle\."),
    ("FFT butterfly and lines", r"^u_fft\.u_stage_\d\."),
    ("FFT other", r"^u_fft\."),
    ("lane accumulate", r"^u_combiner\.g_lane\[\d+\]\.u_lane\.accumulator"),
    ("combiner other", r"^u_combiner\."),
    ("carrier NCO", r"u_carrier_nco\."),
    ("code generator", r"u_code_gen\."),
    ("correlators", r"^u_correlator|^g_corr|^u_front_end\.g_corr"),
    ("front end other", r"^u_front_end\."),
    ("sample port", r"u_sample_port\."),
    ("detector", r"^u_detector\."),
    ("corner turn", r"^u_corner_turn\."),
    ("epoch store", r"^u_epoch_store\."),
    ("sequencer", r"^u_sequencer\."),
    ("result port", r"^u_result_port\."),
    ("APB and crossings", r"^u_apb_regs\.|^u_command_handshake\.|^u_done_handshake\."),
    ("output ports", r"^[a-z_]+(\[\d+\])?$"),
]
BANDS = [(-1e9, -100), (-100, -50), (-50, -25), (-25, 0), (0, 25), (25, 50)]
LINE = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def unit_of(endpoint):
    name = endpoint.split("/")[0]
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="unit_slack_STAGE.txt")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    counts = {}
    worst = {}
    read = 0
    with open(args.report) as report:
        for line in report:
            match = LINE.match(line.strip())
            if not match:
                continue
            read += 1
            endpoint, slack = match.group(1), float(match.group(4))
            unit = unit_of(endpoint)
            worst[unit] = min(worst.get(unit, slack), slack)
            for index, (low, high) in enumerate(BANDS):
                if low <= slack < high:
                    counts.setdefault(unit, [0] * len(BANDS))[index] += 1
    if read == 0 and "VIOLATED" in open(args.report).read():
        sys.exit(f"unit_histogram: no endpoint line could be read from {args.report}")

    heads = ["< -100", "-100..-50", "-50..-25", "-25..0", "0..25", "25..50"]
    print(f"unit_histogram: {args.title} {read} endpoints read from {args.report}")
    print(f"{'unit':26s}" + "".join(f"{h:>11s}" for h in heads) + f"{'under 0':>9s}{'worst ps':>10s}")
    totals = [0] * len(BANDS)
    for unit in sorted(counts, key=lambda u: worst[u]):
        row = counts[unit]
        totals = [a + b for a, b in zip(totals, row)]
        print(f"{unit:26s}" + "".join(f"{n:11d}" for n in row) + f"{sum(row[:4]):9d}{worst[unit]:10.1f}")
    print(f"{'all':26s}" + "".join(f"{n:11d}" for n in totals) + f"{sum(totals[:4]):9d}")


if __name__ == "__main__":
    main()
