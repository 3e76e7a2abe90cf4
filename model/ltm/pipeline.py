from dataclasses import replace

import numpy as np

from . import units
from .params import Settings, geometry_default

MIN_ROWS = 32
MAX_SMOOTHING = 8


def color(raw, s):
    lin = units.decompand(raw, s)
    r, g, b = units.demosaic(lin)
    r, g, b = units.white_balance(r, g, b, s)
    return units.color_matrix(r, g, b, s)


def front_end(raw, s):
    """Color channels, luminance and log mean of one frame, none of which depends on the key."""
    corrected = units.raw_store(units.defect_correct(raw, s.defect_thr))

    # the surround path and the delayed color path see the same corrected rows
    r, g, b = color(corrected, s)
    L = units.luminance(r, g, b)
    _, _, mean = units.frame_statistics(units.log2_table(L))
    return (r, g, b), L, mean


def tone_map(channels, surround, s, key):
    _, a, beta = key
    V, selected = units.scale_selection(surround, beta, s)
    display = units.compression(*channels, V, a)
    rgb = np.stack([units.gamma(c) for c in display], axis=-1)
    return rgb, selected


def process_frame(raw, s, key):
    """One frame of H' >= 32 rows with the key (Lw, A, beta) formed before it."""
    channels, L, mean = front_end(raw, s)
    rgb, selected = tone_map(channels, units.surround_bank(L), s, key)
    return rgb, mean, selected


def frame_geometry(frames, variant, geometry):
    width = frames[0].shape[1]
    if geometry is None:
        geometry = geometry_default(variant)
        if geometry.h_active != width:
            # Short frames without a geometry take V_ACTIVE from the tallest frame.
            rows = max(f.shape[0] for f in frames)
            geometry = replace(geometry, h_active=width, h_total=width + geometry.h_total - geometry.h_active,
                               v_active=rows, v_total=rows + geometry.v_total - geometry.v_active)
    geometry.check()
    for index, f in enumerate(frames):
        if f.ndim != 2 or f.shape[1] != geometry.h_active or f.shape[0] > geometry.v_active:
            raise ValueError(f"frame {index} has shape {f.shape}, expected up to "
                             f"{geometry.v_active} rows of {geometry.h_active} pixels")
    return geometry


def lost_mask(lost, count, what="lost"):
    """One flag per frame from a list of flags or of frame indices."""
    if lost is None:
        return [False] * count
    lost = list(lost)
    if lost and all(isinstance(x, (bool, np.bool_)) for x in lost):
        if len(lost) != count:
            raise ValueError(f"{what} mask must have one entry per frame")
        return [bool(x) for x in lost]
    indices = {int(x) for x in lost}
    return [i in indices for i in range(count)]


def run(raw_frames, settings=None, variant="A", lost=None, geometry=None, smoothing=0, cleared=None,
        pixels=None):
    """Frames of one camera in order, with its key state carried from frame to frame.

    lost: frames cut short or missed by a clock loss, a receiver reset or a
    core reset. They are black, close no statistics and clear the key state.
    cleared: frames whose start follows such an event that cut no frame, for
    example a core reset in vertical blanking. Their key comes from
    DEFAULT_LOG and their mean seeds the state.
    smoothing: the shift K of the smoothed key, 0 for the frame-by-frame key.
    pixels: frames whose output is formed (default all). The others still
    close their statistics and carry the state, and their rgb and sel are None.
    """
    frames = [np.asarray(f) for f in raw_frames]
    if not frames:
        return []
    if settings is None:
        settings = Settings()
    if isinstance(settings, Settings):
        settings = [settings] * len(frames)
    if len(settings) != len(frames):
        raise ValueError("settings must be one Settings or one per frame")
    if not 0 <= smoothing <= MAX_SMOOTHING:
        raise ValueError(f"smoothing shift {smoothing} outside 0 .. {MAX_SMOOTHING}")

    geometry = frame_geometry(frames, variant, geometry)
    height, width = geometry.v_active, geometry.h_active
    lost = lost_mask(lost, len(frames))
    cleared = lost_mask(cleared, len(frames), "cleared")
    formed = lost_mask(pixels, len(frames), "pixels") if pixels is not None else [True] * len(frames)

    results = []
    state = None  # S, None while not valid
    for raw, s, is_lost, is_cleared, is_formed in zip(frames, settings, lost, cleared, formed):
        raw = raw.astype(np.int64)
        rows = raw.shape[0]
        result = dict(rgb=units.black_frame(height, width), mean=None, A=None, beta=None, lw=None,
                      key_mean=None, state=None, sel=np.zeros((height, width), dtype=np.int64), rows=0,
                      flag=False, sync_error=False)
        results.append(result)
        if is_cleared:
            state = None

        # lost frame, default key next
        if is_lost:
            result["flag"] = True
            state = None
            continue

        # dropped frame keeps the key
        if rows < MIN_ROWS:
            result.update(flag=True, sync_error=True, state=state)
            continue

        key_mean = units.smooth_mean(state, smoothing) if state is not None else s.default_log << 1
        key = units.frame_key(key_mean, s)
        if is_formed:
            rgb, mean, selected = process_frame(raw, s, key)
            result["rgb"][:rows] = rgb
            result["sel"][:rows] = selected
        else:
            _, _, mean = front_end(raw, s)
            result.update(rgb=None, sel=None)

        state = units.smooth_update(state, mean, smoothing)
        result.update(mean=mean, lw=key[0], A=key[1], beta=key[2], key_mean=key_mean, state=state, rows=rows,
                      sync_error=rows < height)
    return results
