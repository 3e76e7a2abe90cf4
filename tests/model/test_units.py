import math

import numpy as np
import pytest

from ltm import params, pipeline, units, weights

RNG = np.random.default_rng(20261221)


def random_raw(height, width, low=1, high=4094):
    return RNG.integers(low, high + 1, size=(height, width), dtype=np.int64)


# LOG2 TABLE
def test_log_table_error():
    values = np.unique(np.concatenate([
        np.arange(0, 4096),
        RNG.integers(0, 1 << 20, size=200000),
        (1 << np.arange(21)) - 1,
    ])).astype(np.int64)
    values = values[values < (1 << 20)]
    result = units.log2_table(values).astype(np.float64) / 4096.0
    error = np.abs(result - np.log2(values + 1.0))
    assert error.max() < 2.0 ** -11, f"worst log error {error.max():.3e}"


def test_log_table_exact_powers():
    powers = (1 << np.arange(20)) - 1
    assert np.array_equal(units.log2_table(powers), np.arange(20) * 4096)


# SURROUND WEIGHTS
def csd_terms(weight):
    return [term for term in weight if term]


@pytest.mark.parametrize("scale", range(weights.NS))
def test_window_weights(scale):
    reach = weights.REACH[scale]
    ksh = weights.KSH[scale]
    taps = np.asarray(weights.W[scale], dtype=np.int64)
    assert len(taps) == 2 * weights.RMAX + 1
    assert np.array_equal(taps, taps[::-1]), "weights must be symmetric"
    assert reach <= 16
    assert reach == min(16, math.ceil(3 * weights.SIGMA[scale]))
    assert not taps[:weights.RMAX - reach].any() and not taps[weights.RMAX + reach + 1:].any()
    assert taps.sum() == 1 << ksh, "weights must sum to a power of two"

    for distance in range(weights.RMAX + 1):
        terms = weights.TERMS[scale][weights.RMAX + distance]
        assert len(terms) <= 3, f"tap {distance} has {len(terms)} terms"
        value = sum(sign * (1 << shift) for sign, shift in terms)
        assert value == taps[weights.RMAX + distance]

    sigma = weights.SIGMA[scale]
    distance = np.arange(-reach, reach + 1)
    gaussian = np.exp(-distance ** 2 / (2 * sigma ** 2))
    gaussian *= (1 << ksh) / gaussian.sum()
    fitted = taps[weights.RMAX - reach:weights.RMAX + reach + 1]
    assert np.abs(fitted - gaussian).max() <= 0.05 * gaussian.max() + 1.0


def test_scale_set():
    assert 6 <= weights.NS <= 9
    assert list(weights.SIGMA) == sorted(weights.SIGMA)
    assert weights.SIGMA[0] >= 1.0 and weights.SIGMA[-1] <= 8.0
    for scale in range(weights.NS):
        assert weights.C_BETA[scale] == round(4096 / weights.SIGMA[scale] ** 2)


# BORDERS
def direct_surround(luma):
    # Spec arithmetic on an explicitly reflected frame, as a second opinion
    decoded = units.linestore_decode(units.linestore_encode(luma))
    height, width = decoded.shape
    padded = np.pad(decoded, 16, mode="reflect")
    result = []
    for scale in range(weights.NS):
        taps = np.asarray(weights.W[scale], dtype=np.int64)
        ksh = weights.KSH[scale]
        vertical = sum(taps[d + 16] * padded[16 + d:16 + d + height, :] for d in range(-16, 17))
        vertical = (vertical + (1 << (ksh - 3))) >> (ksh - 2)
        vertical = np.pad(vertical[:, 16:16 + width], ((0, 0), (16, 16)), mode="reflect")
        horizontal = sum(taps[d + 16] * vertical[:, 16 + d:16 + d + width] for d in range(-16, 17))
        result.append((horizontal + (1 << (ksh - 1))) >> ksh)
    return np.stack(result)


@pytest.mark.parametrize("shape", [(40, 64), (33, 68), (57, 96)])
def test_surround_borders_every_side(shape):
    luma = RNG.integers(0, 1 << 20, size=shape, dtype=np.int64)
    luma[:5, :] = 1 << 19
    luma[:, -7:] = 3
    assert np.array_equal(units.surround_bank(luma), direct_surround(luma))


def test_surround_flat_field_is_exact():
    luma = np.full((48, 80), 12345, dtype=np.int64)
    surround = units.surround_bank(luma)
    assert (surround == 12345 * 4).all()


# FLUSH
def front_to_surround(raw, settings):
    corrected = units.defect_correct(units.raw_store(raw), settings.defect_thr)
    linear = units.decompand(corrected, settings)
    red, green, blue = units.demosaic(linear)
    red, green, blue = units.white_balance(red, green, blue, settings)
    red, green, blue = units.color_matrix(red, green, blue, settings)
    return units.surround_bank(units.luminance(red, green, blue))


def test_nineteen_row_flush_equals_reflection():
    # The flush feeds reflected rows, so the last 19 output rows must equal
    # those of a frame extended by 19 reflected raw rows.
    settings = params.Settings()
    raw = random_raw(48, 64)
    extended = np.concatenate([raw, raw[-2:-21:-1, :]], axis=0)
    assert extended.shape[0] == 48 + 19
    plain = front_to_surround(raw, settings)
    reference = front_to_surround(extended, settings)[:, :48, :]
    assert np.array_equal(plain[:, -19:, :], reference[:, -19:, :])
    assert np.array_equal(plain, reference)


def test_nineteen_column_flush_equals_reflection():
    settings = params.Settings()
    raw = random_raw(40, 64)
    extended = np.concatenate([raw, raw[:, -2:-21:-1]], axis=1)
    plain = front_to_surround(raw, settings)
    reference = front_to_surround(extended, settings)[:, :, :64]
    assert np.array_equal(plain, reference)


# RECIPROCAL
def test_reciprocal_error():
    divisors = np.unique(np.concatenate([
        np.arange(1, 70000),
        RNG.integers(1, 1 << 23, size=200000),
    ])).astype(np.int64)
    x1, n = units.reciprocal(divisors)
    estimate = x1.astype(np.float64) * 2.0 ** (-17 - n.astype(np.float64))
    error = np.abs(estimate * divisors - 1.0)
    assert error.max() < 2.0 ** -13, f"worst reciprocal error {error.max():.3e}"


# KEY
def test_default_key_on_first_frame():
    settings = params.Settings()
    frames = [random_raw(36, 64, 200, 3000), random_raw(36, 64, 50, 800)]
    results = pipeline.run(frames, settings, "A")
    default = units.frame_key(settings.default_log << 1, settings)
    assert results[0]["A"] == default[1]

    corrected = units.defect_correct(frames[0], settings.defect_thr)
    red, green, blue = units.demosaic(units.decompand(corrected, settings))
    red, green, blue = units.white_balance(red, green, blue, settings)
    red, green, blue = units.color_matrix(red, green, blue, settings)
    _, _, mean = units.frame_statistics(units.log2_table(units.luminance(red, green, blue)))
    assert results[1]["A"] == units.frame_key(mean, settings)[1]


def test_key_restarts_after_lost_frame():
    settings = params.Settings()
    frames = [random_raw(36, 64, 200, 3000)] * 4
    results = pipeline.run(frames, settings, "A", lost=[False, True, False, False])
    default = units.frame_key(settings.default_log << 1, settings)[1]
    assert not results[1]["rgb"].any()
    assert results[2]["A"] == default
    assert results[3]["A"] != default


# FRONT END SPOT CHECKS
def test_decompand_default_curve():
    settings = params.Settings()
    raw = np.array([0, 1023, 1024, 2047, 2048, 3072, 4095])
    expected = [0, 1023, 1024, 1024 + 1023 * 8, 1024 + 1024 * 8,
                1024 + 8192 + 1024 * 64, 1024 + 8192 + 65536 + 1023 * 512]
    assert list(units.decompand(raw, settings)) == expected


def test_defect_clamps_hot_pixel():
    raw = np.full((16, 16), 1000, dtype=np.int64)
    raw[8, 8] = 4000
    raw[5, 5] = 10
    out = units.defect_correct(raw, 256)
    assert out[8, 8] == 1000 and out[5, 5] == 1000
    assert np.array_equal(units.defect_correct(raw, 4095), raw)


def test_luminance_weights_sum_to_one():
    value = np.array([(1 << 20) - 1])
    assert units.luminance(value, value, value)[0] == (1 << 20) - 1


# SMOOTHED KEY
def test_smoothing_update_fixed_points():
    for shift in range(6):
        for mean in (0, 1, 20400, units.LOG_MAX):
            state = mean << shift
            for extra in range(1 << shift):
                # every S with S >> K = m is a fixed point
                assert units.smooth_update(state + extra, mean, shift) == state + extra
            for start in (0, units.LOG_MAX << shift, (units.LOG_MAX << shift) + (1 << shift) - 1):
                state = start
                for _ in range(40 << shift):
                    state = units.smooth_update(state, mean, shift)
                assert units.smooth_mean(state, shift) == mean


def test_smoothing_state_width():
    for shift in range(9):
        top = (units.LOG_MAX << shift) + (1 << shift) - 1
        state = units.smooth_update(None, units.LOG_MAX, shift)
        for mean in [units.LOG_MAX] * 600 + [0] * 600 + list(RNG.integers(0, units.LOG_MAX + 1, 600)):
            state = units.smooth_update(state, mean, shift)
            assert 0 <= state <= top < 1 << (units.LOG_BITS + shift)
        assert units.smooth_update(top, units.LOG_MAX, shift) == top
    with pytest.raises(ValueError):
        units.smooth_update(None, units.LOG_MAX + 1, 3)


def test_smoothing_step_response():
    # A step of three stops in Q5.12 decays by 1 - 2^-K per frame.
    for shift, within_tenth in ((1, 4), (2, 9), (3, 18), (4, 36)):
        low, high = 8 << 12, 11 << 12
        state = units.smooth_update(None, low, shift)
        frames = 0
        while high - units.smooth_mean(state, shift) > (high - low) // 10:
            state = units.smooth_update(state, high, shift)
            frames += 1
        assert frames == within_tenth


def frame_means(frames, settings):
    return [pipeline.front_end(f, settings)[2] for f in frames]


def test_no_smoothing_is_frame_key():
    settings = params.Settings()
    frames = [random_raw(36, 64, 100 + 200 * k, 3000 - 150 * k) for k in range(6)]
    frames[3] = frames[3][:20]
    means = frame_means(frames, settings)
    results = pipeline.run(frames, settings, "A", lost=[1])
    default = settings.default_log << 1
    assert [r["key_mean"] for r in results] == [default, None, default, None, means[2], means[4]]
    assert [r["state"] for r in results] == [means[0], None, means[2], means[2], means[4], means[5]]


def test_smoothed_key_events():
    shift = 3
    settings = params.Settings()
    committed = params.Settings(key_recip=18204, default_log=18000)
    frames = [random_raw(36, 64, 100 + 100 * k, 2000 + 200 * k) for k in range(9)]
    frames[4] = frames[4][:31]
    per_frame = [settings] * 6 + [committed] * 3
    means = frame_means(frames, settings)
    results = pipeline.run(frames, per_frame, "A", smoothing=shift, lost=[2], cleared=[7])

    # seeded by the first whole frame, after a start and after a lost frame
    assert results[0]["key_mean"] == settings.default_log << 1
    assert results[0]["state"] == means[0] << shift
    assert results[1]["key_mean"] == means[0]
    assert results[2]["state"] is None and not results[2]["rgb"].any()
    assert results[3]["key_mean"] == settings.default_log << 1
    assert results[3]["state"] == means[3] << shift

    # a frame under 32 lines leaves S as it was
    assert results[4]["mean"] is None and results[4]["state"] == results[3]["state"]
    assert results[5]["key_mean"] == means[3]
    state = (means[3] << shift) - means[3] + means[5]
    assert results[5]["state"] == state

    # a commit changes KEY_RECIP at its frame start, not the state
    assert results[6]["key_mean"] == state >> shift
    assert results[6]["A"] == units.frame_key(state >> shift, committed)[1]

    # a reset between frames restarts from the committed DEFAULT_LOG
    assert results[7]["key_mean"] == committed.default_log << 1
    assert results[8]["key_mean"] == means[7]


def test_smoothed_key_pixels_option():
    settings = params.Settings()
    frames = [random_raw(40, 64, 50 + 300 * k, 4000 - 300 * k) for k in range(5)]
    full = pipeline.run(frames, settings, "A", smoothing=2)
    last = pipeline.run(frames, settings, "A", smoothing=2, pixels=[4])
    assert [r["state"] for r in full] == [r["state"] for r in last]
    assert last[0]["rgb"] is None
    assert np.array_equal(full[4]["rgb"], last[4]["rgb"])


def test_float_reference_smoothing():
    from ltm import float_ref
    settings = params.Settings()
    frames = [random_raw(40, 64, 50 + 300 * k, 4000 - 300 * k) for k in range(4)]
    plain = float_ref.run(frames, settings, list(weights.SIGMA))
    smoothed = float_ref.run(frames, settings, list(weights.SIGMA), smoothing=2, pixels=[3])
    assert [f["key_log"] for f in float_ref.run(frames, settings, list(weights.SIGMA), smoothing=0)] == \
        [f["key_log"] for f in plain]
    means = [f["mean_log"] for f in plain]
    expected = means[0]
    for mean in means[1:3]:
        expected += (mean - expected) / 4
    assert smoothed[3]["key_log"] == pytest.approx(expected, rel=1e-12)
    assert "rgb" not in smoothed[2] and "rgb" in smoothed[3]
