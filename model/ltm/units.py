import math

import numpy as np

from . import weights

LIN_MAX = (1 << 20) - 1
SUR_MAX = (1 << 22) - 1
DISP_MAX = 4095
LOG_BITS = 17             # Q5.12
LOG_MAX = 20 << 12        # log2(2^20) in Q5.12


# HELPERS
def _int(x):
    return np.asarray(x, dtype=np.int64)


def bitlen(x):
    """Bits up to and including the leading one, for 0 <= x < 2**53."""
    _, exponent = np.frexp(_int(x).astype(np.float64))
    return exponent.astype(np.int64)


def _mirror(x, rows, cols):
    # Reflect mode mirrors about the border pixel without repeating it, unlike symmetric mode.
    return np.pad(x, ((rows, rows), (cols, cols)), mode="reflect")


def _block(x):
    """Mantissa and exponent of a 20-bit value for an 18-bit signed multiplier operand."""
    x = _int(x)
    e = np.maximum(0, bitlen(x) - 17)
    return x >> e, e


def _signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# DEFECT CORRECTION
def defect_correct(raw, thr):
    raw = _int(raw)
    h, w = raw.shape
    padded = _mirror(raw, 2, 2)
    neighbours = [padded[2 + dy:2 + dy + h, 2 + dx:2 + dx + w]
                  for dy in (-2, 0, 2) for dx in (-2, 0, 2) if dy or dx]
    low = np.minimum.reduce(neighbours)
    high = np.maximum.reduce(neighbours)

    out = raw.copy()
    out = np.where(raw > high + thr, high, out)
    out = np.where(raw + thr < low, low, out)
    return out


# RAW STORE
def raw_store(raw):
    return _int(raw).copy()


# DECOMPANDING
def decompand(raw, s):
    raw = _int(raw)
    knees = [0, s.decomp_x1, s.decomp_x2, s.decomp_x3]
    shifts = [s.decomp_s0, s.decomp_s1, s.decomp_s2, s.decomp_s3]
    bases = [0]
    for i in range(3):
        bases.append(bases[i] + ((knees[i + 1] - knees[i]) << shifts[i]))

    segment = np.zeros(raw.shape, dtype=np.int64)
    for knee in knees[1:]:
        segment += raw >= knee

    y = np.zeros(raw.shape, dtype=np.int64)
    for i in range(4):
        here = segment == i
        y[here] = bases[i] + ((raw[here] - knees[i]) << shifts[i])
    return np.clip(y, 0, LIN_MAX)


# DEMOSAIC
def demosaic(lin):
    lin = _int(lin)
    h, w = lin.shape
    p = _mirror(lin, 1, 1)

    def at(dy, dx):
        return p[1 + dy:1 + dy + h, 1 + dx:1 + dx + w]

    c = at(0, 0)
    cross = (at(-1, 0) + at(1, 0) + at(0, -1) + at(0, 1) + 2) >> 2
    diagonal = (at(-1, -1) + at(-1, 1) + at(1, -1) + at(1, 1) + 2) >> 2
    vertical = (at(-1, 0) + at(1, 0) + 1) >> 1
    horizontal = (at(0, -1) + at(0, 1) + 1) >> 1

    odd_row = (np.arange(h) % 2 == 1)[:, None]
    odd_col = (np.arange(w) % 2 == 1)[None, :]
    r_site = ~odd_row & ~odd_col
    g_in_r = ~odd_row & odd_col
    g_in_b = odd_row & ~odd_col
    b_site = odd_row & odd_col

    r = np.select([r_site, g_in_r, g_in_b, b_site], [c, horizontal, vertical, diagonal])
    g = np.select([r_site, g_in_r, g_in_b, b_site], [cross, c, c, cross])
    b = np.select([r_site, g_in_r, g_in_b, b_site], [diagonal, vertical, horizontal, c])
    return r, g, b


# WHITE BALANCE
def white_balance(r, g, b, s):
    out = []
    for channel, gain in ((r, s.wb_r), (g, s.wb_g), (b, s.wb_b)):
        m, e = _block(channel)
        out.append(np.clip((((m * int(gain)) << e) + 2048) >> 12, 0, LIN_MAX))
    return tuple(out)


# COLOR MATRIX
def color_matrix(r, g, b, s):
    coefficients = [_signed16(c) for c in s.ccm]
    channels = [_int(channel) for channel in (r, g, b)]
    _, e = _block(np.maximum.reduce(channels))    # one exponent per pixel, from its largest channel
    mantissas = [channel >> e for channel in channels]
    out = []
    for i in range(3):
        total = np.zeros(np.shape(r), dtype=np.int64)
        for j, m in enumerate(mantissas):
            total += m * coefficients[3 * i + j]
        out.append(np.clip(((total << e) + 2048) >> 12, 0, LIN_MAX))
    return tuple(out)


# LUMINANCE
def luminance(r, g, b):
    return (138 * _int(r) + 343 * _int(g) + 31 * _int(b) + 256) >> 9


# LOG2 TABLE
LOG_TABLE = np.array([math.floor(4096 * math.log2(1 + k / 64) + 0.5) for k in range(65)], dtype=np.int64)


def log2_table(L):
    x = _int(L) + 1
    n = bitlen(x) - 1
    f = (x << (20 - n)) - (1 << 20)
    i = f >> 14
    r = (f >> 4) & 1023
    low = LOG_TABLE[i]
    step = LOG_TABLE[i + 1] - low
    return (n << 12) + low + ((step * r + 512) >> 10)


# LINE STORE WORD
def linestore_encode(L):
    L = _int(L)
    e = np.maximum(0, bitlen(L) - 15)
    return (e << 15) | (L >> e)


def linestore_decode(word):
    word = _int(word)
    return (word & 0x7FFF) << (word >> 15)


# SURROUND FILTER BANK
def vertical_sums(Ld):
    Ld = _int(Ld)
    h, w = Ld.shape
    rmax = weights.RMAX
    padded = np.pad(Ld, ((rmax, rmax), (0, 0)), mode="reflect")
    weight = weights.W

    acc = np.zeros((weights.NS, h, w), dtype=np.int64)
    for s in range(weights.NS):
        acc[s] = weight[s, rmax] * Ld
    for d in range(1, rmax + 1):
        pair = padded[rmax - d:rmax - d + h] + padded[rmax + d:rmax + d + h]
        for s in range(weights.NS):
            if weight[s, rmax + d]:
                acc[s] += weight[s, rmax + d] * pair

    for s, k in enumerate(weights.KSH):
        acc[s] = (acc[s] + (1 << (k - 3))) >> (k - 2)
    return acc


def horizontal_sums(V):
    V = _int(V)
    ns, h, w = V.shape
    rmax = weights.RMAX
    weight = weights.W

    out = np.empty_like(V)
    for s in range(ns):
        padded = np.pad(V[s], ((0, 0), (rmax, rmax)), mode="reflect")
        acc = weight[s, rmax] * V[s]
        for d in range(1, weights.REACH[s] + 1):
            if weight[s, rmax + d]:
                acc = acc + weight[s, rmax + d] * (padded[:, rmax - d:rmax - d + w] + padded[:, rmax + d:rmax + d + w])
        k = weights.KSH[s]
        out[s] = (acc + (1 << (k - 1))) >> k
    return out


def surround_bank(L):
    return horizontal_sums(vertical_sums(linestore_decode(linestore_encode(L))))


# FRAME STATISTICS
def frame_statistics(logL):
    logL = _int(logL)
    total = int(logL.sum())
    count = int(logL.size)
    return total, count, total // count


# FRAME KEY
EXP_TABLE = [math.floor(16384 * 2 ** (j / 64) + 0.5) for j in range(65)]


def frame_key(mean, s):
    mean = int(mean)
    i = mean >> 12
    f = mean & 4095
    k = f >> 6
    r = f & 63
    p = EXP_TABLE[k] + (((EXP_TABLE[k + 1] - EXP_TABLE[k]) * r + 32) >> 6)
    lw = min(max(((p << i) + 2048) >> 12, 1), SUR_MAX)

    a = min(max((lw * int(s.key_recip) + 2048) >> 12, 1), SUR_MAX)
    beta = [min(max((lw * c + 128) >> 8, 0), SUR_MAX) for c in weights.C_BETA]
    return lw, a, beta


# KEY SMOOTHING
def smooth_update(state, mean, shift):
    """State S after a frame closes with this mean, from S or None when not valid."""
    mean = int(mean)
    if not 0 <= mean <= LOG_MAX:
        raise ValueError(f"mean {mean} outside 0 .. {LOG_MAX}")
    if state is None:
        state = mean << shift
    else:
        state = state - (state >> shift) + mean

    # The update keeps S inside [min m, max m + 1) * 2^K, so 17 + K bits hold it.
    if not 0 <= state < 1 << (LOG_BITS + shift):
        raise ValueError(f"state {state} does not fit {LOG_BITS + shift} bits")
    return state


def smooth_mean(state, shift):
    return state >> shift


# SCALE SELECTION
def scale_selection(S, beta, s):
    S = _int(S)
    ns = S.shape[0]
    beta = _int(beta).reshape(-1, *([1] * (S.ndim - 1)))

    difference = np.abs(S[:-1] - S[1:]) << int(s.eps_shift)
    passes = difference < int(s.eps_mant) * (S[:-1] + beta[:ns - 1])

    # leading run of passing pairs
    selected = np.cumprod(passes, axis=0).sum(axis=0)
    V = np.take_along_axis(S, selected[None], axis=0)[0]
    return V, selected


# RECIPROCAL
SEED = np.array([math.floor(2 ** 33 / (65536 + 1024 * i + 512) + 0.5) for i in range(64)], dtype=np.int64)


def reciprocal(D):
    D = _int(D)
    n = bitlen(D) - 1
    M = np.where(n <= 16, D << np.maximum(16 - n, 0), D >> np.maximum(n - 16, 0))
    x0 = SEED[(M >> 10) & 63]
    t = (M * x0) >> 16
    x1 = np.minimum(x0 + (((1 << 17) - t) * x0 >> 17), (1 << 17) - 1)
    return x1, n


# COMPRESSION
def compression(r, g, b, V, A):
    x1, n = reciprocal(_int(V) + int(A))
    out = []
    for channel in (r, g, b):
        m, e = _block(channel)
        shift = n + 3 - e
        rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
        out.append(np.clip((m * x1 + rounding) >> shift, 0, DISP_MAX))
    return tuple(out)


# GAMMA
def _srgb(x):
    return 12.92 * x if x <= 0.0031308 else 1.055 * x ** (1 / 2.4) - 0.055


GAMMA_TABLE = np.array([math.floor(255 * _srgb(i / 4095) + 0.5) for i in range(4096)], dtype=np.uint8)


def gamma(x12):
    return GAMMA_TABLE[_int(x12)]


# BLACK FRAME
def black_frame(h, w):
    return np.zeros((h, w, 3), dtype=np.uint8)
