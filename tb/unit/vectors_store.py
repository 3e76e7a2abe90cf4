from streams import LineWriter, RunWriter, pack

LS_ROWS = 32
LS_WIDTH = 18


def line_store(folder, rng, cols):
    """Random words through the shifting store, several widths and write lags."""
    plan = [(cols, 1)] * 36
    plan += [(32, 0)] * 8 + [(32, 2)] * 4
    plan += [(2 * int(rng.integers(16, cols // 2 + 1)), int(rng.integers(0, 3))) for _ in range(12)]
    plan += [(cols, 0)] * 34
    plan += [(cols, 2)] * 6
    plan += [(int(w), 1) for w in (cols - 2, 258, 256, 254, 514, 770, 1026) if 32 <= w <= cols]

    stim = RunWriter(folder / "stim.txt")
    expect = LineWriter(folder / "expect.txt")
    history = [[] for _ in range(cols)]

    for step, (width, lag) in enumerate(plan):
        stim.put(0, 0, 0, 0, repeat=int(rng.integers(32, 65)))
        words = rng.integers(0, 1 << LS_WIDTH, size=width)
        for col in range(width):
            past = history[col]
            known = min(LS_ROWS, len(past))
            expected = [past[-j] for j in range(1, known + 1)]
            expect.put(step, col, known, f"{pack(expected, LS_WIDTH):x}")
            past.append(int(words[col]))
            if len(past) > LS_ROWS:
                del past[0]
            stim.put(1, col, int(words[col]), lag)

    stim.put(0, 0, 0, 0, repeat=40)
    stim.close()
    expect.close()
    return expect.lines
