import math

import numpy as np
from ltm import units, weights
from ltm.params import Settings

from streams import LineWriter, RunWriter, pack

LIN_W = 20
LOG_W = 17
SUR_W = 22
DISP_W = 12
LIN_MAX = (1 << LIN_W) - 1
SUR_MAX = (1 << SUR_W) - 1
LOG_MAX = 20 << 12


def bits(rng, count):
    """A random integer of count bits, wider than numpy integers allow."""
    return int.from_bytes(rng.bytes((count + 7) // 8), "little") & ((1 << count) - 1)


def log_uniform(rng, top, size):
    """Integers 0 .. top spread evenly over their bit lengths."""
    return np.minimum((2.0 ** rng.uniform(0, math.log2(top + 1), size=size)).astype(np.int64) - 1, top)


# PIXEL STREAMS
def stream_frames(folder, rng, ppc, frames, step_beats=32):
    """Frames of row steps with per-frame settings taken at the first beat.

    Each frame is a dict: settings (stimulus fields before the data, driven on
    the first beat and in the gap), garbage (callable giving settings for the
    other beats), inputs (data fields per beat), junk (callable giving data
    fields for a non-row beat) and outputs (expected fields per beat). A
    non-row step of junk follows every frame.
    """
    stim = RunWriter(folder / "stim.txt")
    expect = LineWriter(folder / "expect.txt")
    idle_data = (0,) * len(frames[0]["inputs"][0])
    stim.put(1, 0, *frames[0]["settings"], *idle_data, repeat=8)

    for number, frame in enumerate(frames):
        inputs, outputs = frame["inputs"], frame["outputs"]
        steps = [list(range(start, min(len(inputs), start + step_beats)))
                 for start in range(0, len(inputs), step_beats)]
        steps.append([None] * step_beats)

        for index, step in enumerate(steps):
            stim.put(0, 0, *frame["settings"], *idle_data, repeat=int(rng.integers(32, 41)))
            row = int(step[0] is not None)
            first = int(index == 0)
            last = int(index == len(steps) - 2)
            for position, beat in enumerate(step):
                flags = int(position == 0) << 4 | int(position == len(step) - 1) << 3
                if row:
                    flags |= 4 | first << 1 | last
                settings = frame["settings"] if (first and position == 0) else frame["garbage"]()
                if beat is None:
                    stim.put(0, 32 | flags, *settings, *frame["junk"]())
                    expect.put(number, -1, f"{flags:x}", *(["0"] * len(outputs[0])))
                else:
                    stim.put(0, 32 | flags, *settings, *inputs[beat])
                    expect.put(number, beat * ppc, f"{flags:x}", *(f"{v:x}" for v in outputs[beat]))

    stim.put(0, 0, *frames[-1]["settings"], *idle_data, repeat=40)
    stim.close()
    expect.close()
    return expect.lines


def lanes(values, ppc):
    """Pixel values grouped per beat, lane 0 first."""
    values = list(values)
    return [values[i:i + ppc] for i in range(0, len(values), ppc)]


# SCALE SELECTION
def surrounds(rng, count, mant, shift, beta):
    ns = weights.NS
    S = np.zeros((ns, count), dtype=np.int64)
    kinds = rng.integers(0, 6, size=count)
    for p in range(count):
        kind = kinds[p]
        if kind == 0:
            S[:, p] = rng.integers(0, SUR_MAX + 1, size=ns)
        elif kind == 1:
            S[:, p] = log_uniform(rng, SUR_MAX, ns)
        elif kind == 2:
            S[:, p] = int(log_uniform(rng, SUR_MAX, 1)[0])
        elif kind == 3:
            S[:, p] = rng.choice([0, SUR_MAX, 1, SUR_MAX - 1], size=ns)
        else:
            # pairs below a chosen scale sit just inside the threshold, the
            # chosen pair just outside, which gives exact ties when the shift
            # divides the right-hand side
            chosen = int(rng.integers(0, ns))
            S[0, p] = int(log_uniform(rng, SUR_MAX, 1)[0])
            for s in range(ns - 1):
                rhs = mant * (int(S[s, p]) + int(beta[s]))
                if s < chosen:
                    step = (rhs - 1) >> shift if rhs > 0 else 0
                elif s == chosen:
                    step = (rhs + (1 << shift) - 1) >> shift
                else:
                    step = int(rng.integers(0, 1 << 12))
                if kind == 5 and s == chosen and step:
                    step -= 1
                sign = 1 if rng.integers(0, 2) else -1
                S[s + 1, p] = min(max(int(S[s, p]) + sign * step, 0), SUR_MAX)
    return S


def scale_select(folder, rng, ppc):
    frames = []
    configs = [(13, 8), (0, 0), (15, 0), (1, 15), (15, 15), (1, 0), (7, 3), (13, 8)]
    configs += [(int(rng.integers(0, 16)), int(rng.integers(0, 16))) for _ in range(4)]
    for number, (mant, shift) in enumerate(configs):
        beta = [[int(b) for b in rng.integers(0, SUR_MAX + 1, size=weights.NS)],
                [0] * weights.NS,
                [SUR_MAX] * weights.NS,
                [int(b) for b in log_uniform(rng, 1 << 16, weights.NS)]][number % 4]
        S = surrounds(rng, 256, mant, shift, beta)
        V, sel = units.scale_selection(S, beta, Settings(eps_mant=mant, eps_shift=shift))
        width = weights.NS * SUR_W

        def garbage():
            return int(rng.integers(0, 256)), bits(rng, width)

        frames.append({
            "settings": (shift << 4 | mant, pack(beta, SUR_W)),
            "garbage": garbage,
            "junk": lambda: (bits(rng, width * ppc),),
            "inputs": [(pack([S[s, p] for p in group for s in range(weights.NS)], SUR_W),)
                       for group in lanes(range(S.shape[1]), ppc)],
            "outputs": [(pack([int(sel[p]) << SUR_W | int(V[p]) for p in group], SUR_W + 4),)
                        for group in lanes(range(S.shape[1]), ppc)],
        })
    return stream_frames(folder, rng, ppc, frames)


# COMPRESSION
def compress_operands(rng, a_key, count):
    special = [0, 1, 2, SUR_MAX, SUR_MAX - 1, (1 << 22) - a_key, (1 << 21) - a_key, (1 << 17) - a_key]
    special += [(1 << k) + d for k in range(22) for d in (-1, 0, 1)]
    # every seed index at several exponents
    for i in range(64):
        n = int(rng.integers(0, 23))
        mantissa = (1 << 16) + 1024 * i + int(rng.integers(0, 1024))
        special.append((mantissa << n >> 16) - a_key)
    special = [v for v in special if 0 <= v <= SUR_MAX]
    V = np.concatenate([special, log_uniform(rng, SUR_MAX, count - len(special))]).astype(np.int64)

    channel_special = [0, 1, (1 << 17) - 1, 1 << 17, (1 << 18) - 1, 1 << 18, (1 << 19) - 1, 1 << 19, LIN_MAX]
    rgb = log_uniform(rng, LIN_MAX, (3, count))
    edge = rng.random(size=(3, count)) < 0.3
    rgb[edge] = rng.choice(channel_special, size=int(edge.sum()))
    return V, rgb


def compress(folder, rng, ppc):
    frames = []
    for a_key in [1, 2, SUR_MAX, 1 << 21, 22756, 3, (1 << 16) + 1, int(rng.integers(1, SUR_MAX + 1))]:
        V, rgb = compress_operands(rng, a_key, 384)
        r12, g12, b12 = units.compression(rgb[0], rgb[1], rgb[2], V, a_key)
        x1, n = units.reciprocal(V + a_key)
        groups = lanes(range(len(V)), ppc)

        # channel 0 is B, so a lane packs as {R, G, B}
        frames.append({
            "settings": (a_key,),
            "garbage": lambda: (int(rng.integers(0, SUR_MAX + 1)),),
            "junk": lambda: (bits(rng, SUR_W * ppc), bits(rng, 3 * LIN_W * ppc)),
            "inputs": [(pack([V[p] for p in g], SUR_W), pack([rgb[c, p] for p in g for c in (2, 1, 0)], LIN_W))
                       for g in groups],
            "outputs": [(pack([int(n[p]) << 17 | int(x1[p]) for p in g], 22),
                         pack([c[p] for p in g for c in (b12, g12, r12)], DISP_W)) for g in groups],
        })
    return stream_frames(folder, rng, ppc, frames)


# GAMMA
def gamma(folder, rng, ppc):
    positions = 3 * ppc
    codes = [[(i + p * 1367) % 4096 for p in range(positions)] for i in range(4096)]
    codes += [list(rng.integers(0, 4096, size=positions)) for _ in range(512)]
    codes += [[0] * positions, [4095] * positions, [1, 2, 4094, 2047, 2048, 4093][:positions]]
    codes = np.array(codes, dtype=np.int64)
    table = units.gamma(codes).astype(np.int64)

    # position p is lane p // 3, channel p % 3 with B in channel 0
    frames = [{
        "settings": (),
        "garbage": lambda: (),
        "junk": lambda: (bits(rng, 3 * DISP_W * ppc),),
        "inputs": [(pack(row, DISP_W),) for row in codes],
        "outputs": [(pack(row, 8),) for row in table],
    }]
    return stream_frames(folder, rng, ppc, frames, step_beats=64)


# FRAME STATISTICS AND KEY
class StatsKeyStream:
    def __init__(self, folder, ppc, shift):
        self.stim = RunWriter(folder / "stim.txt")
        self.expect = LineWriter(folder / "expect.txt")
        self.ppc = ppc
        self.shift = shift
        self.events = 0
        self.state = None            # smoothed state S, None while not valid
        self.restarted = False       # receiver held since the last frame start
        self.settings = Settings()

    def put(self, repeat=1, rst=0, flags=0, log=0, close=0, start=0, lost=0):
        self.stim.put(rst, flags, log, close, start, lost, self.settings.key_recip, self.settings.default_log,
                      repeat=repeat)

    def idle(self, clocks):
        self.put(repeat=clocks)

    def reset(self):
        self.put(repeat=4, rst=1)
        self.idle(8)
        self.state = None
        self.restarted = False

    def lose(self):
        self.put(repeat=6, lost=1)
        self.idle(4)
        self.state = None
        self.restarted = True

    def closed(self, mean):
        # The luminance log never passes 20.0, so the model refuses a larger
        # mean. The key unit still takes any 17-bit mean, and a seed is a shift.
        if mean > LOG_MAX and self.state is None:
            self.state = mean << self.shift
        else:
            self.state = units.smooth_update(self.state, mean, self.shift)

    def frame(self, logs, close=True, held=False):
        """Rows of log values, then the close pulse and the mean.

        held: the receiver is held from the close until the mean is out, so
        the mean is reported but leaves no state.
        """
        rows, width = logs.shape
        for y in range(rows):
            self.idle(32)
            beats = width // self.ppc
            for b in range(beats):
                flags = 32 | int(b == 0) << 4 | int(b == beats - 1) << 3 | 4 | int(y == 0) << 1 | int(y == rows - 1)
                self.put(flags=flags, log=pack(logs[y, b * self.ppc:(b + 1) * self.ppc], LOG_W))
        if not close:
            return
        self.put(close=1, lost=int(held))
        self.put(repeat=60, lost=int(held))
        total, count, mean = units.frame_statistics(logs)
        self.expect.put(0, self.events, f"{mean:x}", 0, 0, 0)
        self.events += 1
        if held:
            self.state = None
            self.restarted = True
            self.idle(4)
        else:
            self.closed(mean)

    def start(self):
        if self.restarted:
            self.state = None
            self.restarted = False
        default = self.state is None
        mean = (self.settings.default_log << 1) if default else units.smooth_mean(self.state, self.shift)
        self.put(start=1)
        self.idle(400)
        lw, a_key, beta = units.frame_key(mean, self.settings)
        self.expect.put(1, self.events, f"{lw:x}", f"{a_key:x}", int(default), f"{pack(beta, SUR_W):x}")
        self.events += 1

    def close(self):
        self.idle(40)
        self.stim.close()
        self.expect.close()
        return self.expect.lines


def stats_key(folder, rng, ppc, full_size, shift):
    stream = StatsKeyStream(folder, ppc, shift)
    stream.reset()
    stream.start()

    # random frames
    for height, width in [(32, 64), (33, 128)]:
        stream.frame(rng.integers(0, LOG_MAX + 1, size=(height, width)))
        stream.start()

    # constant frames reach any mean, each with other settings and its own seed
    means = [0, 1, 63, 64, 4095, 4096, 4097, LOG_MAX, LOG_MAX - 1, (1 << LOG_W) - 1, 65536 + 2047, 31 << 12]
    means += [int(m) for m in rng.integers(0, LOG_MAX + 1, size=6)]
    recips = [0, 1, 65535, 22756, 4096] + [int(r) for r in rng.integers(0, 1 << 16, size=13)]
    for mean, recip in zip(means, recips):
        stream.settings = Settings(key_recip=recip, default_log=int(rng.integers(0, 1 << 16)))
        stream.reset()
        stream.frame(np.full((2, 4 * ppc), mean, dtype=np.int64))
        stream.start()

    # smoothing: steps to both ends of the range and back, then scattered means
    stream.settings = Settings()
    stream.reset()
    means = [40000] * 3 + [60000] * 12 + [LOG_MAX] * 12 + [0] * 12 + [LOG_MAX, 0, LOG_MAX, 1, 2, 3]
    means += [int(m) for m in rng.integers(0, LOG_MAX + 1, size=8)]
    for mean in means:
        stream.frame(np.full((2, 4 * ppc), mean, dtype=np.int64))
        stream.start()
    for _ in range(4):
        stream.frame(rng.integers(0, LOG_MAX + 1, size=(3, 16 * ppc)))
        stream.start()

    # a lost clock, then a reset, fall back to the default
    for default_log in (0, 65535, 20480):
        stream.settings = Settings(key_recip=int(rng.integers(0, 1 << 16)), default_log=default_log)
        stream.frame(rng.integers(0, LOG_MAX + 1, size=(4, 8 * ppc)))
        if default_log == 65535:
            stream.reset()
        else:
            stream.lose()
        stream.start()
        stream.frame(rng.integers(0, LOG_MAX + 1, size=(4, 8 * ppc)))
        stream.start()

    # A close after the receiver's release still leaves the default for the
    # next frame, and so does a close while the receiver is held.
    stream.settings = Settings()
    stream.frame(rng.integers(0, LOG_MAX + 1, size=(4, 8 * ppc)))
    stream.start()
    stream.lose()
    stream.frame(rng.integers(0, LOG_MAX + 1, size=(4, 8 * ppc)))
    stream.start()
    stream.frame(rng.integers(0, LOG_MAX + 1, size=(4, 8 * ppc)))
    stream.start()
    stream.frame(rng.integers(0, LOG_MAX + 1, size=(4, 8 * ppc)), held=True)
    stream.start()
    stream.frame(rng.integers(0, LOG_MAX + 1, size=(4, 8 * ppc)))
    stream.start()

    # a frame without a close leaves nothing behind
    stream.frame(np.full((3, 8 * ppc), LOG_MAX, dtype=np.int64), close=False)
    stream.frame(rng.integers(0, 4096, size=(5, 8 * ppc)))
    stream.start()

    # a full-size frame of the largest log fills the sum and count widths
    height, width = full_size
    stream.frame(np.full((height, width), LOG_MAX, dtype=np.int64))
    stream.start()
    return stream.close()
