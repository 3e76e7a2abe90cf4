import numpy as np
from ltm import pipeline, units
from ltm.params import Settings

from streams import LineWriter, RunWriter, pack
from vectors_backend import bits, lanes, log_uniform, stream_frames

RAW_W = 12
LIN_W = 20
LOG_W = 17
LIN_MAX = (1 << LIN_W) - 1

# settings_t fields from the most significant end, with their widths
SETTINGS_FIELDS = [("defect_thr", 12), ("decomp_x1", 12), ("decomp_x2", 12), ("decomp_x3", 12),
                   ("decomp_s0", 4), ("decomp_s1", 4), ("decomp_s2", 4), ("decomp_s3", 4),
                   ("wb_r", 16), ("wb_g", 16), ("wb_b", 16), ("ccm", 144),
                   ("eps_mant", 4), ("eps_shift", 4), ("key_recip", 16), ("default_log", 16)]


def settings_word(s):
    value = 0
    for name, width in SETTINGS_FIELDS:
        field = pack(s.ccm, 16) if name == "ccm" else int(getattr(s, name))
        value = value << width | (field & ((1 << width) - 1))
    return value


# RAW CONTENT
def raw_frame(rng, kind, height, width):
    if kind == "random":
        return rng.integers(0, 4096, size=(height, width))
    if kind == "defects":
        picture = rng.integers(1500, 2500, size=(height, width))
        for y, x in [(0, 0), (0, width - 1), (height - 1, 0), (height - 1, width - 1), (1, 1), (0, 1), (1, 0),
                     (height - 2, width - 2), (height - 1, width - 2), (2, width - 1)]:
            picture[y, x] = int(rng.choice([0, 4095]))
        spots = rng.integers(0, height * width, size=height * width // 20)
        picture.flat[spots] = rng.choice([0, 1, 4094, 4095], size=spots.size)
        return picture
    if kind == "flat":
        return np.full((height, width), int(rng.integers(0, 4096)), dtype=np.int64)
    if kind == "bars":
        y, x = np.mgrid[0:height, 0:width]
        return np.where(((x // 2) + (y // 3)) % 2 == 1, 4095, 0).astype(np.int64)
    if kind == "ramp":
        y, x = np.mgrid[0:height, 0:width]
        return (x * 37 + y * 101) % 4096
    raise ValueError(kind)


RAW_KINDS = ["random", "defects", "bars", "ramp", "flat"]


# WINDOWED STAGE STREAM
class WindowStream:
    """Row steps of a windowed stage: each input step carries a stack of rows."""

    def __init__(self, folder, rng, ppc, reach, offsets):
        self.stim = RunWriter(folder / "stim.txt")
        self.expect = LineWriter(folder / "expect.txt")
        self.rng = rng
        self.ppc = ppc
        self.reach = reach
        self.offsets = offsets          # row of each stacked input relative to the step
        self.settings = 0
        self.stim.put(1, 0, 0, 0, repeat=8)

    def step(self, rows, first, last, out_frame, out_row, out_flags, out_words):
        width = len(rows[0])
        beats = width // self.ppc
        self.stim.put(0, 0, self.settings, 0, repeat=int(self.rng.integers(32, 49)))
        for b in range(beats):
            sol, eol = int(b == 0), int(b == beats - 1)
            data = pack([rows[k][b * self.ppc + lane] for lane in range(self.ppc) for k in range(len(rows))], RAW_W)
            self.stim.put(0, 32 | sol << 4 | eol << 3 | first << 1 | last, self.settings, data)
            flags = sol << 4 | eol << 3 | out_flags
            word = out_words(b) if out_flags & 4 else 0
            self.expect.put(out_frame, out_row, b * self.ppc, f"{flags:x}", f"{word:x}")

    def junk_rows(self, width):
        return [self.rng.integers(0, 4096, size=width) for _ in self.offsets]

    def frame(self, number, picture, settings, next_settings, expected, pack_output, flush):
        height, width = picture.shape
        self.settings = settings
        for n in range(height + flush):
            rows = []
            for offset in self.offsets:
                y = n - offset
                rows.append(picture[y] if 0 <= y < height else self.rng.integers(0, 4096, size=width))
            if n == height:
                self.settings = next_settings
            m = n - self.reach
            real = 0 <= m < height
            out_flags = (4 | int(m == 0) << 1 | int(m == height - 1)) if real else 0
            self.step(rows, int(n == 0), int(n == height - 1), number, m if real else -1, out_flags,
                      lambda b, m=m: pack_output(expected, m, b))

    def idle_steps(self, count, width):
        for _ in range(count):
            self.step(self.junk_rows(width), 0, 0, -1, -1, 0, None)

    def close(self):
        self.stim.put(0, 0, self.settings, 0, repeat=60)
        self.stim.close()
        self.expect.close()
        return self.expect.lines


# DEFECT CORRECTION
def plant_ties(rng, picture, thr):
    """Pixels exactly at, one inside and one beyond either clamp threshold.

    Chosen pixels are six apart, so none of them is a neighbour of another.
    """
    height, width = picture.shape
    padded = np.pad(picture, 2, mode="reflect")
    for y in range(int(rng.integers(0, 2)), height, 6):
        for x in range(int(rng.integers(0, 2)), width, 6):
            near = [padded[2 + y + dy, 2 + x + dx] for dy in (-2, 0, 2) for dx in (-2, 0, 2) if dy or dx]
            low, high = int(min(near)), int(max(near))
            value = int(rng.choice([high + thr, high + thr + 1, high + thr - 1, low - thr, low - thr - 1, low - thr + 1]))
            if 0 <= value <= 4095:
                picture[y, x] = value
    return picture


def defect_correct(folder, rng, ppc):
    stream = WindowStream(folder, rng, ppc, 2, [0, 2, 4])
    plan = [(64, 32), (64, 33), (128, 35), (64, 47), (256, 32), (96, 34)]
    thresholds = [256, 0, 4095, 17, int(rng.integers(0, 4096)), 1]
    stream.idle_steps(2, plan[0][0])

    def output(expected, m, b):
        return pack([expected[m, b * ppc + lane] for lane in range(ppc)], RAW_W)

    for number, ((width, height), thr) in enumerate(zip(plan, thresholds)):
        picture = raw_frame(rng, RAW_KINDS[number % len(RAW_KINDS)], height, width)
        if number % 2 == 0:
            picture = plant_ties(rng, picture, thr)
        expected = units.defect_correct(picture, thr)
        flush = int(rng.choice([2, 3, 19]))
        stream.frame(number, picture, thr, int(rng.integers(0, 4096)), expected, output, flush)
        stream.idle_steps(int(rng.integers(0, 3)), width)
    return stream.close()


# COLOR RECONSTRUCTION
def random_settings(rng, number):
    if number == 0:
        return Settings()
    knees = sorted(int(k) for k in rng.choice(np.arange(1, 4096), size=3, replace=False))
    shifts = [int(v) for v in rng.integers(0, 16, size=4)]
    if number % 3 == 1:
        shifts = [int(v) for v in rng.integers(0, 5, size=4)]
    gains = [int(g) for g in rng.choice([0, 4096, 65535, 1, 8191] + list(rng.integers(0, 1 << 16, size=5)), size=3)]
    ccm = [int(c) for c in rng.integers(-32768, 32768, size=9)]
    if number % 2:
        ccm = [int(c) for c in rng.integers(-6000, 9000, size=9)]
    return Settings(decomp_x1=knees[0], decomp_x2=knees[1], decomp_x3=knees[2],
                    decomp_s0=shifts[0], decomp_s1=shifts[1], decomp_s2=shifts[2], decomp_s3=shifts[3],
                    wb_r=gains[0], wb_g=gains[1], wb_b=gains[2], ccm=[c & 0xFFFF for c in ccm],
                    defect_thr=int(rng.integers(0, 4096)), eps_mant=int(rng.integers(0, 16)),
                    eps_shift=int(rng.integers(0, 16)), key_recip=int(rng.integers(0, 1 << 16)),
                    default_log=int(rng.integers(0, 1 << 16)))


def color_recon(folder, rng, ppc):
    stream = WindowStream(folder, rng, ppc, 1, [0, 1, 2])
    plan = [(64, 32), (64, 33), (128, 35), (64, 32), (256, 33), (96, 34), (64, 32)]
    stream.idle_steps(2, plan[0][0])

    def output(expected, m, b):
        r, g, bl = expected
        return pack([c[m, b * ppc + lane] for lane in range(ppc) for c in (bl, g, r)], LIN_W)

    for number, (width, height) in enumerate(plan):
        settings = random_settings(rng, number)
        picture = raw_frame(rng, RAW_KINDS[number % len(RAW_KINDS)], height, width)
        knees = [0, 1, 4094, 4095] + [k + d for k in (settings.decomp_x1, settings.decomp_x2, settings.decomp_x3)
                                      for d in (-1, 0, 1)]
        edge = rng.random(size=picture.shape) < 0.2
        picture[edge] = rng.choice(knees, size=int(edge.sum()))
        expected = pipeline.color(picture, settings)
        flush = int(rng.choice([1, 2, 19]))
        stream.frame(number, picture, settings_word(settings), settings_word(random_settings(rng, 5)),
                     expected, output, flush)
        stream.idle_steps(int(rng.integers(0, 3)), width)
    return stream.close()


# LUMINANCE AND LOG
def luma_log(folder, rng, ppc):
    # gray pixels give L = value exactly, which reaches every table edge
    edges = sorted({v for k in range(21) for v in ((1 << k) - 2, (1 << k) - 1, 1 << k) if 0 <= v <= LIN_MAX})
    gray = edges + [int(v) for v in rng.integers(0, LIN_MAX + 1, size=200)]
    gray += [((1 << 14) + (i << 8)) - 1 for i in range(64)]
    frames = []
    for number in range(3):
        count = 1024
        rgb = log_uniform(rng, LIN_MAX, (3, count))
        if number == 0:
            rgb[:, :len(gray)] = np.array(gray)[None, :]
        if number == 1:
            rgb[:, :8] = [[0, LIN_MAX, 0, 0, LIN_MAX, LIN_MAX, 1, 0]] * 3
            rgb[1, :8] = [0, LIN_MAX, LIN_MAX, 0, 0, LIN_MAX, 0, 1]
        L = units.luminance(rgb[0], rgb[1], rgb[2])
        log = units.log2_table(L)
        groups = lanes(range(count), ppc)
        frames.append({
            "settings": (),
            "garbage": lambda: (),
            "junk": lambda: (bits(rng, 3 * LIN_W * ppc),),
            "inputs": [(pack([rgb[c, p] for p in g for c in (2, 1, 0)], LIN_W),) for g in groups],
            "outputs": [(pack([int(log[p]) << LIN_W | int(L[p]) for p in g], LIN_W + LOG_W),) for g in groups],
        })
    return stream_frames(folder, rng, ppc, frames)


# RAW STORE
STORE_LEAST_GAP = 32    # idle clocks the row sequencer leaves after every step
STORE_FLUSH = 19

# Line lengths in pixels. B's list crosses the split at column 1024 and holds
# the lengths from 257 to 819 at which the rotated layout lost words, with the
# odd lengths 257, 819 and 1025 beside the multiples of 4 that the registers take.
STORE_WIDTHS = {
    2: [64, 128, 516, 1000, 1920, 64, 1916, 960],
    1: [64, 260, 257, 300, 512, 700, 816, 819, 1024, 1025, 1028, 1100, 1276, 1280, 64, 1280],
}


def store_gaps(rng, kind, steps):
    """Idle clocks before each step of a frame."""
    if kind == "least":
        return [STORE_LEAST_GAP] * steps
    if kind == "blanking":
        # Within a frame the gap is the horizontal blanking, moved by one clock
        # where a line alternates between whole and half words. Blankings under
        # B's late offset of 82 clocks put the end of the late view of a step
        # after the start of the next corrected step.
        blank = int(rng.integers(STORE_LEAST_GAP, 82))
        return [blank + (n & 1) for n in range(steps)]
    return [int(g) for g in rng.integers(STORE_LEAST_GAP, 100, size=steps)]


def raw_store(folder, rng, ppc, layout, port_reg):
    """Raw and corrected streams with their own data, each view against a row-delay model."""
    # The corrected stream is the defect window delayed by defect correction,
    # as in the core, so it trails the raw stream by the store's read latency
    # and the correction's latency.
    defect_delay = (2 + layout + port_reg) + (1 if ppc == 2 else 2) + 5
    height = 32

    # step list: width, gap, u flags (row, first, last), c flags
    steps = []
    for number, width in enumerate(STORE_WIDTHS[ppc]):
        kind = ["least", "blanking", "random"][number % 3]
        gaps = store_gaps(rng, kind, height + STORE_FLUSH)
        gaps[0] = STORE_LEAST_GAP if number % 2 else int(rng.integers(STORE_LEAST_GAP, 400))
        for n in range(height + STORE_FLUSH):
            u_flags = (1, int(n == 0), int(n == height - 1)) if n < height else (0, 0, 0)
            m = n - 2
            c_flags = (1, int(m == 0), int(m == height - 1)) if 0 <= m < height else (0, 0, 0)
            steps.append((width, gaps[n], u_flags, c_flags))

    # clock by clock, the corrected stream a fixed delay behind the raw stream
    lane_shift = RAW_W * np.arange(ppc)
    u_cycles, c_cycles = [], []
    u_words, c_words = [], []
    for width, gap, u_flags, c_flags in steps:
        u_cycles += [(0, 0)] * gap
        c_cycles += [(0, 0)] * gap
        beats = width // ppc
        edges = [16] + [0] * (beats - 2) + [8] if beats > 1 else [24]
        for cycles, words, (row, first, last) in ((u_cycles, u_words, u_flags), (c_cycles, c_words, c_flags)):
            data = rng.integers(0, 4096, size=width)
            words.append(data)
            beat_data = (data[:beats * ppc].reshape(beats, ppc) << lane_shift).sum(axis=1)
            framing = 32 | row << 2 | first << 1 | last
            cycles += [(framing | edge, int(value)) for edge, value in zip(edges, beat_data)]
    c_cycles = [(0, 0)] * defect_delay + c_cycles
    u_cycles += [(0, 0)] * defect_delay

    stim = RunWriter(folder / "stim.txt")
    stim.put(1, 0, 0, 0, 0, repeat=8)
    for (u_flag, u_data), (c_flag, c_data) in zip(u_cycles, c_cycles):
        stim.put(0, u_flag, u_data, c_flag, c_data)
    stim.put(0, 0, 0, 0, 0, repeat=200)
    stim.close()

    # views: defect window rows n, n-2, n-4; color window n, n-1, n-2; late view
    # n-16 .. n-18 with the framing of the corrected step 16 steps back
    widths = [width for width, _, _, _ in steps]
    views = [(0, u_words, (0, 2, 4), lambda s: steps[s][2]),
             (1, c_words, (0, 1, 2), lambda s: steps[s][3]),
             (2, c_words, (16, 17, 18), lambda s: steps[s - 16][3] if s >= 16 else (0, 0, 0))]
    hex_word = np.array([f"{v:03x}" for v in range(1 << RAW_W)], dtype=object)
    lines = 0
    with open(folder / "expect.txt", "w") as expect:
        for tag, words, offsets, framing in views:
            for s, width in enumerate(widths):
                row, first, last = framing(s)
                beats = width // ppc
                columns = np.arange(beats) * ppc
                rows = np.zeros((3, beats * ppc), dtype=np.int64)
                known = np.zeros(beats, dtype=np.int64)
                for k, offset in enumerate(offsets):
                    # a column holds the word of offset steps back only if every step since wrote it
                    source = s - offset
                    reach = min(widths[source:s + 1]) if source >= 0 else 0
                    rows[k, :reach] = words[source][:reach]
                    known |= (columns < reach).astype(np.int64) << k
                flags = np.full(beats, row << 2 | first << 1 | last)
                flags[0] |= 16
                flags[-1] |= 8
                # view word lane * 3 + k, the last one first in hex
                fields = [hex_word[rows[k, lane::ppc]] for lane in reversed(range(ppc)) for k in (2, 1, 0)]
                data = ["".join(word) for word in zip(*fields)]
                expect.write("".join(f"{tag} {s} {column} {flag:x} {mask:x} {value}\n"
                                     for column, flag, mask, value in zip(columns, flags, known, data)))
                lines += beats
    return lines
