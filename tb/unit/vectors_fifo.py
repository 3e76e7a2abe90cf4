from streams import LineWriter

SWEEP_STEPS = 200
SWEEP_PASSES = 2


def reset_sweep(folder, rng, wr_mhz, rd_mhz):
    # The read clock is a few hundred ppm off its nominal rate, so the two
    # clocks slide past each other as well.
    wr_period = 1e6 / wr_mhz
    rd_period = 1e6 / rd_mhz / (1.0 + rng.uniform(100.0, 400.0) * 1e-6)
    line_clocks = 180

    # Read resets step across the write clock period, write resets across
    # the read clock period, each in its own random order per pass.
    resets = []
    for _ in range(SWEEP_PASSES):
        for side, period in ((0, wr_period), (1, rd_period)):
            for step in rng.permutation(SWEEP_STEPS):
                offset = (step + 0.5) * period / SWEEP_STEPS
                resets.append((side, offset, int(rng.integers(0, line_clocks)), int(rng.integers(2, 7))))

    with open(folder / "stim.txt", "w") as stim:
        stim.write(f"clocks {wr_period:.3f} {rd_period:.3f} {rng.uniform(0.0, rd_period):.3f}\n")
        for side, offset, wait, hold in resets:
            stim.write(f"reset {side} {offset:.3f} {wait} {hold}\n")
    expect = LineWriter(folder / "expect.txt")
    expect.put("resets", f"{len(resets):x}")
    expect.close()
    return expect.lines
