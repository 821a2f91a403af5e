"""Bhola-ACQ reference model"""

from dataclasses import dataclass

import numpy as np


# Rounding and saturation

def rnd(v, s):
    if s == 0:
        return v
    half = 1 << (s - 1)
    if v >= 0:
        return (v + half) >> s
    return -((-v + half) >> s)


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if v > high else low if v < low else v


def sat12(v):
    return sat(v, 12)


def sat16(v):
    return sat(v, 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev4(p):
    return int(f"{p:04b}"[::-1], 2)


# Carrier tables, index i = theta >> 27

COS_TAB = (7, 7, 6, 5, 4, 3, 2, 1, -1, -2, -3, -4, -5, -6, -7, -7,
           -7, -7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7, 7)
SIN_TAB = (1, 2, 3, 4, 5, 6, 7, 7, 7, 7, 6, 5, 4, 3, 2, 1,
           -1, -2, -3, -4, -5, -6, -7, -7, -7, -7, -6, -5, -4, -3, -2, -1)

# Twiddles W^r in units of 2^-12, as (Wr, Wi)
TWIDDLE = ((4096, 0), (3784, -1567), (2896, -2896), (1567, -3784),
           (0, -4096), (-1567, -3784), (-2896, -2896), (-3784, -1567))

STORE_WORDS = 128
CODE_BINS = 32
SEGMENTS = 16


# Pass configuration

@dataclass
class PassConfig:
    N: int
    S: int = 1
    B: int = 160
    E: int = 16
    H: int = 0
    F: int = 0
    P0: int = 0
    K: int = 0
    T: int = 0
    tag: int = 0

    @property
    def G(self):
        return self.N // 2

    @property
    def groups(self):
        return self.E * self.G


def as_config(cfg):
    if isinstance(cfg, PassConfig):
        return cfg
    return PassConfig(**cfg)


def check_config(cfg):
    """Raise ValueError for a start that the engine refuses."""
    cfg = as_config(cfg)
    if cfg.N % 2 or not 1024 <= cfg.N <= 10230:
        raise ValueError(f"N={cfg.N} out of range")
    if not 1 <= cfg.S <= 1800:
        raise ValueError(f"S={cfg.S} out of range")
    if not 1 <= cfg.E <= 16:
        raise ValueError(f"E={cfg.E} out of range")
    if not 0 <= cfg.H < 2 * cfg.N:
        raise ValueError(f"H={cfg.H} out of range")


def check_lanes(lanes):
    if not 12 <= lanes <= 24 or lanes in (19, 23, 24):
        raise ValueError(f"LANES={lanes} not supported")


def combine_cycles(cfg, lanes):
    cfg = as_config(cfg)
    detector_width = -(-lanes // 4)
    hold = max(cfg.E, -(-4 * lanes // detector_width))
    rounds = -(-cfg.S // lanes)
    return STORE_WORDS * hold * rounds


# Samples

def unpack_group(word):
    """Four (I, Q) samples of one smp_data word, sample 0 first."""
    return [(signed(word >> (8 * j), 4), signed(word >> (8 * j + 4), 4))
            for j in range(4)]


def pack_group(samples):
    word = 0
    for j, (i, q) in enumerate(samples):
        word |= ((i & 15) | (q & 15) << 4) << (8 * j)
    return word


def unpack_samples(samples):
    """Accept group words (ints) or (I, Q) pairs and return (I, Q) pairs."""
    samples = list(samples)
    if samples and isinstance(samples[0], (int, np.integer)):
        return [s for word in samples for s in unpack_group(int(word))]
    return [(int(i), int(q)) for i, q in samples]


# Carrier wipe-off

def carrier_phase(P0, F, n):
    return (P0 + n * F) & 0xFFFFFFFF


def wipe(samples, P0, F, first=0):
    """Wipe samples n = first, first + 1, ... and return (yI, yQ) pairs."""
    result = []
    for offset, (i, q) in enumerate(unpack_samples(samples)):
        index = carrier_phase(P0, F, first + offset) >> 27
        c, s = COS_TAB[index], SIN_TAB[index]
        result.append((rnd(i * c + q * s, 3), rnd(q * c - i * s, 3)))
    return result


# Code replica

def code_word(code_words, address):
    return int(code_words[address % 256])


def primary_chips(code_words, N):
    """Chip bits 0/1 of the primary code (0 stands for +1)."""
    return [(code_word(code_words, c // 64) >> (c % 64)) & 1 for c in range(N)]


def secondary_chips(code_words, B, S):
    return [(code_word(code_words, B + c // 64) >> (c % 64)) & 1
            for c in range(S)]


def segment_start(j, G):
    return j * G // SEGMENTS


# Partial sums

def partial_sums(code_words, cfg, samples):
    """P[e][j][k] as (I, Q) integer pairs."""
    cfg = as_config(cfg)
    length = 2 * cfg.N
    wiped = np.array(wipe(samples, cfg.P0, cfg.F), dtype=np.int64)
    if len(wiped) != cfg.E * length:
        raise ValueError(f"expected {cfg.E * length} samples, got {len(wiped)}")
    signs = 1 - 2 * np.array(primary_chips(code_words, cfg.N), dtype=np.int64)
    m = np.arange(length)
    starts = [4 * segment_start(j, cfg.G) for j in range(SEGMENTS)]

    result = []
    for e in range(cfg.E):
        y = wiped[e * length:(e + 1) * length]
        per_bin = []
        for k in range(CODE_BINS):
            sigma = signs[((cfg.H + m - k) % length) // 2]
            sums_i = np.add.reduceat(sigma * y[:, 0], starts)
            sums_q = np.add.reduceat(sigma * y[:, 1], starts)
            per_bin.append([(int(a), int(b)) for a, b in zip(sums_i, sums_q)])
        result.append([[per_bin[k][j] for k in range(CODE_BINS)]
                       for j in range(SEGMENTS)])
    for e in result:
        for row in e:
            for a, b in row:
                assert -32768 <= a <= 32767 and -32768 <= b <= 32767
    return result


# Doppler FFT

def twiddle(v, r, flip_twiddle=False):
    a, b = v
    if r == 0:
        return v
    if r == 4:
        return (b, -a)
    wr, wi = TWIDDLE[r]
    if flip_twiddle:
        wi = -wi
    return (rnd(a * wr - b * wi, 12), rnd(a * wi + b * wr, 12))


def fft16_unscaled(x, flip_twiddle=False):
    """Radix-2 DIF FFT of 16 (I, Q) points; X in position order p."""
    u = [(int(a), int(b)) for a, b in x]
    assert len(u) == 16
    for span in (8, 4, 2, 1):
        for block in range(0, 16, 2 * span):
            for t in range(span):
                top, bottom = u[block + t], u[block + t + span]
                u[block + t] = (top[0] + bottom[0], top[1] + bottom[1])
                difference = (top[0] - bottom[0], top[1] - bottom[1])
                u[block + t + span] = twiddle(difference, t * 8 // span,
                                              flip_twiddle)
        for a, b in u:
            if not (-(1 << 19) <= a < (1 << 19) and -(1 << 19) <= b < (1 << 19)):
                raise OverflowError("FFT stage exceeds 20 bits")
    return u


def fft16(x, K, flip_twiddle=False):
    """Z = sat12(rnd(X, K)) in position order p (bin bitrev4(p))."""
    return [(sat12(rnd(a, K)), sat12(rnd(b, K)))
            for a, b in fft16_unscaled(x, flip_twiddle)]


# Epoch store

def pack_store_word(cells):
    """Four (I, Q) cells of 12 bits into a 96-bit word."""
    word = 0
    for c, (i, q) in enumerate(cells):
        word |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * c)
    return word


def unpack_store_word(word):
    return [(signed(word >> (24 * c), 12), signed(word >> (24 * c + 12), 12))
            for c in range(4)]


def epoch_words(z_by_bin):
    """Store words 0..127 of one epoch from Z[k][p]."""
    return [pack_store_word(z_by_bin[w // 4][4 * (w % 4):4 * (w % 4) + 4])
            for w in range(STORE_WORDS)]


def store_words(P, K, flip_twiddle=False):
    """store[e][w] from the partial sums P[e][j][k]."""
    store = []
    for epoch in P:
        z_by_bin = [fft16([epoch[j][k] for j in range(SEGMENTS)], K, flip_twiddle)
                    for k in range(CODE_BINS)]
        store.append(epoch_words(z_by_bin))
    return store


def store_address(e, w):
    """(bank, address) of word w of epoch e."""
    return e // 2, (e % 2) * 128 + w


# Combining and detection

def magnitude(a_i, a_q):
    big, small = max(abs(a_i), abs(a_q)), min(abs(a_i), abs(a_q))
    return big + rnd(3 * small, 3)


def pack_report(rank, found=False, M=0, p=0, k=0, d=0, tag=0, pass_number=0):
    if not found:
        M = p = k = d = 0
    return (M | p << 16 | k << 27 | d << 32 | rank << 36 | int(found) << 38
            | int(rank == 3) << 39 | (tag & 0xFF) << 40
            | (pass_number & 0xFFFF) << 48)


def unpack_report(report):
    return dict(M=report & 0xFFFF, p=report >> 16 & 0x7FF, k=report >> 27 & 31,
                d=report >> 32 & 15, rank=report >> 36 & 3,
                found=report >> 38 & 1, last=report >> 39 & 1,
                tag=report >> 40 & 0xFF, pass_number=report >> 48)


def store_cells(store):
    """Z as an array [e][w][c][I/Q]."""
    return np.array([[unpack_store_word(word) for word in epoch] for epoch in store],
                    dtype=np.int64)


def coherent_sums(store, code_words, cfg):
    """A[p][w][c][I/Q] for every hypothesis p, saturating at every epoch."""
    cfg = as_config(cfg)
    z = store_cells(store)
    chips = np.array(secondary_chips(code_words, cfg.B, cfg.S), dtype=np.int64)
    sums = np.zeros((cfg.S, STORE_WORDS, 4, 2), dtype=np.int64)
    p = np.arange(cfg.S)
    for e in range(cfg.E):
        sign = (1 - 2 * chips[(p + e) % cfg.S])[:, None, None, None]
        sums = np.clip(sums + sign * z[e][None], -32768, 32767)
    return sums


def coherent_sum(store, code_words, cfg, p, w, c, chips=None, cells=None):
    """One cell's (A_I, A_Q), in plain integers, for unit checks."""
    cfg = as_config(cfg)
    if chips is None:
        chips = secondary_chips(code_words, cfg.B, cfg.S)
    a_i = a_q = 0
    for e in range(cfg.E):
        sign = 1 - 2 * chips[(p + e) % cfg.S]
        z_i, z_q = cells[e][w][c] if cells else unpack_store_word(store[e][w])[c]
        a_i = sat16(a_i + sign * z_i)
        a_q = sat16(a_q + sign * z_q)
    return a_i, a_q


def detection_order(cfg, lanes):
    """(p, w, c) in the order the detector takes cells, p < S only."""
    cfg = as_config(cfg)
    rounds = -(-cfg.S // lanes)
    for r in range(rounds):
        for w in range(STORE_WORDS):
            for lane in range(lanes):
                p = r * lanes + lane
                if p >= cfg.S:
                    continue
                for c in range(4):
                    yield p, w, c


def cell_magnitudes(store, code_words, cfg):
    """M[p][w][c] for every hypothesis p < S."""
    sums = coherent_sums(store, code_words, cfg)
    big = np.maximum(np.abs(sums[..., 0]), np.abs(sums[..., 1]))
    small = np.minimum(np.abs(sums[..., 0]), np.abs(sums[..., 1]))
    return big + (3 * small + 4) // 8


def combine_and_detect(store, code_words, cfg, lanes=16, pass_number=0):
    """Return (four reports, COMBINE_CYCLES, OVER_COUNT)."""
    cfg = as_config(cfg)
    check_lanes(lanes)
    mags = cell_magnitudes(store, code_words, cfg)

    # Lay the cells out as [round][word][lane][cell] and drop p >= S
    rounds = -(-cfg.S // lanes)
    padded = np.full((rounds * lanes, STORE_WORDS, 4), -1, dtype=np.int64)
    padded[:cfg.S] = mags
    ordered = padded.reshape(rounds, lanes, STORE_WORDS, 4).transpose(0, 2, 1, 3)
    flat = ordered.reshape(-1)
    taken = np.nonzero((flat >= 0) & (flat >= cfg.T))[0]

    # Stable sort keeps the cell taken first ahead on equal magnitude
    best = taken[np.argsort(-flat[taken], kind="stable")[:4]]
    reports = []
    for rank in range(4):
        if rank >= len(best):
            reports.append(pack_report(rank, tag=cfg.tag, pass_number=pass_number))
            continue
        index = int(best[rank])
        r, rest = divmod(index, STORE_WORDS * lanes * 4)
        w, rest = divmod(rest, lanes * 4)
        lane, c = divmod(rest, 4)
        p = r * lanes + lane
        reports.append(pack_report(rank, True, int(flat[index]), p, w // 4,
                                   bitrev4(4 * (w % 4) + c), cfg.tag, pass_number))
    return reports, combine_cycles(cfg, lanes), len(taken)


def detect_plain(store, code_words, cfg, lanes=16, pass_number=0):
    """Plain-integer detector, slow, for cross-checking small passes.
    Return (four reports, OVER_COUNT)."""
    cfg = as_config(cfg)
    chips = secondary_chips(code_words, cfg.B, cfg.S)
    cells = [[unpack_store_word(word) for word in epoch] for epoch in store]
    best = []
    over_count = 0
    for p, w, c in detection_order(cfg, lanes):
        M = magnitude(*coherent_sum(store, code_words, cfg, p, w, c, chips, cells))
        if M < cfg.T:
            continue
        over_count += 1
        position = len(best)
        while position > 0 and best[position - 1][0] < M:
            position -= 1
        best.insert(position, (M, p, w, c))
        del best[4:]
    reports = []
    for rank in range(4):
        if rank < len(best):
            M, p, w, c = best[rank]
            reports.append(pack_report(rank, True, M, p, w // 4,
                                       bitrev4(4 * (w % 4) + c), cfg.tag, pass_number))
        else:
            reports.append(pack_report(rank, tag=cfg.tag, pass_number=pass_number))
    return reports, over_count


# Whole pass

def run_pass_detail(cfg, code_words, samples, lanes=16, pass_number=0,
                    flip_twiddle=False):
    cfg = as_config(cfg)
    check_config(cfg)
    P = partial_sums(code_words, cfg, samples)
    store = store_words(P, cfg.K, flip_twiddle)
    reports, cycles, over_count = combine_and_detect(store, code_words, cfg, lanes,
                                                     pass_number)
    return dict(partial_sums=P, store=store, reports=reports, combine_cycles=cycles,
                over_count=over_count)


def run_pass(cfg, code_words, samples, lanes=16, pass_number=0, flip_twiddle=False):
    return run_pass_detail(cfg, code_words, samples, lanes, pass_number,
                           flip_twiddle)["reports"]
