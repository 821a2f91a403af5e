#!/usr/bin/env python3
"""Hold the SLVT share of the placed cells of a Bhola-ACQ layout to its limit."""

import argparse
import re
import sys

from check_floorplan import read_settings

NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP", "fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of a placed or routed design")
    args = parser.parse_args()
    limit = float(read_settings(args.settings)["slvt_limit_pct"])

    # Read the masters of the components
    print(f"vt mix: reading {args.def_file}", flush=True)
    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print("vt mix: FAIL, no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print(f"vt mix: FAIL, {len(masters)} components read, the DEF declares {section.group(1)}")
        return 1

    # Count cells by flavor, as sign-off counts them, without taps, fill, decap and macros
    flavors = {}
    for master in masters:
        if master.startswith(NOT_COUNTED):
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        flavor = match.group(1) if match else "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1
    cells = sum(flavors.values())
    if cells == 0:
        print("vt mix: FAIL, no standard cells counted")
        return 1
    for flavor, count in sorted(flavors.items()):
        print(f"vt mix: {flavor:5s} {count:7d} cells, {100.0 * count / cells:5.1f}%")

    share = 100.0 * flavors.get("SL", 0) / cells
    if share > limit:
        print(f"vt mix: FAIL, SLVT share {share:.1f}% of {cells} cells is over {limit:g}%")
        return 1
    print(f"vt mix: PASS, SLVT share {share:.1f}% of {cells} cells, limit {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
