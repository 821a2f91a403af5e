#!/usr/bin/env python3
"""Bhola-ACQ test case generator"""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bhola_acq_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


@dataclass
class Case:
    name: str
    config: model.PassConfig
    seed: int
    code_bin: int
    doppler: float
    phase: int
    amplitude: float
    noise: float
    carrier_angle: float = 0.3
    expect_best: bool = True
    secondary_edit: object = None
    threshold_from_best: bool = False
    threshold_above_median: int = None
    notes: list = field(default_factory=list)


# Secondary code edits

def repeat_window(source, target, length=16):
    def edit(chips):
        for i in range(length):
            chips[(target + i) % len(chips)] = chips[(source + i) % len(chips)]
        return chips
    return edit


def minus_run(start, length):
    def edit(chips):
        for i in range(length):
            chips[(start + i) % len(chips)] = 1
        return chips
    return edit


def cases():
    cfg = model.PassConfig
    return [
        Case("workload", cfg(N=1024, S=100, B=160, E=16, H=701, F=0x0A3D70A4,
                             P0=0x1234_5678, K=2, T=0, tag=0x31),
             seed=1, code_bin=13, doppler=5, phase=42, amplitude=2.5, noise=2.0,
             notes=["sustained workload, strong planted signal"]),
        Case("short_epochs", cfg(N=1024, S=30, B=40, E=4, H=100, F=0xF5C28F5C,
                                 P0=0x8000_0001, K=2, T=0, tag=0x42),
             seed=2, code_bin=7, doppler=-3, phase=17, amplitude=2.0, noise=2.0),
        Case("one_epoch", cfg(N=1024, S=5, B=16, E=1, H=1500, F=0x00100000,
                              P0=0, K=1, T=0, tag=0x53),
             seed=3, code_bin=22, doppler=9 - 16, phase=3, amplitude=2.0, noise=2.0,
             notes=["one epoch: every phase ties, so rank 0 is phase 0"]),
        Case("long_code", cfg(N=10230, S=25, B=160, E=2, H=12345, F=0x0147AE14,
                              P0=0xDEAD_BEEF, K=5, T=0, tag=0x64),
             seed=4, code_bin=30, doppler=2, phase=11, amplitude=2.0, noise=2.0,
             notes=["unequal segments of 319 and 320 groups"]),
        Case("doppler_inside", cfg(N=1024, S=50, B=100, E=16, H=64, F=0x051EB852,
                                   P0=0x4000_0000, K=2, T=0, tag=0x75),
             seed=5, code_bin=4, doppler=6 + 0.025, phase=33, amplitude=2.5,
             noise=2.0, notes=["carrier 0.025 bin above a bin centre"]),
        Case("doppler_quarter", cfg(N=1024, S=50, B=100, E=16, H=64, F=0x051EB852,
                                    P0=0x4000_0000, K=2, T=0, tag=0x86),
             seed=6, code_bin=4, doppler=6 + 0.25, phase=33, amplitude=2.5,
             noise=2.0, expect_best=False,
             notes=["carrier a quarter bin off: the sum cancels, bit-exact only"]),
        Case("tie", cfg(N=1024, S=100, B=200, E=16, H=999, F=0x028F5C29,
                        P0=0x0F0F_0F0F, K=2, T=0, tag=0x97),
             seed=7, code_bin=18, doppler=-6, phase=70, amplitude=2.5, noise=2.0,
             secondary_edit=repeat_window(70, 21),
             notes=["chips 21..36 repeat chips 70..85, so phase 21 ties",
                    "with the planted phase 70 and is reported first"]),
        Case("saturate", cfg(N=1024, S=100, B=161, E=16, H=2, F=0x00A3D70A,
                             P0=0, K=0, T=0, tag=0xA8),
             seed=8, code_bin=9, doppler=0, phase=47, amplitude=7.0, noise=1.0,
             carrier_angle=math.pi / 4, expect_best=False,
             secondary_edit=minus_run(47, 17),
             notes=["chips 45..63 are all 1 (47..63 set, 45 and 46 by chance), so",
                    "phases 45..48 at code bins 8..10 all saturate to M 45055",
                    "and their order depends on LANES"]),
        Case("min_length", cfg(N=1024, S=7, B=255, E=8, H=2047, F=0xFFF00000,
                               P0=0x7FFF_FFFF, K=2, T=0, tag=0xB9),
             seed=9, code_bin=0, doppler=8, phase=6, amplitude=2.5, noise=2.0,
             notes=["shortest code, largest odd code phase, code bin 0"]),
        Case("odd_segments", cfg(N=4092, S=25, B=64, E=4, H=4001, F=0x13579BDF,
                                 P0=0x2468_ACE0, K=3, T=0, tag=0xCA),
             seed=10, code_bin=31, doppler=-1, phase=24, amplitude=2.0, noise=2.0,
             notes=["G = 2046, segments of 127 and 128 groups"]),
        Case("threshold", cfg(N=1024, S=30, B=40, E=8, H=100, F=0xF5C28F5C,
                              P0=0x8000_0001, K=2, T=0, tag=0xDB),
             seed=11, code_bin=25, doppler=4, phase=29, amplitude=2.0, noise=2.0,
             threshold_from_best=True,
             notes=["THRESHOLD equals the best magnitude, so only rank 0 is found"]),
        Case("high_shift", cfg(N=4092, S=20, B=64, E=4, H=17, F=0x00C49BA6,
                               P0=0x1000_0000, K=14, T=0, tag=0xEC),
             seed=12, code_bin=12, doppler=3, phase=5, amplitude=2.0, noise=0.5,
             notes=["FFT_SHIFT 14 with the planted cell near 10,000 before the",
                    "shift, so the rounding of the largest shifts decides results"]),
        Case("count_all", cfg(N=1024, S=1800, B=32, E=1, H=333, F=0x0051EB85,
                              P0=0x3C00_0000, K=1, T=0, tag=0x1D),
             seed=13, code_bin=19, doppler=-5, phase=600, amplitude=2.0, noise=2.0,
             notes=["every one of the 921,600 cells counts, the largest",
                    "OVER_COUNT of any pass"]),
        Case("count_cell", cfg(N=1024, S=30, B=80, E=4, H=2000, F=0x0A3D70A4,
                               P0=0x0555_5555, K=2, T=0, tag=0x2E),
             seed=18, code_bin=2, doppler=7, phase=12, amplitude=2.0, noise=2.0,
             threshold_above_median=0,
             notes=["THRESHOLD equals the median magnitude, so about half",
                    "of the cells count"]),
        Case("count_above", cfg(N=1024, S=30, B=80, E=4, H=2000, F=0x0A3D70A4,
                                P0=0x0555_5555, K=2, T=0, tag=0x3F),
             seed=18, code_bin=2, doppler=7, phase=12, amplitude=2.0, noise=2.0,
             threshold_above_median=1,
             notes=["count_cell with THRESHOLD one above the median magnitude,",
                    "so the cells at exactly the median drop out of the count"]),
        Case("count_abort", cfg(N=1024, S=130, B=20, E=1, H=1024, F=0xFFE00000,
                                P0=0x6000_0000, K=1, T=0, tag=0x40),
             seed=15, code_bin=28, doppler=1, phase=77, amplitude=2.0, noise=2.0,
             notes=["66,560 cells count, so OVER_COUNT sets bit 16"]),
    ]


# Code memory image

def code_image(case, rng):
    """256 words: random primary and secondary chips, unused words zero."""
    cfg = case.config
    image = [0] * 256
    primary_words = -(-cfg.N // 64)
    for address in range(primary_words):
        image[address] = int(rng.integers(0, 2 ** 63)) << 1 | int(rng.integers(0, 2))
    secondary = [int(b) for b in rng.integers(0, 2, cfg.S)]
    if case.secondary_edit:
        secondary = case.secondary_edit(secondary)
    secondary_words = -(-cfg.S // 64)
    for index in range(secondary_words):
        address = (cfg.B + index) % 256
        if address < primary_words:
            raise ValueError(f"{case.name}: secondary word {address} overlaps primary")
        word = int(rng.integers(0, 2 ** 63)) << 1 | int(rng.integers(0, 2))
        for bit in range(64):
            chip = index * 64 + bit
            if chip < cfg.S:
                word = (word & ~(1 << bit)) | (secondary[chip] << bit)
        image[address] = word
    assert model.secondary_chips(image, cfg.B, cfg.S) == secondary
    return image


# Planted signal

def planted_samples(case, image, rng):
    cfg = case.config
    length = 2 * cfg.N
    total = cfg.E * length
    n = np.arange(total)
    m = n % length
    epoch = n // length
    primary = np.array(model.primary_chips(image, cfg.N))
    secondary = np.array(model.secondary_chips(image, cfg.B, cfg.S))
    code_sign = 1 - 2 * primary[((cfg.H + m - case.code_bin) % length) // 2]
    secondary_sign = 1 - 2 * secondary[(case.phase + epoch) % cfg.S]

    nco = 2 * np.pi * ((cfg.P0 + n * cfg.F) % 2 ** 32) / 2 ** 32
    residual = 2 * np.pi * case.doppler * n / length
    carrier = np.exp(1j * (nco + residual + case.carrier_angle))
    signal = case.amplitude * code_sign * secondary_sign * carrier
    noise = case.noise * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    received = signal + noise
    i = np.clip(np.rint(received.real), -8, 7).astype(int)
    q = np.clip(np.rint(received.imag), -8, 7).astype(int)
    pairs = list(zip(i.tolist(), q.tolist()))
    return [model.pack_group(pairs[g:g + 4]) for g in range(0, total, 4)]


# Files

def write_hex(path, header, values, digits, comments=None):
    with open(path, "w") as out:
        out.write(f"// {header}\n")
        for index, value in enumerate(values):
            note = f" // {comments[index]}" if comments and comments[index] else ""
            out.write(f"{value:0{digits}X}{note}\n")


CONFIG_FIELDS = ["N (PRIMARY_LENGTH)", "S (SECONDARY_LENGTH)", "B (SECONDARY_BASE)",
                 "E (EPOCHS)", "H (CODE_PHASE)", "F (CARRIER_STEP)",
                 "P0 (CARRIER_PHASE)", "K (FFT_SHIFT)", "T (THRESHOLD)", "PASS_TAG",
                 "LANES", "COMBINE_CYCLES", "sample groups", "code words", "", ""]


def generate(case, lanes, out_dir, command):
    rng = np.random.default_rng(case.seed)
    cfg = case.config
    model.check_config(cfg)
    image = code_image(case, rng)
    groups = planted_samples(case, image, rng)
    assert len(groups) == cfg.groups

    detail = model.run_pass_detail(cfg, image, groups, lanes)
    threshold_given = cfg.T
    notes = list(case.notes)
    if case.threshold_from_best:
        cfg.T = model.unpack_report(detail["reports"][0])["M"]
    if case.threshold_above_median is not None:
        median, cell, equal = median_cell(detail["store"], image, cfg)
        cfg.T = median + case.threshold_above_median
        notes.append(f"(median {median} at phase {cell[0]} code bin {cell[1]} "
                     f"Doppler {cell[2]}, {equal} cells at exactly it)")
    if cfg.T != threshold_given:
        detail["reports"], detail["combine_cycles"], detail["over_count"] = (
            model.combine_and_detect(detail["store"], image, cfg, lanes))
    reports = detail["reports"]

    header = f"generated by {command}; case {case.name}; do not edit"
    values = [cfg.N, cfg.S, cfg.B, cfg.E, cfg.H, cfg.F, cfg.P0, cfg.K, cfg.T,
              cfg.tag, lanes, detail["combine_cycles"], cfg.groups, 256, 0, 0]
    comments = list(CONFIG_FIELDS)
    comments[14] = (f"planted code bin {case.code_bin}, Doppler {case.doppler}, "
                    f"phase {case.phase}")
    comments[15] = " ".join(notes)
    base = os.path.join(out_dir, case.name)
    write_hex(base + ".cfg.hex", header, values, 8, comments)
    write_hex(base + ".code.hex", header, image, 16)
    write_hex(base + ".smp.hex", header, groups, 8)
    write_hex(base + ".exp.hex", header, reports + [detail["over_count"]], 16,
              [format_report(r) for r in reports] + ["OVER_COUNT"])
    detail["image"] = image
    return detail


def median_cell(store, image, cfg):
    """Median magnitude of the pass, the first cell in (p, w, c) order that
    has it as (phase, code bin, Doppler), and the number of cells at it."""
    magnitudes = model.cell_magnitudes(store, image, cfg)
    median = int(np.sort(magnitudes, axis=None)[magnitudes.size // 2])
    p, w, c = (int(v) for v in np.argwhere(magnitudes == median)[0])
    cell = (p, w // 4, model.bitrev4(4 * (w % 4) + c))
    return median, cell, int(np.count_nonzero(magnitudes == median))


def format_report(report):
    f = model.unpack_report(report)
    if not f["found"]:
        return f"rank {f['rank']} not found"
    return (f"rank {f['rank']} M {f['M']} phase {f['p']} code bin {f['k']} "
            f"Doppler {f['d']}")


def secondary_window(image, cfg, phase):
    chips = model.secondary_chips(image, cfg.B, cfg.S)
    return [chips[(phase + e) % cfg.S] for e in range(cfg.E)]


def planted_cell_found(case, image, report):
    """Rank 0 is the planted cell, or a phase whose E-chip window is equal
    or complementary to the planted one and so ties with it."""
    f = model.unpack_report(report)
    found = secondary_window(image, case.config, f["p"])
    planted = secondary_window(image, case.config, case.phase)
    phase_ok = found == planted or found == [1 - b for b in planted]
    return (f["found"] == 1 and f["k"] == case.code_bin and phase_ok
            and f["d"] == round(case.doppler) % 16)


def main():
    parser = argparse.ArgumentParser(description="Generate the Bhola-ACQ test cases")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to generate (default all)")
    args = parser.parse_args()
    model.check_lanes(args.lanes)
    os.makedirs(args.out, exist_ok=True)

    command = "python3 model/gen_cases.py" + (
        f" --lanes {args.lanes}" if args.lanes != 16 else "")
    selected = [c for c in cases() if not args.names or c.name in args.names]
    failures = 0
    for number, case in enumerate(selected, 1):
        print(f"[{number}/{len(selected)}] {case.name}: N={case.config.N} "
              f"E={case.config.E} S={case.config.S} groups={case.config.groups}",
              flush=True)
        detail = generate(case, args.lanes, args.out, command)
        for report in detail["reports"]:
            print(f"    {format_report(report)}", flush=True)
        print(f"    COMBINE_CYCLES {detail['combine_cycles']}, THRESHOLD {case.config.T}, "
              f"OVER_COUNT {detail['over_count']}", flush=True)
        if case.expect_best and not planted_cell_found(case, detail["image"],
                                                     detail["reports"][0]):
            print("    planted cell not at rank 0", flush=True)
            failures += 1
    print(f"wrote {len(selected)} cases to {args.out}, "
          f"{failures} without their planted cell at rank 0")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
