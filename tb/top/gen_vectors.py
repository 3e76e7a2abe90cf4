#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import scene_gen  # noqa: E402

ltm = None


def load_model(model_dir):
    global ltm
    sys.path.insert(0, str(model_dir))
    import ltm as model
    ltm = model


# REGISTER MAP
REGISTERS = {
    "ID": 0x00, "VARIANT": 0x01, "STATUS": 0x02, "IRQ_STATUS": 0x03, "IRQ_ENABLE": 0x04,
    "CONTROL": 0x05, "COMMIT": 0x06, "SYNC_ERR0": 0x08, "SYNC_ERR1": 0x09,
    "FIFO_ERR0": 0x0A, "FIFO_ERR1": 0x0B, "FRAME_CNT0": 0x0C, "FRAME_CNT1": 0x0D,
    "RX0_DELAY": 0x0E, "RX1_DELAY": 0x0F, "I2C_CMD": 0x10, "I2C_DATA": 0x11,
    "I2C_STATUS": 0x12, "I2C_DIV": 0x13, "XCLR": 0x14,
    "H_ACTIVE": 0x18, "H_TOTAL": 0x19, "V_ACTIVE": 0x1A, "V_TOTAL": 0x1B,
    "HFP": 0x1C, "HSW": 0x1D, "VFP": 0x1E, "VSW": 0x1F,
    "DEFECT_THR": 0x20, "DECOMP_X1": 0x21, "DECOMP_X2": 0x22, "DECOMP_X3": 0x23,
    "DECOMP_S": 0x24, "WB_R": 0x25, "WB_G": 0x26, "WB_B": 0x27,
    "EPS": 0x31, "KEY_RECIP": 0x32, "DEFAULT_LOG": 0x33, "LOG_MEAN0": 0x38, "LOG_MEAN1": 0x39,
}
REGISTERS.update({f"CCM_{row}{column}": 0x28 + 3 * row + column for row in range(3) for column in range(3)})

CODE_FAULTS = {"l_flag": 1, "f_flag": 2, "flag_word": 3, "preamble": 4, "e_flag": 5, "zero_bit": 6}

# LINK AND PORT RATES
PIXEL_RATE = {"A": 148.5e6, "B": 74.25e6}
BIT_PS = {"A": 1e12 / 445.5e6, "B": 1e12 / 222.75e6}
PORT_CLOCK_PS = {"A": 1e12 / 148.5e6, "B": 1e12 / 74.25e6}
CAMERAS = {"A": 1, "B": 2}

# Core latency of the output timing note (Frame lock, CORE_LATENCY): core
# clocks from frame_start to the first beat of row 0 at the port, less 19
# line times. The testbench measures it on every frame.
CORE_LATENCY = {"A": 97, "B": 127}
RETURN_ALLOWANCE_US = 60.0
OSC_HZ = 74.25e6
POR_CYCLES = 64


def settings_registers(s):
    decomp_s = s.decomp_s0 | s.decomp_s1 << 4 | s.decomp_s2 << 8 | s.decomp_s3 << 12
    values = [
        ("DEFECT_THR", s.defect_thr), ("DECOMP_X1", s.decomp_x1), ("DECOMP_X2", s.decomp_x2),
        ("DECOMP_X3", s.decomp_x3), ("DECOMP_S", decomp_s), ("WB_R", s.wb_r), ("WB_G", s.wb_g),
        ("WB_B", s.wb_b),
    ]
    values += [(f"CCM_{i // 3}{i % 3}", c & 0xFFFF) for i, c in enumerate(s.ccm)]
    values += [("EPS", s.eps_mant | s.eps_shift << 4), ("KEY_RECIP", s.key_recip),
               ("DEFAULT_LOG", s.default_log)]
    return values


def make_settings(base, overrides):
    unknown = set(overrides) - set(vars(base))
    if unknown:
        raise ValueError(f"unknown settings {sorted(unknown)}")
    return replace(base, **overrides)


def resolve_geometry(case, variant, full):
    if full:
        return ltm.geometry_default(variant)
    spec = dict(case.get("geometry", {}))
    spec.update(case.get(f"geometry_{variant}", {}))
    h_active, v_active = spec["h_active"], spec["v_active"]
    geometry = ltm.Geometry(h_active=h_active, h_total=h_active + spec.get("h_blank", 64),
                            v_active=v_active, v_total=v_active + spec.get("v_blank", 24),
                            hfp=spec.get("hfp", 8), hsw=spec.get("hsw", 8),
                            vfp=spec.get("vfp", 2), vsw=spec.get("vsw", 2))
    geometry.check()
    if geometry.h_total * geometry.v_total % 4:
        raise ValueError("H_TOTAL x V_TOTAL must be a multiple of 4 so the sensor frame has whole words")
    if geometry.hfp + geometry.hsw >= geometry.h_total - geometry.h_active:
        raise ValueError("HFP + HSW must leave a back porch")
    if geometry.vfp + geometry.vsw >= geometry.v_total - geometry.v_active:
        raise ValueError("VFP + VSW must leave a back porch")
    return geometry


# SCENES
def make_frames(scene, camera, count, geometry):
    width, height = geometry.h_active, geometry.v_active
    kind = scene.get("kind", "noise")
    seed = scene.get("seed", 1) + 1000 * camera
    frames = []
    if kind == "noise":
        # independent uniform raw over the sensor's clamped range
        for frame in range(count):
            rng = np.random.default_rng([seed, frame])
            frames.append(rng.integers(1, 4095, size=(height, width)))
    elif kind == "scene":
        catalog = scene_gen.load_catalog()
        names = scene["names"]
        entry = scene_gen.scene_entry(catalog, names[camera % len(names)])
        for frame in range(count):
            frames.append(scene_gen.sensor_frame(catalog, entry, width, height, frame).astype(np.int64))
    elif kind == "sequence":
        # a changing scene, entered at frame "first" of the sequence
        names = scene["names"]
        first = scene.get("first", 0)
        sequence = scene_gen.Sequence(names[camera % len(names)], width, height, frames=first + count)
        frames = [sequence.raw(first + frame).astype(np.int64) for frame in range(count)]
    else:
        raise ValueError(f"unknown scene kind {kind!r}")
    frames = [np.clip(f, 1, 4094).astype(np.int64) for f in frames]
    return frames


# EXPECTATIONS OF ONE CAMERA
def camera_expectation(case, camera, variant):
    # either one set of expectations for every camera or one per camera,
    # and expect_A or expect_B in place of expect for one variant
    expect = case.get(f"expect_{variant}", case.get("expect", {}))
    if any(key.isdigit() for key in expect):
        return expect.get(str(camera), {})
    return expect


def camera_video(case, camera, variant):
    """Whether the camera's port is captured and compared."""
    return case.get("video", True) and camera_expectation(case, camera, variant).get("video", True)


def taken_frames(case, variant):
    """Frames per camera that the model runs on the words the core took."""
    listed = {}
    for camera in range(CAMERAS[variant]):
        frames = camera_expectation(case, camera, variant).get("taken", [])
        if any(not 0 <= frame < case["frames"] for frame in frames):
            raise ValueError(f"taken frames {frames} of camera {camera} outside the case")
        if frames:
            listed[camera] = sorted(frames)
    return listed


def history_cameras(case, variant):
    """Cameras whose key state the model rebuilds from the early frames that the core took."""
    return [camera for camera in range(CAMERAS[variant])
            if camera_expectation(case, camera, variant).get("history", False)]


# WORDS TAKEN BY THE CORE
def load_taken(path, frames, width, height):
    rows = {}
    closed = set()
    dropped = set()
    garbled = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        frame = int(words[1])
        if words[0] == "row":
            row = int(words[2])
            if row == 0 and frame in rows:
                garbled.add(frame)
            if row == 0:
                rows[frame] = []
            if frame not in rows or row != len(rows[frame]):
                garbled.add(frame)
            else:
                rows[frame].append([int(word, 16) for word in words[3:]])
        elif words[0] == "last":
            closed.add(frame)
        elif words[0] == "drop":
            dropped.add(frame)

    # only a frame that closes its statistics carries its words into the key
    taken = {}
    for frame in frames:
        if frame in garbled:
            raise ValueError(f"{path}: frame {frame} taken more than once or with rows out of order")
        if frame not in rows or frame not in closed or frame in dropped:
            raise ValueError(f"{path}: the core closed no frame {frame}")
        widths = {len(row) for row in rows[frame]}
        if not ltm.pipeline.MIN_ROWS <= len(rows[frame]) <= height or widths != {width}:
            raise ValueError(f"{path}: frame {frame} has {len(rows[frame])} rows of {sorted(widths)} words")
        taken[frame] = np.array(rows[frame], dtype=np.int64)
    return taken


def load_history(path, width, height, base_settings):
    """Early frames from the last one whose key came from DEFAULT_LOG.

    Each is (words, settings, dropped). The model starts them without a key
    state, as the core did, and carries the state into frame 0 of the case.
    """
    frames = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words[0].startswith("early_"):
            continue
        frame = frames.setdefault(int(words[1]), {"rows": [], "closed": False, "dropped": False, "key": None})
        if words[0] == "early_row":
            if int(words[2]) != len(frame["rows"]):
                raise ValueError(f"{path}: early frame {words[1]} has its rows out of order")
            frame["rows"].append([int(word, 16) for word in words[3:]])
        elif words[0] == "early_last":
            frame["closed"] = True
        elif words[0] == "early_drop":
            frame["dropped"] = True
        elif words[0] == "early_key":
            frame["key"] = (int(words[2]), int(words[3]))
    if not frames or sorted(frames) != list(range(len(frames))):
        raise ValueError(f"{path}: early frames missing or out of order")
    fresh = [number for number, frame in frames.items() if frame["key"] and frame["key"][0] == 1]
    if not fresh:
        raise ValueError(f"{path}: no early frame took its key from DEFAULT_LOG")

    history = []
    for number in range(max(fresh), len(frames)):
        frame = frames[number]
        if not frame["closed"] or frame["key"] is None:
            raise ValueError(f"{path}: early frame {number} did not end")
        settings = ltm.Settings() if frame["key"][1] else base_settings
        if frame["dropped"]:
            history.append((np.zeros((0, width), dtype=np.int64), settings, True))
            continue
        widths = {len(row) for row in frame["rows"]}
        if not ltm.pipeline.MIN_ROWS <= len(frame["rows"]) <= height or widths != {width}:
            raise ValueError(f"{path}: early frame {number} has {len(frame['rows'])} rows of {sorted(widths)} words")
        history.append((np.array(frame["rows"], dtype=np.int64), settings, False))
    return history


def expected_outputs(case, camera, variant, geometry, frames, base_settings, history=()):
    expect = camera_expectation(case, camera, variant)
    rows = {int(k): v for k, v in case.get("rows", {}).get(str(camera), {}).items()}
    lost = set(expect.get("lost", []))

    # Each alternative is one whole sequence the design may legally produce,
    # for example a commit that lands on either side of a frame start.
    alternatives = expect.get("alternatives", case.get("alternatives", [{}]))
    outputs = []
    for alternative in alternatives:
        schedule = alternative.get("schedule", case.get("schedule", []))
        per_frame = []
        current = base_settings
        changes = {int(frame): values for frame, values in schedule}
        for index in range(len(frames)):
            if index in changes:
                current = make_settings(current, changes[index])
            per_frame.append(current)

        # A dropped frame keeps the key state, a lost one clears it, and so
        # does an event before a cleared frame's start. The key is smoothed
        # with the core's shift.
        dropped = set(alternative.get("dropped", []))
        model_lost = (lost - dropped) | set(alternative.get("lost", []))
        cleared = set(expect.get("cleared", [])) | set(alternative.get("cleared", []))
        model_frames = [f[:0 if i in dropped else rows.get(i, geometry.v_active)] for i, f in enumerate(frames)]
        # early frames run first and only carry the key state
        early = len(history)
        results = ltm.pipeline.run([h[0] for h in history] + model_frames, [h[1] for h in history] + per_frame,
                                   variant, lost=[early + i for i in sorted(model_lost)], geometry=geometry,
                                   smoothing=ltm.params.KEY_SHIFT, cleared=[early + i for i in sorted(cleared)],
                                   pixels=list(range(early, early + len(frames))))[early:]
        outputs.append(np.stack([r["rgb"] for r in results]).astype(np.uint8))

    # The first frame after a start or a relock is optional, because the
    # output generator may need that frame to lock.
    optional = set(expect.get("optional", [0]))
    # Rows of a dropped frame may already have left the core when the drop
    # is known, so neither its pixels nor FLAG are compared.
    modes = []
    for index in range(len(frames)):
        dropped = rows.get(index, geometry.v_active) < ltm.pipeline.MIN_ROWS
        if index in expect.get("black", []):
            modes.append("B")
        elif dropped or index in lost or index in expect.get("skip", []):
            modes.append("S")
        elif index in optional:
            modes.append("O")
        else:
            modes.append("E")
    return outputs, modes


# SCRIPT
def register_address(token):
    if token.upper() in REGISTERS:
        return f"{REGISTERS[token.upper()]:02x}"
    return token


# position of the register in each SPI step
ADDRESS_WORD = {"spi_write": 1, "spi_read": 1, "spi_range": 1, "spi_print": 1, "spi_poll": 1, "spi_sweep": 1,
                "spi_write_now": 1, "spi_read_now": 1, "spi_write_at": 6, "spi_write_core": 4,
                "spi_write_async": 1, "spi_read_at_release": 2, "spi_write_at_release": 2,
                "spi_ignored_at_release": 2, "spi_poll_note": 1}


def expand_names(step):
    words = step.split()
    if words and words[0] in ADDRESS_WORD:
        index = ADDRESS_WORD[words[0]]
        words[index] = register_address(words[index])
        try:
            int(words[index], 16)
        except ValueError:
            raise ValueError(f"no register {words[index]!r} in step {step!r}") from None
    return " ".join(words)


def power_up_steps():
    return ["echo power-up", "reset_n 0", "wait_ns 1000", "reset_n 1"]


def program_steps(variant, geometry, settings_writes):
    cameras = CAMERAS[variant]
    steps = [
        "spi_poll STATUS 0001 0001 500",
        "spi_write CONTROL 0001",
        "spi_read ID 4c54 ffff",
        f"spi_read VARIANT {0 if variant == 'A' else 1:04x} ffff",
    ]
    for name in ("h_active", "h_total", "v_active", "v_total", "hfp", "hsw", "vfp", "vsw"):
        steps.append(f"spi_write {name.upper()} {getattr(geometry, name):04x}")
    for name, value in settings_writes:
        steps.append(f"spi_write {name} {value:04x}")
    if settings_writes:
        steps.append("spi_write COMMIT 0001")
    steps += [
        "echo core reset released in mid-frame",
        "wait_line 0 8",
        "spi_write CONTROL 0000",
        "set_base",
    ]
    for camera in range(cameras):
        steps.append(f"expect_before {camera} 0 0 0")
        steps.append(f"arm {camera}")
    return steps


def bringup_steps(case, variant, geometry, settings, late_geometry=False):
    """The host's bring-up sequence of the interface document, step by step."""
    cameras = CAMERAS[variant]
    mask = (1 << cameras) - 1
    line_ns = geometry.h_total / PIXEL_RATE[variant] * 1e9
    blank = geometry.v_total - geometry.v_active
    frame_us = geometry.v_total * line_ns / 1e3
    held = 0x0007 if variant == "B" else 0x0003
    # the sensor's start-up time after XCLR rises, from its data sheet
    startup_us = max(sensor_options(case, camera, variant).get("xclr_startup_us", 20.0) for camera in range(cameras))
    geometry_writes = [f"spi_write {name.upper()} {getattr(geometry, name):04x}"
                       for name in ("h_active", "h_total", "v_active", "v_total", "hfp", "hsw", "vfp", "vsw")]
    steps = [
        "echo bring-up 1, reset", "reset_n 0", "wait_ns 1000", "reset_n 1",
        f"wait_ns {(POR_CYCLES + 4) * 1e9 / OSC_HZ:.1f}",
        "echo bring-up 2, identity", "spi_read ID 4c54 ffff", f"spi_read VARIANT {0 if variant == 'A' else 1:04x} ffff",
        "echo bring-up 3, PLL", "spi_poll STATUS 0001 0001 500",
        "echo bring-up 4, hold", f"spi_write CONTROL {held:04x}",
        "echo bring-up 5, sensor reset", "spi_write XCLR 0000", "wait_ns 1000", f"spi_write XCLR {mask:04x}",
        f"wait_ns {startup_us * 1e3:.0f}",
        "echo bring-up 6, sensor set-up",
        f"sensor_setup {mask:x} {geometry.h_active} {geometry.h_total} {geometry.v_active} {geometry.v_total}",
        "echo bring-up 7, geometry",
    ]
    if not late_geometry:
        steps += geometry_writes
    steps += ["echo bring-up 8, core release", f"spi_write CONTROL {held & ~1:04x}", "spi_poll STATUS 0002 0002 5"]
    if late_geometry:
        steps += ["echo geometry written after the core release"] + geometry_writes
    steps += [
        "echo bring-up 9, sensor clock", f"spi_poll STATUS {mask << 2:04x} {mask << 2:04x} 65",
        "echo bring-up 10, receiver release", "spi_write CONTROL 0000",
        f"spi_poll_note STATUS {mask << 4:04x} {mask << 4:04x} {(blank + 2) * line_ns / 1e3:.1f}",
        "echo bring-up 11, delay search", f"delay_search {mask:x} {line_ns:.3f} {blank} {geometry.v_total}",
        "echo bring-up 12, settings",
    ]
    steps += [f"spi_write {name} {value:04x}" for name, value in settings_registers(settings)]
    steps += ["spi_write COMMIT 0001", f"spi_poll STATUS 0000 {mask << 6:04x} {frame_us + 10.0:.1f}",
              "echo bring-up 13, video", f"bringup_video {mask:x} {2 * frame_us:.1f}", "set_base"]
    for camera in (c for c in range(cameras) if camera_video(case, c, variant)):
        steps += [f"expect_before {camera} 0 0 0", f"arm {camera}"]
    return steps


def finish_steps(case, variant):
    steps = []
    for camera in (c for c in range(CAMERAS[variant]) if camera_video(case, c, variant)):
        modes = camera_modes(case, camera)
        last = max(i for i, m in enumerate(modes) if m in "EO")
        steps.append(f"wait_frame {camera} {last}")
    # a value may be a range such as 0001-ffff
    registers = dict(case.get("registers_at_end", {}))
    registers.update(case.get(f"registers_at_end_{variant}", {}))
    for register, value in registers.items():
        if "-" in value:
            low, high = value.split("-")
            steps.append(f"spi_range {register} {low} {high}")
        else:
            steps.append(f"spi_read {register} {value} ffff")
    for check in case.get("checks_at_end", []):
        if isinstance(check, dict):
            if variant not in check.get("variants", "AB"):
                continue
            check = check["step"]
        steps.append(check)
    steps.append("end")
    return steps


def camera_modes(case, camera):
    return case["_modes"][camera]


def build_script(case, variant, geometry, settings_writes, settings, late_geometry=False):
    script = []
    for step in case.get("steps", ["setup", "finish"]):
        if isinstance(step, dict):
            if variant not in step.get("variants", "AB"):
                continue
            step = step["step"]
        if step == "setup":
            script += power_up_steps() + program_steps(variant, geometry, settings_writes)
        elif step == "program":
            script += program_steps(variant, geometry, settings_writes)
        elif step == "bringup":
            script += bringup_steps(case, variant, geometry, settings, late_geometry)
        elif step == "finish":
            script += finish_steps(case, variant)
        else:
            script.append(step)
    return [expand_names(s) for s in script]


# SENSOR OPTIONS
def sensor_options(case, camera, variant):
    # for every camera, then for one camera, each optionally for one variant
    options = {}
    for key in ("sensor", f"sensor_{variant}", f"sensor{camera}", f"sensor{camera}_{variant}"):
        options.update(case.get(key, {}))
    return options


def sensor_plusargs(case, camera, variant, geometry, out, frames):
    options = sensor_options(case, camera, variant)
    prefix = f"s{camera}_"
    args = {
        "enable": 1, "bit_ps": BIT_PS[variant], "ppm": options.get("ppm", 0.0),
        "jitter_ps": options.get("jitter_ps", 20.0), "lane_jitter_ps": options.get("lane_jitter_ps", 0.0),
        "wander_ps": options.get("wander_ps", 0.0), "wander_period_ps": options.get("wander_period_us", 1000.0) * 1e6,
        "clock_ui": options.get("clock_ui", 0.5), "seed": options.get("seed", 11 + camera),
        # held in reset by XCLR and streaming only on the I2C streaming bit
        "xclr": int(bool(options.get("xclr", False))), "xclr_startup_us": options.get("xclr_startup_us", 20.0),
        "h_active": geometry.h_active, "h_total": geometry.h_total,
        "v_active": geometry.v_active, "v_total": geometry.v_total,
        "raw": out / f"raw_cam{camera}.bin", "raw_frames": frames,
        "corrupt": out / f"corrupt_cam{camera}.txt",
        # the second sensor starts a few lines after the first
        "start_ps": options.get("start_lines", 3.3 * camera) * geometry.h_total / PIXEL_RATE[variant] * 1e12,
    }
    skew = options.get("skew_ui", [0.0, 0.08, 0.03, 0.15])
    for lane in range(4):
        args[f"skew{lane}"] = skew[lane]
    return {prefix + k: v for k, v in args.items()}


# SAMPLING MARGIN
def cell_parameter(cell, name):
    text = (ROOT / "tb" / "cells" / f"{cell}.v").read_text()
    found = re.search(rf"parameter\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"tb/cells/{cell}.v has no parameter {name}")
    return int(found.group(1))


def sampling_margins(case, camera, variant):
    """Margin in taps of every RXn_DELAY setting, negative inside a transition zone.

    A data edge of lane j, delayed by the taps, changes the sample of a clock
    edge when it falls from SETUP_PS before to HOLD_PS after that edge. The
    lane jitter moves each data edge, and the common jitter moves the clock
    edge against a data edge of another bit step.
    """
    options = sensor_options(case, camera, variant)
    setup, hold = cell_parameter("IDDRX2F", "SETUP_PS"), cell_parameter("IDDRX2F", "HOLD_PS")
    tap = cell_parameter("DELAYF", "TAP_PS")
    period = BIT_PS[variant] / (1.0 + options.get("ppm", 0.0) * 1e-6)
    skew = options.get("skew_ui", [0.0, 0.08, 0.03, 0.15])
    lowest = min(skew)
    offsets = [(value - lowest - math.floor(value - lowest)) * period for value in skew]
    clock = options.get("clock_ui", 0.5) * period
    jitter, lane_jitter = options.get("jitter_ps", 20.0), options.get("lane_jitter_ps", 0.0)
    margins = []
    for setting in range(128):
        worst = math.inf
        for offset in offsets:
            nominal = offset + setting * tap - clock
            for steps in range(math.floor(nominal / period) - 1, math.floor(nominal / period) + 2):
                edge = nominal - steps * period
                spread = lane_jitter + (2 * jitter if steps else 0.0)
                distance = edge - hold - spread if edge >= 0 else -edge - setup - spread
                worst = min(worst, distance)
        margins.append(worst / tap)
    return margins


def steer_tolerance(case, camera, variant, geometry):
    # drift of one frame at the sensor's offset, plus a few clocks of jitter
    options = sensor_options(case, camera, variant)
    offset = abs(options.get("ppm", 0.0) - case.get("osc_ppm", 0.0)) + 1.0
    return math.ceil(geometry.h_total * geometry.v_total * offset * 1e-6) + 4


def capture_plusargs(case, camera, variant, geometry, out, alternatives, full):
    line_ps = geometry.h_total / PIXEL_RATE[variant] * 1e12
    latency = case.get("latency", {})
    args = {
        "mode": 2 if camera_video(case, camera, variant) else 0, "camera": camera,
        "h_active": geometry.h_active, "h_total": geometry.h_total,
        "v_active": geometry.v_active, "v_total": geometry.v_total,
        "hfp": geometry.hfp, "hsw": geometry.hsw, "vfp": geometry.vfp, "vsw": geometry.vsw,
        "line_ps": line_ps,
        "latency_min_ps": 19 * line_ps,
        # D is mostly a fixed number of pixel times, so short lines need a wider window
        "latency_max_ps": 19 * line_ps + max(line_ps, latency.get("d_max_pixels", 1000) * 1e12 / PIXEL_RATE[variant]),
        "latency_tolerance_ps": latency.get("tolerance_clocks", 4) * PORT_CLOCK_PS[variant] + 200.0,
        "latency_limit_lines": 20 if full else latency.get("max_lines", 0),
        # Short frames get the clock monitor's qualification time on top of
        # two frames, because that time does not shrink with the frame.
        "return_limit_ps": 2 * geometry.v_total * line_ps + (0 if full else RETURN_ALLOWANCE_US * 1e6),
        "steer_tolerance": steer_tolerance(case, camera, variant, geometry),
        "frames": out / f"frames_cam{camera}.txt",
        "expected": out / f"expected_cam{camera}", "alternatives": alternatives,
        "dump": out / f"captured_cam{camera}.bin",
    }
    return {f"v{camera}_{k}": v for k, v in args.items()}


def write_corruptions(case, camera, path):
    lines = []
    for item in case.get("corrupt", []):
        if item.get("camera", 0) != camera:
            continue
        code = 1 if item["code"].upper() == "EAV" else 0
        mask = sum(1 << lane for lane in item.get("lanes", [0, 1, 2, 3]))
        lines.append(f"corrupt {item['frame']} {item['line']} {code} {CODE_FAULTS[item['fault']]} {mask}")
    for frame, rows in case.get("rows", {}).get(str(camera), {}).items():
        lines.append(f"rows {frame} {rows}")
    for item in case.get("gaps", []):
        if item.get("camera", 0) == camera:
            lines.append(f"gap {item['frame']} {item['line']} {item['words']}")
    # A stall lengthens its frame. A later frame may take it back from its own
    # last blanking line, so the frame start after that one comes early.
    for item in case.get("stalls", []):
        if item.get("camera", 0) == camera:
            lines.append(f"stall {item['frame']} {item['line']} {item['words']}")
            if "taken_back_in" in item:
                if item["taken_back_in"] <= item["frame"]:
                    raise ValueError(f"stall {item} must be taken back in a later frame")
                lines.append(f"take_back {item['taken_back_in']} {item['words']}")
    path.write_text("".join(line + "\n" for line in lines))


def generate(case_path, variant, out, full=False, model_dir=ROOT / "model", taken=None, late_geometry=False):
    if ltm is None:
        load_model(model_dir)
    case = json.loads(Path(case_path).read_text())
    out = out.resolve()
    if variant not in case.get("variants", "AB"):
        raise ValueError(f"case {case_path} does not run on variant {variant}")
    out.mkdir(parents=True, exist_ok=True)
    geometry = resolve_geometry(case, variant, full)

    base_settings = make_settings(ltm.Settings(), case.get("settings", {}))
    defaults = dict(settings_registers(ltm.Settings()))
    settings_writes = [(n, v) for n, v in settings_registers(base_settings) if defaults[n] != v]

    if full and "frames_full" not in case:
        raise ValueError(f"case {case_path} has no full-size form")
    if case.get("full_only") and not full:
        raise ValueError(f"case {case_path} runs in the full-size mode only")
    count = case["frames_full"] if full else case["frames"]
    plusargs = {"osc_ppm": case.get("osc_ppm", 0.0), "core_latency": CORE_LATENCY[variant]}
    case["_modes"] = {}
    listed = taken_frames(case, variant)
    early = history_cameras(case, variant)
    for camera in range(CAMERAS[variant]):
        frames = make_frames(case.get("scene", {}), camera, count, geometry)
        np.stack(frames).astype("<u2").tofile(out / f"raw_cam{camera}.bin")

        # The sensor still sends its own frames, and the model takes the
        # recorded words in their place once a first run has recorded them.
        model_frames = list(frames)
        history = []
        if camera in listed or camera in early:
            plusargs[f"taken{camera}"] = out / f"taken_cam{camera}.txt"
        if taken is not None and camera in listed:
            recorded = load_taken(Path(taken) / f"taken_cam{camera}.txt", listed[camera], geometry.h_active,
                                  geometry.v_active)
            for frame, data in recorded.items():
                model_frames[frame] = data
        if taken is not None and camera in early:
            history = load_history(Path(taken) / f"taken_cam{camera}.txt", geometry.h_active, geometry.v_active,
                                   base_settings)
        outputs, modes = expected_outputs(case, camera, variant, geometry, model_frames, base_settings, history)
        for index, data in enumerate(outputs):
            data.tofile(out / f"expected_cam{camera}_alt{index}.bin")
        (out / f"frames_cam{camera}.txt").write_text(
            "".join(f"{i} {m} {i}\n" for i, m in enumerate(modes)))
        case["_modes"][camera] = modes
        write_corruptions(case, camera, out / f"corrupt_cam{camera}.txt")
        plusargs.update(sensor_plusargs(case, camera, variant, geometry, out, count))
        plusargs.update(capture_plusargs(case, camera, variant, geometry, out, len(outputs), full))
    if variant == "A":
        plusargs["v1_mode"] = 1

    script = build_script(case, variant, geometry, settings_writes, base_settings, late_geometry)
    (out / "script.txt").write_text("\n".join(script) + "\n")
    plusargs["script"] = out / "script.txt"

    frame_us = geometry.h_total * geometry.v_total / PIXEL_RATE[variant] * 1e6
    timeout = 400.0 + (count + 8) * frame_us * 1.5
    if "bringup" in case.get("steps", []):
        # 33 windows with a repeat each, about 20 us of SPI accesses per
        # window, and a frame of settling after each of a few errored windows
        line_us = geometry.h_total / PIXEL_RATE[variant] * 1e6
        timeout += 2 * 33 * ((2 * (geometry.v_total - geometry.v_active) + 10) * line_us + 20.0)
        timeout += 8 * frame_us
    plusargs["timeout_us"] = case.get("timeout_us", timeout)
    plusargs.update(case.get("plusargs", {}))
    plusargs.update(case.get(f"plusargs_{variant}", {}))

    (out / "plusargs.txt").write_text("".join(f"+{k}={v}\n" for k, v in plusargs.items()))
    resolved = {k: v for k, v in case.items() if not k.startswith("_")}
    resolved.update(variant=variant, full=full, geometry_resolved=vars(geometry), frames_generated=count,
                    modes={str(c): "".join(m) for c, m in case["_modes"].items()})
    (out / "case.json").write_text(json.dumps(resolved, indent=2) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser(description="Write raw input, expected output and script of one testbench case.")
    parser.add_argument("case", type=Path)
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--full", action="store_true", help="full-size frames instead of the case geometry")
    parser.add_argument("--model-dir", type=Path, default=ROOT / "model", help="folder holding the ltm package")
    args = parser.parse_args()
    generate(args.case, args.variant, args.out, args.full, args.model_dir)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
