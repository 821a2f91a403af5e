#!/usr/bin/env python3
"""Prove a placed netlist of bhola_acq equal to its RTL with eqcheck, scan held off."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys


def strip_netlist(source, target, top):
    """Copy the netlist without the scan outputs and without tap cells."""
    text = source.read_text()
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, outputs = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
    if outputs != 1:
        sys.exit("equivalence: no scan_out declaration in the netlist")
    text, taps = re.subn(r"^\s*TAPCELL_\w+\s+[^;]*;\s*$\n?", "", text, flags=re.M)
    target.write_text(text)
    print(f"equivalence: netlist copied without scan_out and {taps} tap cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--synthesis", default="gatesyn", help="the synthesis tool, which writes the reference")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--wall", default="1500")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copytree(args.stages, inputs / "stages")
    strip_netlist(pathlib.Path(args.netlist), inputs / "net.v", args.top)

    print("equivalence: writing the reference from the RTL", flush=True)
    reference = [args.synthesis, "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "findings.txt"), "--remove-port", "scan_out"]
    for lib in args.lib:
        reference += ["--lib", os.path.realpath(lib)]
    for param in args.param:
        reference += ["-G", param]
    reference += [os.path.realpath(f) for f in args.rtl]
    if subprocess.run(reference).returncode != 0:
        sys.exit("equivalence: the reference could not be written")

    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = work / "job.yaml"
    job.write_text(
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        f"verilog_design1_top: '{args.top}'\n"
        f"verilog_design2_top: '{args.top}'\n"
        f"liberty_files: [{libs}]\n"
        "mode: replace\n"
        "golden_x: free\n"
        "coarse_cells: true\n"
        f"clock: [{clocks}]\n"
        "control_rule: off\n"
        "constants: {scan_en: 0}\n"
        "hints: ['in/stages']\n"
        f"threads: {args.threads}\n"
        f"budget_wall_s: {args.wall}\n"
        "report_json: 'report.json'\n"
        "log_file: 'eqcheck.log'\n")

    print(f"equivalence: proving {args.netlist} against the RTL", flush=True)
    result = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work)
    print(f"equivalence: eqcheck exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
