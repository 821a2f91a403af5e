#!/usr/bin/env python3
"""Prove a mutant of one unit unobservable at the unit's ports after its reset, with eqcheck."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys


def run(command, cwd=None):
    print("mutant proof: " + " ".join(str(part) for part in command), flush=True)
    return subprocess.run([str(part) for part in command], cwd=cwd).returncode


def write_job(path, golden, candidate, top, libs, clock, threads, wall, hints, reset=None):
    lines = [
        "input_paths:",
        f"  - ['{golden}', '{golden}.boxes']",
        f"  - ['{candidate}', '{golden}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
    ]
    if reset:
        lines += ["mode: reset", f"reset: {{{reset}: 1}}", "reset_cycles: 1", "unset_registers: coupled"]
    else:
        lines.append("mode: replace")
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{clock}']",
        "constants: {scan_en: 0}",
        f"hints: ['{hints}']",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        f"report_json: '{path.stem}.json'",
        f"log_file: '{path.stem}.log'",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="sources of the unit as released")
    parser.add_argument("--mutant", nargs="+", required=True, help="the same sources with the mutant applied")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="reset", help="the unit's synchronous reset, active high")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    args = parser.parse_args()

    # Keep the inputs one folder below the checker's, on a path without links
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libs = [os.path.realpath(lib) for lib in args.lib]
    lib_options = [option for lib in libs for option in ("--lib", lib)]

    # Write both references and build the mutant's netlist
    for name, sources in (("released", args.rtl), ("mutant", args.mutant)):
        status = run([args.synthesis, "ref", "--top", args.top, *lib_options, "-o", inputs / f"{name}.v",
                      "--findings", inputs / f"{name}.findings", *[os.path.realpath(f) for f in sources]])
        if status != 0:
            sys.exit(f"mutant proof: the reference of the {name} RTL could not be written")
    status = run([args.synthesis, "--top", args.top, *lib_options, "--threads", args.threads, "--same-polarity",
                  "--registers", "keep", "--provable", "--keep-power-up", "--reset", args.reset,
                  "--stages", inputs / "stages",
                  "-o", inputs / "mutant_net.v", *[os.path.realpath(f) for f in args.mutant]])
    if status != 0:
        sys.exit("mutant proof: the mutant could not be synthesized")

    # Prove the netlist against the mutant's own RTL, then against the released RTL after the reset
    # Registers that no reset sets power up alike in both, as they would in one chip.
    write_job(work / "netlist.yaml", "in/mutant.v", "in/mutant_net.v", args.top, libs, args.clock,
              args.threads, args.wall, "in/stages")
    write_job(work / "released.yaml", "in/released.v", "in/mutant_net.v", args.top, libs, args.clock,
              args.threads, args.wall, "in/stages", reset=args.reset)
    results = {}
    for proof in ("netlist", "released"):
        results[proof] = run([args.checker, "--config", f"{proof}.yaml"], cwd=work)
        verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(results[proof], "refused")
        print(f"mutant proof: {args.top}, {proof} proof, exit {results[proof]} ({verdict})", flush=True)
        if results[proof] != 0:
            break

    if all(results.get(proof) == 0 for proof in ("netlist", "released")):
        print(f"mutant proof: {args.top} PROVED, the mutant's netlist acts as the released RTL after the reset")
        return 0
    print(f"mutant proof: {args.top} NOT PROVED")
    return 1


if __name__ == "__main__":
    sys.exit(main())
