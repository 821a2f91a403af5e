#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(paths, command, variables):
    total = hashlib.sha256(" ".join(command).encode())
    for name in variables:
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    for name in paths:
        path = pathlib.Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        if not files or not all(p.exists() for p in files):
            sys.exit(f"stage input {name} is missing")
        for part in files:
            total.update(str(part).encode())
            total.update(hashlib.sha256(part.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="environment variables that count as inputs")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamp = pathlib.Path(args.stamp)
    wanted = digest(args.inputs, command, args.env)
    outputs_there = all(pathlib.Path(p).exists() for p in args.outputs)
    if stamp.exists() and stamp.read_text().strip() == wanted and outputs_there:
        print(f"{args.name}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    log = pathlib.Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.monotonic()
    with log.open("w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        print(f"{args.name}: FAILED after {seconds:.0f} s (exit {result.returncode}); last lines of {log}:")
        print("".join(log.read_text(errors="replace").splitlines(keepends=True)[-25:]), end="")
        return result.returncode
    missing = [p for p in args.outputs if not pathlib.Path(p).exists()]
    if missing:
        print(f"{args.name}: FAILED, no {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
