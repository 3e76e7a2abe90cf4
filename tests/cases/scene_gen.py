#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import numpy as np

CATALOG = Path(__file__).with_name("scenes.json")
SEQUENCES = Path(__file__).with_name("sequences.json")
REFERENCE_LINES = 1080     # shifts in scenes.json are pixels of a 1080-line frame
FRAMES = 2


def load_catalog(path=CATALOG):
    return json.loads(Path(path).read_text())


def scene_entry(catalog, name):
    for entry in catalog["scenes"]:
        if entry["name"] == name:
            return entry
    raise KeyError(f"no scene named {name!r} in the catalog")


# TEXTURES

class ValueNoise:
    # The lattice covers u in [-1.2, 1.2] and v in [-0.3, 1.3] whatever the
    # frame size, so a scene is the same picture at every size.
    def __init__(self, rng, cell):
        self.cell = cell
        self.lattice = rng.random((int(1.6 / cell) + 3, int(2.4 / cell) + 3))

    def __call__(self, u, v):
        # u and v are the column and row coordinates, so the lookup is separable
        gx = (u + 1.2) / self.cell
        gy = (v + 0.3) / self.cell
        ix = np.clip(np.floor(gx).astype(np.int64), 0, self.lattice.shape[1] - 2)
        iy = np.clip(np.floor(gy).astype(np.int64), 0, self.lattice.shape[0] - 2)
        fx = np.clip(gx - ix, 0.0, 1.0)
        fy = np.clip(gy - iy, 0.0, 1.0)
        fx = fx * fx * (3.0 - 2.0 * fx)
        fy = (fy * fy * (3.0 - 2.0 * fy))[:, None]
        upper = self.lattice[iy]
        lower = self.lattice[iy + 1]
        top = upper[:, ix] * (1.0 - fx) + upper[:, ix + 1] * fx
        bottom = lower[:, ix] * (1.0 - fx) + lower[:, ix + 1] * fx
        return top * (1.0 - fy) + bottom * fy


class Canvas:
    def __init__(self, entry, width, height, frame):
        self.rng = np.random.default_rng(entry["seed"])
        self.frame = frame
        self.pixel = 1.0 / height
        self.floor = entry["floor_dn"]
        self.peak = entry["peak_dn"]

        u = (np.arange(width) + 0.5 - width / 2.0) / height
        v = (np.arange(height) + 0.5) / height

        # camera motion of frame 1
        shift_u, shift_v = (np.array(entry["shift"], dtype=np.float64) / REFERENCE_LINES) * frame
        zoom = entry["zoom"] ** frame
        self.column = u / zoom - shift_u
        self.row = (v - 0.5) / zoom + 0.5 - shift_v
        self.u = np.broadcast_to(self.column[None, :], (height, width))
        self.v = np.broadcast_to(self.row[:, None], (height, width))
        self.image = np.zeros((3, height, width))

    def noise(self, cell, scale_u=1.0, scale_v=1.0):
        field = ValueNoise(self.rng, cell)
        return field(self.column * scale_u, self.row * scale_v)

    def fractal(self, cells, scale_u=1.0, scale_v=1.0):
        total = np.zeros_like(self.u)
        weight_sum = 0.0
        for k, cell in enumerate(cells):
            weight = 0.55 ** k
            total += weight * self.noise(cell, scale_u, scale_v)
            weight_sum += weight
        return total / weight_sum

    def add(self, level, tint=(1.0, 1.0, 1.0), mask=1.0):
        for channel in range(3):
            self.image[channel] += level * tint[channel] * mask

    def paint(self, level, tint, mask):
        for channel in range(3):
            self.image[channel] = self.image[channel] * (1.0 - mask) + level * tint[channel] * mask


# SHAPES

def coverage(distance, pixel):
    return np.clip(0.5 - distance / pixel, 0.0, 1.0)


def box(canvas, center_u, center_v, half_u, half_v):
    du = np.abs(canvas.u - center_u) - half_u
    dv = np.abs(canvas.v - center_v) - half_v
    return coverage(du, canvas.pixel) * coverage(dv, canvas.pixel)


def light(canvas, center_u, center_v, radius, peak, tint, glow=1.0):
    r = np.hypot(canvas.u - center_u, canvas.v - center_v)
    core = coverage(r - radius, canvas.pixel)
    halo = glow * (0.05 * np.exp(-(r / (3.0 * radius)) ** 2)
                   + 0.004 / (1.0 + (r / (8.0 * radius)) ** 2) ** 1.5)
    canvas.add(peak * (core + (1.0 - core) * halo), tint)


SODIUM = (1.0, 0.62, 0.22)
LED = (0.92, 1.0, 1.12)
WARM = (1.0, 0.8, 0.52)
NIGHT_SKY = (0.7, 0.85, 1.3)
FOLIAGE = (0.55, 1.0, 0.42)


# SCENES

def lit_windows(c):
    grain = c.fractal([0.0025, 0.008, 0.03])

    # sky and wall
    c.add(25.0 * (0.6 + 0.5 * c.fractal([0.05, 0.15])), NIGHT_SKY, c.v < 0.12)
    brick_h, brick_w = 0.014, 0.036
    row = np.floor(c.v / brick_h)
    across = (c.u + (row % 2) * brick_w / 2) / brick_w
    mortar = ((across - np.floor(across)) < 0.08) | ((c.v / brick_h - row) < 0.12)
    wall = c.floor * (1.0 + 8.0 * np.maximum(c.v - 0.6, 0.0) ** 2) * (0.55 + 0.9 * grain)
    wall = np.where(mortar, 0.55 * wall, wall)
    c.add(wall, (1.0, 0.85, 0.75), c.v >= 0.12)

    # window grid
    rows, cols = 6, 12
    pitch_u, pitch_v = 0.15, 0.135
    left, top = -cols * pitch_u / 2, 0.17
    lit = c.rng.random((rows, cols)) < 0.55
    level = np.exp(c.rng.uniform(np.log(1.5e4), np.log(2.5e5), (rows, cols)))
    warmth = c.rng.uniform(0.0, 1.0, (rows, cols))
    col_index = np.floor((c.u - left) / pitch_u).astype(np.int64)
    row_index = np.floor((c.v - top) / pitch_v).astype(np.int64)
    inside = (col_index >= 0) & (col_index < cols) & (row_index >= 0) & (row_index < rows)
    ci = np.clip(col_index, 0, cols - 1)
    ri = np.clip(row_index, 0, rows - 1)
    local_u = (c.u - left) / pitch_u - col_index - 0.5
    local_v = (c.v - top) / pitch_v - row_index - 0.5
    pane = (coverage((np.abs(local_u) - 0.28) * pitch_u, c.pixel)
            * coverage((np.abs(local_v) - 0.33) * pitch_v, c.pixel) * inside)
    mullion = (coverage((np.abs(local_u) - 0.012) * pitch_u, c.pixel)
               + coverage((np.abs(local_v + 0.1) - 0.015) * pitch_v, c.pixel)).clip(0, 1)
    curtain = 0.5 + 0.5 * c.noise(0.01, scale_v=0.15)
    room = np.where(lit[ri, ci], level[ri, ci] * curtain * (1.15 - 0.5 * (local_v + 0.5)),
                    12.0 * (0.5 + c.noise(0.02)))
    tint_w = warmth[ri, ci]
    tint = (1.0, 0.8 + 0.15 * tint_w, 0.5 + 0.45 * tint_w)
    glass = pane * (1.0 - mullion)
    c.paint(0.0, (1, 1, 1), glass)
    c.add(room, tint, glass)
    c.paint(2.5, (1, 1, 1), pane * mullion)

    # spill below lit windows
    below = local_v - 0.33
    spill = np.where(lit[ri, ci] & inside & (below > 0) & (np.abs(local_u) < 0.35),
                     level[ri, ci] * 0.002 * np.exp(-below * 6.0), 0.0)
    c.add(spill, WARM)

    # bare bulb in one lit window
    lit_cells = np.argwhere(lit)
    r, k = lit_cells[len(lit_cells) // 2]
    light(c, left + (k + 0.5) * pitch_u + 0.02, top + (r + 0.5) * pitch_v - 0.03,
          0.004, c.peak, WARM, glow=0.5)


def street_lamps(c):
    grain = c.fractal([0.002, 0.007, 0.025])

    # sky and skyline
    c.add(14.0 * (0.7 + 0.6 * c.fractal([0.06, 0.2])) * (1.0 + c.v), NIGHT_SKY)
    block = 0.07
    heights = 0.22 + 0.25 * c.rng.random(40)
    skyline = heights[np.clip(((c.u + 1.4) / block).astype(np.int64), 0, 39)]
    building = (c.v > skyline) & (c.v < 0.62)
    c.paint(c.floor * 1.2, (1, 1, 1), building * 1.0)
    c.add(c.floor * 0.8 * grain, (1.0, 0.9, 0.8), building)
    windows = (c.noise(0.012) > 0.8) & building
    c.add(90.0, WARM, windows)

    # pavement
    ground = c.v >= 0.62
    c.paint(c.floor * 1.5, (1, 1, 1), ground * 1.0)
    c.add(c.floor * 1.5 * grain, (1, 1, 1), ground)

    # lamps with posts and pools
    lamps = [(-0.72, 0.18, 0.009, SODIUM, 0.95, 0.18),
             (-0.38, 0.31, 0.006, SODIUM, 0.80, 0.11),
             (-0.18, 0.38, 0.004, LED, 0.72, 0.07),
             (-0.07, 0.42, 0.003, SODIUM, 0.67, 0.045),
             (0.62, 0.22, 0.008, LED, 0.90, 0.16),
             (0.31, 0.34, 0.005, SODIUM, 0.76, 0.09)]
    for center_u, center_v, radius, tint, foot_v, pool in lamps:
        post = box(c, center_u, (center_v + foot_v) / 2, radius * 0.35, (foot_v - center_v) / 2)
        c.paint(c.floor * 1.4, (1, 1, 1), post)
        spread = np.exp(-((c.u - center_u) / pool) ** 2 - ((c.v - foot_v) / (pool * 0.4)) ** 2)
        c.add(2500.0 * (radius / 0.009) * spread * (0.6 + 0.8 * grain), tint, ground)
        light(c, center_u, center_v, radius, c.peak, tint)


def night_road_static(c):
    grain = c.fractal([0.0025, 0.008, 0.03])
    horizon, vanish_u = 0.42, 0.05

    # sky, trees, verge
    c.add(10.0 + 30.0 * np.exp(-((c.v - horizon) / 0.05) ** 2), NIGHT_SKY)
    tree_top = horizon - 0.06 - 0.14 * c.fractal([0.02, 0.06, 0.2])
    trees = c.v > tree_top
    c.paint(c.floor * (0.7 + 1.0 * c.fractal([0.003, 0.01])), FOLIAGE, trees * 1.0)

    depth = np.clip((c.v - horizon) / (1.0 - horizon), 0.0, 1.0)
    half_width = 0.8 * depth
    lateral = (c.u - vanish_u) / np.maximum(half_width, 1e-6)
    road = (c.v > horizon) & (np.abs(lateral) < 1.0)
    c.paint(c.floor * 1.3 * (0.5 + grain), (1, 1, 1), road * 1.0)

    # own low beam and markings
    beam = 500.0 * depth ** 3 * np.exp(-(lateral / 0.9) ** 2)
    c.add(beam * (0.6 + 0.8 * grain), (1.0, 0.97, 0.9), road)
    dash = ((2.5 / np.maximum(depth, 0.02)) % 1.0) < 0.5
    centre_line = road & (np.abs(lateral) < 0.025) & dash
    edge_line = road & (np.abs(np.abs(lateral) - 0.94) < 0.02)
    c.add(25.0 + 3500.0 * depth ** 3, (1, 1, 1), centre_line | edge_line)

    # car ahead with tail lights
    ahead_depth = 0.13
    ahead_u = vanish_u + 0.45 * 0.8 * ahead_depth
    ahead_v = horizon + ahead_depth * (1.0 - horizon)
    c.paint(c.floor * 2.0, (1, 1, 1), box(c, ahead_u, ahead_v - 0.012, 0.03, 0.014))
    for side in (-1, 1):
        light(c, ahead_u + side * 0.022, ahead_v - 0.016, 0.0035, 4.0e4, (1.0, 0.06, 0.04))
    return dict(grain=grain, road=road, horizon=horizon, vanish_u=vanish_u)


def oncoming_car(c, road, near, level=1.0, glow=1.5):
    """Oncoming car on the left lane, near = 0 at the horizon, 1 at the bottom edge."""
    car_u = road["vanish_u"] - 0.5 * 0.8 * near
    car_v = road["horizon"] + near * (1.0 - road["horizon"])
    separation = 0.22 * 0.8 * near
    lit_road = road["road"] & (c.v > car_v)
    wash = 1800.0 * np.exp(-((c.u - car_u) / (0.2 + (c.v - car_v))) ** 2 - (c.v - car_v) / 0.12)
    c.add(level * wash * (0.6 + 0.8 * road["grain"]), LED, lit_road)
    c.paint(c.floor * 3.0, (1, 1, 1), box(c, car_u, car_v - 0.015, separation * 0.75, 0.02))
    for side in (-1, 1):
        light(c, car_u + side * separation / 2, car_v - 0.012, 0.006, level * c.peak, LED, glow=glow)


def night_road(c):
    road = night_road_static(c)

    # oncoming car moves closer in frame 1
    oncoming_car(c, road, 0.2 + 0.01 * c.frame)


def dark_foliage(c):
    # dusk sky with a glare near the horizon
    sky_level = 8.0e4 + 2.4e5 * np.clip(c.v / 0.7, 0.0, 1.0) ** 2
    sky_tint = (1.0, 0.85 + 0.1 * (1.0 - c.v), 0.75 + 0.4 * (1.0 - c.v))
    c.add(sky_level * (0.9 + 0.2 * c.fractal([0.05, 0.15])), sky_tint)
    glare = np.exp(-(np.hypot(c.u - 0.42, c.v - 0.63) / 0.05) ** 2)
    c.add((c.peak - 3.2e5) * glare, (1.0, 0.9, 0.7))

    # canopy with gaps to the sky
    density = c.fractal([0.008, 0.025, 0.08]) + 1.4 * (c.v - 0.25)
    canopy = coverage((0.47 - density) * 0.05, c.pixel * 0.5 + 0.0005)
    leaf = c.fractal([0.0022, 0.006])
    leaves = c.floor * (0.8 + 14.0 * leaf ** 3) * (0.7 + 0.6 * c.fractal([0.03, 0.1]))
    c.paint(leaves, FOLIAGE, canopy)

    # branches and undergrowth
    branch = np.abs(c.fractal([0.02, 0.06], scale_u=0.3) - 0.5) < 0.012
    c.paint(c.floor * 0.7, (0.8, 0.7, 0.6), branch * canopy)
    under = c.v > 0.78
    c.paint(c.floor * (0.5 + 1.2 * c.fractal([0.003, 0.012])), FOLIAGE, under * 1.0)


def tunnel_exit(c):
    grain = c.fractal([0.0025, 0.008, 0.03])
    center_u, center_v = 0.0, 0.45
    half_u, half_v = 0.17, 0.12
    du, dv = c.u - center_u, c.v - center_v
    nearness = np.maximum(np.abs(du) / half_u, np.abs(dv) / half_v)
    opening = coverage((nearness - 1.0) * half_v, c.pixel)

    # daylight beyond the exit
    sky = c.v < center_v - 0.02
    hills = 6.0e4 * (0.6 + 0.8 * c.fractal([0.004, 0.015, 0.05]))
    outside = np.where(sky, c.peak * (0.85 + 0.15 * c.fractal([0.03, 0.1])), hills)
    tree = (c.v > center_v - 0.05) & (c.v < center_v) & (c.noise(0.01) > 0.6)
    outside = np.where(tree, 1.5e4 * (0.5 + grain), outside)

    # tunnel walls lit by ceiling lamps
    wall = 35.0 * (0.5 + grain) / np.maximum(nearness, 1.0) ** 0.5
    ceiling = (dv < 0) & (np.abs(du) / half_u < np.abs(dv) / half_v)
    floor_zone = (dv > 0) & (np.abs(du) / half_u < np.abs(dv) / half_v)
    wall = np.where(floor_zone, 0.5 * wall, wall)
    tiles = ((np.abs(du) / np.maximum(nearness, 1.0)) % 0.02) < 0.002
    wall = np.where(tiles & ~ceiling & ~floor_zone, 0.6 * wall, wall)
    c.add(wall, (0.9, 0.95, 1.0))
    for k in range(1, 7):
        depth = 1.35 ** k
        lamp_v = center_v - half_v * depth
        if lamp_v < 0.0:
            break
        c.add(3.0e4 * np.exp(-((du / (0.02 * depth)) ** 2 + ((c.v - lamp_v) / (0.004 * depth)) ** 2)),
              SODIUM)
        pool = np.exp(-(np.hypot(du, c.v - lamp_v) / (0.08 * depth)) ** 2)
        c.add(120.0 * pool * (0.5 + grain), SODIUM, ~ceiling)

    c.paint(outside, (0.95, 1.0, 1.08), opening)

    # dashboard edge
    dash = coverage((0.93 - c.v) + 0.02 * np.cos(c.u * 3.0), c.pixel)
    c.paint(c.floor * (0.6 + 0.8 * c.fractal([0.002, 0.006])), (1, 1, 1), dash)


def inspection(c):
    grain = c.fractal([0.0025, 0.008, 0.03])
    brushed = c.fractal([0.002, 0.006], scale_u=0.08)

    # fixture and belt
    c.add(c.floor * (0.5 + grain), (0.9, 0.95, 1.0))
    belt = box(c, 0.0, 0.58, 1.5, 0.27)
    slats = ((c.u * 25.0) % 1.0) < 0.06
    c.paint(np.where(slats, 15.0, 45.0) * (0.6 + 0.8 * c.fractal([0.0015, 0.005])), (1, 1, 1), belt)

    # cylinder with specular line
    across = (c.v - 0.44) / 0.08
    cylinder = box(c, -0.05, 0.44, 0.5, 0.08)
    normal = np.sqrt(np.clip(1.0 - across ** 2, 0.0, 1.0))
    metal = (900.0 * normal * (0.7 + 0.6 * brushed)
             + c.peak * np.exp(-((across - 0.35) / 0.03) ** 2) * (0.7 + 0.3 * brushed)
             + 0.2 * c.peak * np.exp(-((across + 0.6) / 0.02) ** 2))
    c.paint(metal, (0.95, 0.97, 1.0), cylinder)

    # plate with holes and a ring-light reflection
    plate = box(c, 0.05, 0.69, 0.45, 0.1)
    c.paint(2500.0 * (0.6 + 0.8 * brushed), (0.97, 0.97, 1.0), plate)
    for k in range(4):
        hole = coverage(np.hypot(c.u - (-0.25 + 0.2 * k), c.v - 0.71) - 0.025, c.pixel)
        c.paint(c.floor * (0.6 + 0.8 * grain), (1, 1, 1), hole * plate)
    ring = np.hypot((c.u - 0.3) / 0.08, (c.v - 0.66) / 0.03)
    c.add(2.5e5 * np.exp(-((ring - 1.0) / 0.06) ** 2), (1, 1, 1), plate)

    # glints on the plate edge
    for k in range(5):
        light(c, -0.35 + 0.17 * k, 0.592, 0.0022, 0.9 * c.peak, (1, 1, 1), glow=0.6)


SCENES = {
    "lit_windows": lit_windows,
    "street_lamps": street_lamps,
    "night_road": night_road,
    "dark_foliage": dark_foliage,
    "tunnel_exit": tunnel_exit,
    "inspection": inspection,
}


# SENSOR

def radiance(entry, width, height, frame):
    canvas = Canvas(entry, width, height, frame)
    SCENES[entry["name"]](canvas)
    return np.maximum(canvas.image, 0.0).transpose(1, 2, 0)


def mosaic(rgb):
    height, width, _ = rgb.shape
    site = np.ones((height, width), dtype=np.int64)
    site[0::2, 0::2] = 0
    site[1::2, 1::2] = 2
    return np.take_along_axis(rgb, site[..., None], axis=2)[..., 0]


def compand(linear, curve, raw_range):
    knees = [0] + list(curve["knees"]) + [4096]
    shifts = curve["shifts"]
    bases = [0]
    for i in range(4):
        bases.append(bases[-1] + ((knees[i + 1] - knees[i]) << shifts[i]))
    raw = np.zeros(linear.shape)
    for i in range(4):
        inside = (linear >= bases[i]) & (linear < bases[i + 1])
        raw[inside] = knees[i] + (linear[inside] - bases[i]) / (1 << shifts[i])
    raw[linear >= bases[4]] = 4095
    return np.clip(np.floor(raw + 0.5), raw_range[0], raw_range[1]).astype(np.uint16)


def sensor_frame(catalog, entry, width, height, frame):
    return sensor_raw(catalog, radiance(entry, width, height, frame), entry["seed"], frame)


def sensor_raw(catalog, image, seed, frame):
    height, width, _ = image.shape
    linear = mosaic(image)

    noise = catalog["noise"]
    rng = np.random.default_rng([seed, 1, frame])
    sigma = np.sqrt(noise["read_dn"] ** 2 + noise["shot_dn_per_dn"] * linear)
    linear = linear + sigma * rng.standard_normal(linear.shape)

    raw = compand(linear, catalog["decompand"], catalog["raw_range"])

    # fixed defects, the same in every frame
    defects = catalog["defects_per_megapixel"]
    rng = np.random.default_rng([seed, 2])
    pixels = width * height / 1e6
    hot = rng.integers(0, width * height, int(round(defects["hot"] * pixels)))
    dead = rng.integers(0, width * height, int(round(defects["dead"] * pixels)))
    flat = raw.reshape(-1)
    flat[hot] = rng.integers(2800, 4000, hot.size)
    flat[dead] = catalog["raw_range"][0]
    return raw


def generate(name, width, height, catalog=None):
    catalog = catalog or load_catalog()
    entry = scene_entry(catalog, name)
    return np.stack([sensor_frame(catalog, entry, width, height, frame) for frame in range(FRAMES)])


def scene_names(catalog=None):
    catalog = catalog or load_catalog()
    return [entry["name"] for entry in catalog["scenes"]]


def dynamic_range(name, width, height, catalog=None):
    catalog = catalog or load_catalog()
    image = radiance(scene_entry(catalog, name), width, height, 0)
    green = image[..., 1]
    dark = np.percentile(green, 1.0)
    bright = np.percentile(green, 99.99)
    return dark, bright, 20.0 * np.log10(bright / dark)


# SEQUENCES

def load_sequences(path=SEQUENCES):
    return json.loads(Path(path).read_text())


def sequence_entry(sequences, name):
    for entry in sequences["sequences"]:
        if entry["name"] == name:
            return entry
    raise KeyError(f"no sequence named {name!r} in {SEQUENCES.name}")


def sequence_names(sequences=None):
    sequences = sequences or load_sequences()
    return [entry["name"] for entry in sequences["sequences"]]


def keyframe(keys, frame):
    """Values of [frame, value, ...] keys at frame, linear between keys and held beyond them."""
    frames = [key[0] for key in keys]
    return [float(np.interp(frame, frames, [key[i] for key in keys])) for i in range(1, len(keys[0]))]


def step(steps, frame):
    value = steps[0][1]
    for start, level in steps:
        if frame >= start:
            value = level
    return value


class Sequence:
    # The static picture is drawn once and each frame adds only what moves,
    # so a full-size sequence costs little more than its sensor noise. A
    # longer run than the description's holds its last keys.
    def __init__(self, name, width, height, catalog=None, sequences=None, frames=None):
        self.catalog = catalog or load_catalog()
        self.entry = sequence_entry(sequences or load_sequences(), name)
        self.scene = scene_entry(self.catalog, self.entry["scene"])
        self.frames = frames or self.entry["frames"]

        self.canvas = Canvas(self.scene, width, height, 0)
        kind = self.entry["kind"]
        if kind == "oncoming":
            if self.scene["name"] != "night_road":
                raise ValueError("an oncoming car needs the night_road scene")
            self.road = night_road_static(self.canvas)
        elif kind == "gain":
            SCENES[self.scene["name"]](self.canvas)
        else:
            raise ValueError(f"unknown sequence kind {kind!r}")
        self.static = self.canvas.image.copy()

    def __len__(self):
        return self.frames

    def radiance(self, frame):
        if not 0 <= frame < self.frames:
            raise IndexError(f"frame {frame} outside 0 .. {self.frames - 1}")
        if self.entry["kind"] == "gain":
            image = self.static * step(self.entry["gain"], frame)
        else:
            near, level = keyframe(self.entry["oncoming"], frame)
            self.canvas.image = self.static.copy()
            if level > 0.0:
                oncoming_car(self.canvas, self.road, near, level, self.entry["glow"])
            image = self.canvas.image
        return np.maximum(image, 0.0).transpose(1, 2, 0)

    def raw(self, frame):
        return sensor_raw(self.catalog, self.radiance(frame), self.entry["seed"], frame)

    def __iter__(self):
        return (self.raw(frame) for frame in range(self.frames))


def main():
    parser = argparse.ArgumentParser(description="Draw the synthetic HDR scenes as 12-bit RGGB raw.")
    parser.add_argument("--size", default="1920x1080", help="WIDTHxHEIGHT")
    parser.add_argument("--scene", action="append", help="scene name (default: all)")
    parser.add_argument("--sequence", action="append", help="draw this sequence instead of the scenes")
    parser.add_argument("--out", type=Path, help="write NAME_WxH.raw (uint16 LE, frame-major)")
    parser.add_argument("--stats", action="store_true", help="print the dynamic range of each scene")
    args = parser.parse_args()

    width, height = (int(n) for n in args.size.lower().split("x"))
    catalog = load_catalog()
    for name in args.sequence or []:
        sequence = Sequence(name, width, height, catalog)
        raw = np.stack(list(sequence))
        print(f"{name:14s} {width}x{height} {len(sequence)} frames raw {int(raw.min())}..{int(raw.max())}")
        if args.out:
            args.out.mkdir(parents=True, exist_ok=True)
            raw.astype("<u2").tofile(args.out / f"{name}_{width}x{height}.raw")
    if args.sequence:
        return 0
    names = args.scene or scene_names(catalog)
    for name in names:
        raw = generate(name, width, height, catalog)
        line = f"{name:14s} {width}x{height} raw {int(raw.min())}..{int(raw.max())}"
        if args.stats:
            dark, bright, span = dynamic_range(name, width, height, catalog)
            line += f"  dark {dark:.1f} DN  bright {bright:.0f} DN  span {span:.1f} dB"
        if args.out:
            args.out.mkdir(parents=True, exist_ok=True)
            raw.astype("<u2").tofile(args.out / f"{name}_{width}x{height}.raw")
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
