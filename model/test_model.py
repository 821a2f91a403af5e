#!/usr/bin/env python3
"""Bhola-ACQ reference model self-test"""

import argparse
import cmath
import dataclasses
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bhola_acq_model as model  # noqa: E402
import gen_cases  # noqa: E402

# Spec tables, typed in again from the document
SPEC_COS = [7, 7, 6, 5, 4, 3, 2, 1, -1, -2, -3, -4, -5, -6, -7, -7,
            -7, -7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7, 7]
SPEC_SIN = [1, 2, 3, 4, 5, 6, 7, 7, 7, 7, 6, 5, 4, 3, 2, 1,
            -1, -2, -3, -4, -5, -6, -7, -7, -7, -7, -6, -5, -4, -3, -2, -1]
SPEC_TWIDDLE = [(4096, 0), (3784, -1567), (2896, -2896), (1567, -3784),
                (0, -4096), (-1567, -3784), (-2896, -2896), (-3784, -1567)]

FLIP_TWIDDLE = False
results = {"passed": 0, "failed": 0}


def check(name, function):
    print(f"{name} ...", flush=True)
    try:
        function()
    except AssertionError as error:
        results["failed"] += 1
        print(f"  FAIL {name}: {error}", flush=True)
    else:
        results["passed"] += 1
        print(f"  ok", flush=True)


# Rounding

def test_rnd_hand_values():
    cases = [(7, 0, 7), (-7, 0, -7), (5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2),
             (1, 1, 1), (-1, 1, -1), (4, 3, 1), (-4, 3, -1), (3, 3, 0), (-3, 3, 0),
             (12, 3, 2), (-12, 3, -2), (11, 3, 1), (-11, 3, -1), (13, 3, 2),
             (-13, 3, -2), (2048, 12, 1), (-2048, 12, -1), (2047, 12, 0),
             (-2047, 12, 0), (6144, 12, 2), (-6144, 12, -2), (0, 5, 0)]
    for v, s, expected in cases:
        assert model.rnd(v, s) == expected, f"rnd({v}, {s}) = {model.rnd(v, s)}"


def test_rnd_formula():
    for s in range(1, 16):
        for v in list(range(-300, 300)) + [random.randint(-2 ** 20, 2 ** 20)
                                          for _ in range(300)]:
            twos = (v + 2 ** (s - 1) - (v < 0)) >> s
            exact = math.floor(abs(v) / 2 ** s + 0.5) * (1 if v >= 0 else -1)
            assert model.rnd(v, s) == twos == exact, f"rnd({v}, {s})"


def test_saturation():
    assert model.sat12(2047) == 2047 and model.sat12(2048) == 2047
    assert model.sat12(-2048) == -2048 and model.sat12(-2049) == -2048
    assert model.sat16(32768) == 32767 and model.sat16(-40000) == -32768
    assert model.sat16(-32768) == -32768


# Tables

def test_carrier_tables():
    assert list(model.COS_TAB) == SPEC_COS, "cos_tab differs from the spec"
    assert list(model.SIN_TAB) == SPEC_SIN, "sin_tab differs from the spec"
    for i in range(32):
        angle = 2 * math.pi * (i + 0.5) / 32
        assert SPEC_COS[i] == round(7 * math.cos(angle)), f"spec cos_tab[{i}]"
        assert SPEC_SIN[i] == round(7 * math.sin(angle)), f"spec sin_tab[{i}]"


def test_twiddle_table():
    assert list(model.TWIDDLE) == SPEC_TWIDDLE, "twiddles differ from the spec"
    for r in range(8):
        assert SPEC_TWIDDLE[r] == (round(4096 * math.cos(2 * math.pi * r / 16)),
                                   round(-4096 * math.sin(2 * math.pi * r / 16)))


# Carrier wipe-off

def test_wipe_hand_values():
    # i = 0: C = 7, S = 1; i = 8: C = -1, S = 7; i = 31: C = 7, S = -1
    assert model.wipe([(3, -2)], 0, 0) == [(2, -2)]
    assert model.wipe([(3, -2)], 8 << 27, 0) == [(-2, -2)]
    assert model.wipe([(-8, -8)], 3 << 27, 0) == [(-9, -1)]
    assert model.wipe([(0, 0), (1, 0)], 31 << 27, 1 << 27) == [(0, 0), (1, 0)]
    assert model.wipe([(4, 4)], 0xFFFFFFFF, 1) == [(3, 4)]


def test_wipe_range():
    for index in range(32):
        for i in range(-8, 8):
            for q in range(-8, 8):
                (y_i, y_q), = model.wipe([(i, q)], index << 27, 0)
                assert -14 <= y_i <= 14 and -14 <= y_q <= 14


def test_sample_packing():
    word = model.pack_group([(-8, 7), (1, -1), (0, 3), (-2, -5)])
    assert word == 0xB_E_3_0_F_1_7_8, hex(word)
    assert model.unpack_group(word) == [(-8, 7), (1, -1), (0, 3), (-2, -5)]


# Partial sums against a plain per-sample loop

def test_partial_sums_plain():
    rng = random.Random(5)
    cfg = model.PassConfig(N=1030, S=3, B=100, E=2, H=2051, F=0x12345679,
                           P0=0x9ABCDEF0)
    image = [rng.getrandbits(64) for _ in range(256)]
    samples = [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(cfg.E * 2 * cfg.N)]
    P = model.partial_sums(image, cfg, samples)
    wiped = model.wipe(samples, cfg.P0, cfg.F)
    chips = model.primary_chips(image, cfg.N)
    G = cfg.G
    bounds = [j * G // 16 for j in range(17)]
    assert bounds[1] - bounds[0] == 32 and bounds[2] - bounds[1] == 32
    for e in range(cfg.E):
        for k in (0, 1, 17, 31):
            for j in range(16):
                total_i = total_q = 0
                for g in range(bounds[j], bounds[j + 1]):
                    for sub in range(4):
                        m = 4 * g + sub
                        h = (cfg.H + m - k) % (2 * cfg.N)
                        sign = -1 if chips[h // 2] else 1
                        y_i, y_q = wiped[e * 2 * cfg.N + m]
                        total_i += sign * y_i
                        total_q += sign * y_q
                assert P[e][j][k] == (total_i, total_q), f"P[{e}][{j}][{k}]"


# FFT against a floating-point DFT

def dft_bin(x, d):
    return sum(complex(*x[j]) * cmath.exp(-2j * math.pi * j * d / 16) for j in range(16))


def test_fft_against_dft():
    """Eight rounded twiddle products reach each output (six of span 8, two
    of span 4), each off by at most 0.71. The 12-bit coefficients are off by
    at most 1.3e-4 and act on values of at most 2 and 4 times max |x|, eight
    and four of them, so the error stays within 6 + 4.2e-3 x max |x|."""
    rng = random.Random(1)
    worst = worst_absolute = 0.0
    for trial in range(400):
        limit = 17920 if trial % 2 else rng.choice([20, 300, 5000])
        x = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(16)]
        X = model.fft16_unscaled(x, FLIP_TWIDDLE)
        largest = max(abs(complex(*v)) for v in x)
        for p in range(16):
            error = abs(complex(*X[p]) - dft_bin(x, model.bitrev4(p)))
            bound = 6 + 4.2e-3 * largest
            worst = max(worst, error / bound)
            worst_absolute = max(worst_absolute, error)
            assert error <= bound, (
                f"trial {trial} position {p}: error {error:.2f}")
    print(f"  worst error {worst_absolute:.2f}, {worst:.2f} of the bound")


def test_fft_tone_bin():
    for d in range(16):
        x = [(round(1000 * math.cos(2 * math.pi * d * j / 16)),
              round(1000 * math.sin(2 * math.pi * d * j / 16))) for j in range(16)]
        Z = model.fft16(x, 4, FLIP_TWIDDLE)
        peak = max(range(16), key=lambda p: abs(complex(*Z[p])))
        assert model.bitrev4(peak) == d, f"tone {d} lands in bin {model.bitrev4(peak)}"
        assert Z[peak] == (1000, 0), f"tone {d}: Z {Z[peak]}"


def test_fft_scaling():
    x = [(17920, -17920)] * 16
    X = model.fft16_unscaled(x)
    assert X[0] == (286720, -286720) and all(v == (0, 0) for v in X[1:])
    assert model.fft16(x, 0)[0] == (2047, -2048)
    assert model.fft16(x, 8)[0] == (1120, -1120)
    assert model.fft16([(1, 0)] + [(0, 0)] * 15, 1)[3] == (1, 0)


# Store layout

def test_store_layout():
    z = [[(k * 16 + p, -(k * 16 + p) - 1) for p in range(16)] for k in range(32)]
    words = model.epoch_words(z)
    word = words[4 * 5 + 2]
    assert word >> 96 == 0
    assert model.unpack_store_word(word) == z[5][8:12]
    assert word & 0xFFF == 88 and (word >> 12) & 0xFFF == (-89) & 0xFFF
    bins = [[model.bitrev4(4 * q + c) for c in range(4)] for q in range(4)]
    assert bins == [[0, 8, 4, 12], [2, 10, 6, 14], [1, 9, 5, 13], [3, 11, 7, 15]]
    assert model.store_address(5, 7) == (2, 135)


# Combining, detection and reports

def test_combine_cycles():
    cfg = model.PassConfig(N=1024, S=100, E=16)
    assert model.combine_cycles(cfg, 16) == 14336
    assert model.combine_cycles(model.PassConfig(N=1024, S=100, E=1), 16) == 14336
    assert model.combine_cycles(model.PassConfig(N=1024, S=100, E=4), 13) == 128 * 13 * 8


def test_report_fields():
    report = model.pack_report(3, True, 45056 - 1, 1799, 31, 15, 0xAB, 2)
    assert report == 0x0002ABFFFF07AFFF, hex(report)
    fields = model.unpack_report(report)
    assert fields == dict(M=45055, p=1799, k=31, d=15, rank=3, found=1, last=1,
                          tag=0xAB, pass_number=2), fields
    empty = model.pack_report(2, tag=0x12)
    assert empty == 0x12 << 40 | 2 << 36, hex(empty)


def small_case(name):
    case = [c for c in gen_cases.cases() if c.name == name][0]
    rng = np.random.default_rng(case.seed)
    image = gen_cases.code_image(case, rng)
    samples = gen_cases.planted_samples(case, image, rng)
    return case, image, samples


def test_detector_plain():
    case, image, samples = small_case("short_epochs")
    detail = model.run_pass_detail(case.config, image, samples, 16)
    for lanes in (12, 16, 21):
        for threshold in (0, 61, 3611, 3612):
            case.config.T = threshold
            fast, _, fast_count = model.combine_and_detect(detail["store"], image,
                                                           case.config, lanes)
            plain, plain_count = model.detect_plain(detail["store"], image,
                                                    case.config, lanes)
            assert fast == plain, f"LANES {lanes} T {threshold}"
            assert fast_count == plain_count, (
                f"LANES {lanes} T {threshold}: OVER_COUNT {fast_count}, plain {plain_count}")


def ramp_store(S, E=1):
    """Store whose cell c of word w holds (4w + c, 0) in every epoch."""
    words = [model.pack_store_word([(4 * w + c, 0) for c in range(4)])
             for w in range(model.STORE_WORDS)]
    return [list(words) for _ in range(E)]


def test_over_count_hand_values():
    # With one epoch every hypothesis sees M = 4w + c, 0 to 511
    image = [0] * 256
    for S, T, expected in [(1, 0, 512), (3, 0, 1536), (3, 1, 1533), (3, 100, 1236),
                           (3, 511, 3), (3, 512, 0), (17, 500, 204), (1800, 0, 921600)]:
        cfg = model.PassConfig(N=1024, S=S, B=16, E=1, T=T)
        reports, _, count = model.combine_and_detect(ramp_store(S), image, cfg, 16)
        assert count == expected, f"S {S} T {T}: OVER_COUNT {count}, expected {expected}"
        found = sum(model.unpack_report(r)["found"] for r in reports)
        assert found == min(4, expected), f"S {S} T {T}: {found} ranks found"
    assert 921600 < 1 << 20, "the largest count does not fit 20 bits"


def test_over_count_lanes_and_steps():
    case, image, samples = small_case("short_epochs")
    detail = model.run_pass_detail(case.config, image, samples, 16)
    magnitudes = model.cell_magnitudes(detail["store"], image, case.config)
    assert detail["over_count"] == case.config.S * 512 == magnitudes.size
    for threshold in (1, 61, 1000, 3611, int(magnitudes.max()), int(magnitudes.max()) + 1):
        case.config.T = threshold
        counts = {model.combine_and_detect(detail["store"], image, case.config, lanes)[2]
                  for lanes in (12, 16, 21, 22)}
        assert len(counts) == 1, f"T {threshold}: OVER_COUNT depends on LANES {counts}"
        above_config = dataclasses.replace(case.config, T=threshold + 1)
        above = model.combine_and_detect(detail["store"], image, above_config)[2]
        equal = int(np.count_nonzero(magnitudes == threshold))
        assert counts.pop() - above == equal, f"T {threshold}: drop to T + 1 is not {equal}"


def test_saturate_case():
    case, image, samples = small_case("saturate")
    detail = model.run_pass_detail(case.config, image, samples, 16)
    z = model.store_cells(detail["store"])
    assert z.min() == -2048, "sat12 does not act"
    word = 4 * case.code_bin + 0
    assert model.coherent_sum(detail["store"], image, case.config, 47, word, 0) == (32767, 32767)
    raw = sum(-1 * int(z[e][word][0][0]) for e in range(16))
    assert raw == 32768, f"unsaturated sum {raw}"
    reports = model.run_pass(case.config, image, samples, 17)
    assert reports != detail["reports"], "tie order does not depend on LANES"


def planted_found(flip):
    case, image, samples = small_case("workload")
    reports = model.run_pass(case.config, image, samples, 16, flip_twiddle=flip)
    fields = model.unpack_report(reports[0])
    found = (fields["found"], fields["p"], fields["k"], fields["d"])
    planted = (1, case.phase, case.code_bin, case.doppler % 16)
    assert found == planted, f"rank 0 is {found}, planted {planted}"


def test_workload_planted_cell():
    planted_found(FLIP_TWIDDLE)


def test_wrong_model_is_caught():
    try:
        planted_found(True)
    except AssertionError as error:
        print(f"  flipped twiddle sign: planted-cell test fails: {error}")
        return
    raise AssertionError("a flipped twiddle sign still finds the planted cell")


def test_tie_case():
    case, image, samples = small_case("tie")
    reports = [model.unpack_report(r) for r in model.run_pass(case.config, image, samples)]
    assert reports[0]["M"] == reports[1]["M"]
    assert (reports[0]["p"], reports[1]["p"]) == (21, 70)


# Committed cases

def read_hex(path):
    values = []
    with open(path) as lines:
        for line in lines:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def test_committed_cases():
    folder = os.path.join(gen_cases.ROOT, "tests", "cases")
    names = sorted(f[:-8] for f in os.listdir(folder) if f.endswith(".cfg.hex"))
    assert names, "no cases"
    for name in names:
        base = os.path.join(folder, name)
        cfg_values = read_hex(base + ".cfg.hex")
        assert len(cfg_values) == 16
        N, S, B, E, H, F, P0, K, T, tag, lanes, cycles, groups, words = cfg_values[:14]
        cfg = model.PassConfig(N=N, S=S, B=B, E=E, H=H, F=F, P0=P0, K=K, T=T, tag=tag)
        image = read_hex(base + ".code.hex")
        samples = read_hex(base + ".smp.hex")
        expected = read_hex(base + ".exp.hex")
        assert len(image) == words == 256 and len(samples) == groups == cfg.groups
        assert len(expected) == 5, f"{name}.exp.hex has {len(expected)} lines, not 5"
        detail = model.run_pass_detail(cfg, image, samples, lanes,
                                       flip_twiddle=FLIP_TWIDDLE)
        assert detail["reports"] == expected[:4], f"{name}: reports differ"
        assert detail["combine_cycles"] == cycles, f"{name}: COMBINE_CYCLES"
        assert detail["over_count"] == expected[4], f"{name}: OVER_COUNT"
        print(f"  {name} matches (LANES {lanes}), OVER_COUNT {expected[4]} at T {T}")


def main():
    global FLIP_TWIDDLE
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--flip-twiddle", action="store_true",
                        help="run every test on a model with Wi negated")
    FLIP_TWIDDLE = parser.parse_args().flip_twiddle
    random.seed(2)

    tests = [(name[5:], function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        check(name, function)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
