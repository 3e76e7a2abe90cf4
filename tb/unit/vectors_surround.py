import numpy as np
from ltm import units, weights

from streams import LineWriter, RunWriter, pack

LIN_W = 20
SUR_W = 22
LIN_MAX = (1 << LIN_W) - 1
FLUSH = 16

PPC = {"A": 2, "B": 1}

# width, frame heights
SEGMENTS = {
    "A": [(64, [32, 33, 47]), (128, [48, 40]), (256, [35, 32]), (1920, [32])],
    "B": [(64, [32, 33, 47]), (128, [48]), (320, [40, 32]), (1280, [32])],
}

KINDS = ["random", "log", "max", "impulse", "ramp", "bars", "zero_edge"]


# FRAME CONTENT
def frame(rng, kind, height, width):
    if kind == "random":
        return rng.integers(0, LIN_MAX + 1, size=(height, width))
    if kind == "log":
        return np.minimum((2.0 ** rng.uniform(0, LIN_W, size=(height, width))).astype(np.int64) - 1, LIN_MAX)
    if kind == "max":
        return np.full((height, width), LIN_MAX, dtype=np.int64)
    if kind == "impulse":
        picture = np.zeros((height, width), dtype=np.int64)
        for y, x in [(0, 0), (0, width - 1), (height - 1, 0), (height - 1, width - 1),
                     (0, width // 2), (height // 2, 0), (height - 1, width // 3), (height // 3, width - 1),
                     (1, 1), (height - 2, width - 2), (16, 16), (height - 17, width - 17)]:
            picture[y, x] = LIN_MAX
        return picture
    if kind == "ramp":
        y, x = np.mgrid[0:height, 0:width]
        return (x * 4099 + y * 32771) % (LIN_MAX + 1)
    if kind == "bars":
        y, x = np.mgrid[0:height, 0:width]
        return np.where(((x // 3) + (y // 5)) % 2 == 1, LIN_MAX, 0).astype(np.int64)
    if kind == "zero_edge":
        picture = rng.integers(1 << 15, LIN_MAX + 1, size=(height, width))
        picture[:, :2] = 0
        picture[-2:, :] = 0
        return picture
    raise ValueError(kind)


# STEP WRITER
class SurroundStream:
    def __init__(self, folder, ppc, rng, gap_min, gap_max):
        self.stim = RunWriter(folder / "stim.txt")
        self.expect = LineWriter(folder / "expect.txt")
        self.ppc = ppc
        self.rng = rng
        self.gap_min = gap_min
        self.gap_max = gap_max
        self.width = 64

    def reset(self, width):
        # let the last output step leave before the reset clears the pipeline
        self.stim.put(0, self.width, 0, 0, repeat=400)
        self.width = width
        self.stim.put(1, width, 0, 0, repeat=12)
        self.stim.put(0, width, 0, 0, repeat=8)

    def step(self, words, row, first, last, out_label, out_data):
        """One input step and the output step expected for it."""
        self.stim.put(0, self.width, 0, 0, repeat=int(self.rng.integers(self.gap_min, self.gap_max + 1)))
        beats = self.width // self.ppc
        out_row, out_first, out_last = out_label[2], out_label[3], out_label[4]
        for b in range(beats):
            sol, eol = int(b == 0), int(b == beats - 1)
            self.stim.put(0, self.width, 32 | sol << 4 | eol << 3 | row << 2 | first << 1 | last,
                          pack(words[b * self.ppc:(b + 1) * self.ppc], LIN_W))
            out_flags = sol << 4 | eol << 3 | out_row << 2 | out_first << 1 | out_last
            data = 0
            if out_row:
                data = pack([out_data[s, b * self.ppc + lane] for lane in range(self.ppc) for s in range(weights.NS)],
                            SUR_W)
            self.expect.put(out_label[0], out_label[1], b * self.ppc, f"{out_flags:x}", f"{data:x}")

    def idle_step(self, frame_number):
        junk = self.rng.integers(0, LIN_MAX + 1, size=self.width)
        self.step(junk, 0, 0, 0, (frame_number, -1, 0, 0, 0), None)

    def close(self):
        self.stim.put(0, self.width, 0, 0, repeat=20)
        self.stim.close()
        self.expect.close()
        return self.expect.lines


def write_frames(stream, rng, segments, kinds):
    frame_number = 0
    for width, heights in segments:
        stream.reset(width)
        for _ in range(int(rng.integers(0, 4))):
            stream.idle_step(-1)

        for height in heights:
            kind = kinds[frame_number % len(kinds)]
            picture = frame(rng, kind, height, width)
            surround = units.surround_bank(picture)

            # real rows: output row n - 16 at input step n
            for n in range(height):
                out_row = n - FLUSH
                label = (frame_number, out_row, int(out_row >= 0), int(out_row == 0), 0)
                stream.step(picture[n], 1, int(n == 0), int(n == height - 1), label,
                            surround[:, out_row] if out_row >= 0 else None)

            # flush: the last 16 rows, input data ignored
            for k in range(1, FLUSH + 1):
                out_row = height - 1 - FLUSH + k
                junk = rng.integers(0, LIN_MAX + 1, size=width)
                stream.step(junk, 0, 0, 0, (frame_number, out_row, 1, 0, int(k == FLUSH)), surround[:, out_row])

            for _ in range(int(rng.choice([0, 0, 1, 3]))):
                stream.idle_step(frame_number)
            frame_number += 1


def surround(folder, rng, variant):
    """Short frames of several heights back to back, every output beat of every scale."""
    ppc = PPC[variant]
    stream = SurroundStream(folder, ppc, rng, 64 // ppc, 64 // ppc + 24)
    write_frames(stream, rng, SEGMENTS[variant], KINDS)
    return stream.close()


def surround_min_gap(folder, rng, variant):
    """Steps 32 clocks apart, the least gap of the core stream."""
    ppc = PPC[variant]
    stream = SurroundStream(folder, ppc, rng, 32, 32)
    write_frames(stream, rng, [(128, [32, 33])], ["random", "impulse"])
    return stream.close()
