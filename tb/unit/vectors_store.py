from streams import LineWriter, RunWriter, pack

ROWS = 32
WIDTH = 18
COPY_ROW_W = 6
FLUSH = 16


class ShiftingStore:
    """Port-level stimulus for line_store and the row-delay model it must match."""

    def __init__(self, folder, rng, cols, layout):
        self.rng = rng
        self.cols = cols
        self.col_w = (cols - 1).bit_length()
        self.shift_lag = 3 + layout

        # A shifted column reaches its RAM this many clocks after its read.
        # Reading it again before then returns old words, so such reads are
        # held back by idle clocks.
        self.settle = 3 + 2 * layout

        self.rows = [[None] * ROWS for _ in range(cols)]    # None until written
        self.settled = [0] * cols
        self.shifts = {}
        self.cycle = 0
        self.step = 0
        self.stim = RunWriter(folder / "stim.txt")
        self.expect = LineWriter(folder / "expect.txt")
        self.noise = self._noise()

    # PORT VALUES
    def _noise(self):
        """Random values for every idle port, so that the enables alone must gate them."""
        rng = self.rng
        return (int(rng.integers(self.cols)), int(rng.integers(self.cols)), int(rng.integers(1 << WIDTH)),
                int(rng.integers(2)), int(rng.integers(1 << COPY_ROW_W)))

    def _clock(self, col=None):
        idle_col, shift_col, shift_in, copy_en, copy_row = self.noise
        shift = self.shifts.pop(self.cycle, (0, shift_col, shift_in, copy_en, copy_row))
        read = (0, idle_col) if col is None else (1, col)
        self.stim.put(*read, *shift)
        self.cycle += 1

    def idle(self, clocks):
        self.noise = self._noise()
        for _ in range(clocks):
            self._clock()

    # ONE READ AND ITS SHIFT
    def read(self, col, word=None, copy_row=None, strict=False):
        if self.cycle < self.settled[col]:
            if strict:
                raise RuntimeError(f"step {self.step}: column {col} read before its shift has settled")
            self.idle(self.settled[col] - self.cycle)

        stored = self.rows[col]
        known = sum(1 << j for j, value in enumerate(stored) if value is not None)
        data = pack([value or 0 for value in stored], WIDTH)
        self.expect.put(self.step, col, f"{known:x}", f"{data:x}")

        if word is not None:
            moved = [word] + stored[:-1]
            if copy_row is not None:
                moved[copy_row - 1] = word
                copy = (1, copy_row)
            else:
                copy = (0, int(self.rng.integers(1 << COPY_ROW_W)))
            self.rows[col] = moved
            self.shifts[self.cycle + self.shift_lag] = (1, col, word, *copy)
            self.settled[col] = self.cycle + self.settle + 1

        self._clock(col)

    def words(self, count):
        return [int(w) for w in self.rng.integers(0, 1 << WIDTH, size=count)]

    def close(self):
        self.idle(self.settle + 8)
        if self.shifts:
            raise RuntimeError("shifts left after the last clock")
        self.stim.close()
        self.expect.close()
        return self.expect.lines


# STEP ORDERS
def plain_step(store, width, copy_row=None, gap=0):
    """Columns 0 to width - 1 in order, every one shifted."""
    for col, word in enumerate(store.words(width)):
        store.read(col, word, copy_row)
    store.step += 1
    store.idle(gap)


def surround_step(store, h_active, ppc, lane, shift, copy_row=None):
    """One lane of a surround bank step, with its left and right border passes.

    Returns the word shifted into each column.
    """
    words = store.words(h_active // ppc)
    x = lane - 16
    while x <= h_active + 16 - ppc + lane:
        left = x < 0
        right = x > h_active - 1
        deferred = h_active - 17 <= x <= h_active - 2
        col = (-x if left else 2 * h_active - 2 - x if right else x) >> (ppc - 1)
        if shift and (right or not (left or deferred)):
            store.read(col, words[col], copy_row, strict=True)
        else:
            store.read(col, strict=True)
        x += ppc
    store.step += 1
    return words


def surround_frame(store, h_active, height, ppc, lane, gap):
    """A frame as the surround bank shifts it, with the top border built by copies."""
    arrived = []
    for row in range(height + FLUSH):
        real = row < height
        copy_row = 2 * row + 1 if real and 1 <= row <= 15 else None
        words = surround_step(store, h_active, ppc, lane, True, copy_row)
        if real:
            arrived.append(words)
        if row == 15:
            check_top_border(store, arrived, h_active // ppc)
        store.idle(gap)


def check_top_border(store, arrived, width):
    """Rows 0 to 15 and their reflections must now be in place, or the model is wrong."""
    for col in range(width):
        expected = [arrived[15 - k][col] for k in range(16)] + [arrived[k][col] for k in range(1, 16)]
        if store.rows[col][:31] != expected:
            raise RuntimeError(f"model column {col} holds no reflected top border after row 15")


def random_reads(store, count):
    """Columns in any order with random shifts, copies and idle clocks."""
    rng = store.rng
    for _ in range(count):
        if rng.random() < 0.2:
            store.idle(int(rng.integers(1, 4)))
        col = int(rng.integers(store.cols))
        if rng.random() < 0.7:
            copy_row = int(rng.integers(1, ROWS + 1)) if rng.random() < 0.3 else None
            store.read(col, store.words(1)[0], copy_row)
        else:
            store.read(col)
    store.step += 1


# TESTBENCH VECTORS
def line_store(folder, rng, cols, layout):
    store = ShiftingStore(folder, rng, cols, layout)
    ppc = 2 if layout == 0 else 1

    def some_copy():
        return int(rng.integers(1, ROWS + 1)) if rng.random() < 0.3 else None

    # fill every row of every column
    for _ in range(ROWS + 2):
        plain_step(store, cols, some_copy(), int(rng.integers(0, 49)))

    # surround bank order, full and short lines
    widths = [ppc * cols, 64, 516, 4 * int(rng.integers(16, ppc * cols // 4 + 1))]
    for index, h_active in enumerate(widths):
        lane = index % ppc
        gap = 0 if index % 2 == 0 else int(rng.integers(1, 40))
        surround_frame(store, h_active, 34 if h_active == ppc * cols else 32, ppc, lane, gap)

    # short steps, block edges of the rotated layout
    for width in (1, 2, 3, 5, 16, 31, 32, 33):
        for _ in range(4):
            plain_step(store, width, some_copy(), int(rng.integers(0, 3)))
    for width in (255, 256, 257, 511, 512, 513, 767, 769, 1023, 1025, cols - 1, cols):
        if width <= cols:
            plain_step(store, width, some_copy(), int(rng.integers(0, 9)))

    # every copy row once
    for copy_row in range(1, ROWS + 1):
        plain_step(store, 300, copy_row, int(rng.integers(0, 9)))

    random_reads(store, 4000)
    return store.close()
