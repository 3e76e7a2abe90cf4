from dataclasses import replace

import numpy as np

from . import units
from .params import Settings, geometry_default

MIN_ROWS = 32


def color(raw, s):
    lin = units.decompand(raw, s)
    r, g, b = units.demosaic(lin)
    r, g, b = units.white_balance(r, g, b, s)
    return units.color_matrix(r, g, b, s)


def process_frame(raw, s, key):
    """One frame of H' >= 32 rows with the key (Lw, A, beta) formed before it."""
    _, a, beta = key
    corrected = units.raw_store(units.defect_correct(raw, s.defect_thr))

    # the surround path and the delayed color path see the same corrected rows
    r, g, b = color(corrected, s)
    L = units.luminance(r, g, b)
    _, _, mean = units.frame_statistics(units.log2_table(L))

    S = units.surround_bank(L)
    V, selected = units.scale_selection(S, beta, s)
    display = units.compression(r, g, b, V, a)
    rgb = np.stack([units.gamma(c) for c in display], axis=-1)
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


def lost_mask(lost, count):
    if lost is None:
        return [False] * count
    lost = list(lost)
    if lost and all(isinstance(x, (bool, np.bool_)) for x in lost):
        if len(lost) != count:
            raise ValueError("lost mask must have one entry per frame")
        return [bool(x) for x in lost]
    indices = {int(x) for x in lost}
    return [i in indices for i in range(count)]


def run(raw_frames, settings=None, variant="A", lost=None, geometry=None):
    frames = [np.asarray(f, dtype=np.int64) for f in raw_frames]
    if not frames:
        return []
    if settings is None:
        settings = Settings()
    if isinstance(settings, Settings):
        settings = [settings] * len(frames)
    if len(settings) != len(frames):
        raise ValueError("settings must be one Settings or one per frame")

    geometry = frame_geometry(frames, variant, geometry)
    height, width = geometry.v_active, geometry.h_active
    lost = lost_mask(lost, len(frames))

    results = []
    last_mean = None  # None until a frame closes its statistics
    for raw, s, is_lost in zip(frames, settings, lost):
        rows = raw.shape[0]
        result = dict(rgb=units.black_frame(height, width), mean=None, A=None, beta=None, lw=None,
                      key_mean=None, sel=np.zeros((height, width), dtype=np.int64), rows=0,
                      flag=False, sync_error=False)
        results.append(result)

        # lost frame, default key next
        if is_lost:
            result["flag"] = True
            last_mean = None
            continue

        # dropped frame keeps the key
        if rows < MIN_ROWS:
            result.update(flag=True, sync_error=True)
            continue

        key_mean = last_mean if last_mean is not None else s.default_log << 1
        key = units.frame_key(key_mean, s)
        rgb, mean, selected = process_frame(raw, s, key)

        result["rgb"][:rows] = rgb
        result["sel"][:rows] = selected
        result.update(mean=mean, lw=key[0], A=key[1], beta=key[2], key_mean=key_mean, rows=rows,
                      sync_error=rows < height)
        last_mean = mean
    return results
