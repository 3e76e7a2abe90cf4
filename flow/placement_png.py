#!/usr/bin/env python3
import csv
import struct
import sys
import zlib

SCALE = 4
WIDTH, HEIGHT = 127, 96

COLORS = {
    "core": (150, 150, 150),
    "g_camera[1].g_live.u_core.": (95, 95, 95),
    "g_camera[0].g_live.u_rx.": (40, 90, 220),
    "g_camera[1].g_live.u_rx.": (40, 190, 220),
    "g_camera[0].g_live.u_video.": (40, 170, 60),
    "g_camera[1].g_live.u_video.": (120, 200, 60),
    "host": (230, 140, 30),
    "DP16KD": (200, 30, 30),
    "MULT18X18D": (150, 50, 170),
    "TRELLIS_IO": (0, 0, 0),
}
HOST = ("u_spi.", "u_regs.", "u_i2c.", "u_reset.", "g_monitor[")


def color_of(kind, name):
    if kind in COLORS:
        return COLORS[kind]
    for prefix, color in COLORS.items():
        if prefix.endswith(".") and name.startswith(prefix):
            return color
    if name.startswith(HOST):
        return COLORS["host"]
    return COLORS["core"]


def write_png(path, pixels):
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(source, target):
    tiles = {}
    with open(source) as handle:
        for row in csv.DictReader(handle):
            key = (int(row["x"]), int(row["y"]))
            color = color_of(row["type"], row["name"])
            # Hard blocks and shell cells win over core cells in a shared tile.
            if key not in tiles or tiles[key] in (COLORS["core"], COLORS["g_camera[1].g_live.u_core."]):
                tiles[key] = color
    if not tiles:
        sys.exit(f"placement_png: no placed cells in {source}")
    pixels = [[(255, 255, 255)] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), color in tiles.items():
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = color
    write_png(target, pixels)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py PLACEMENT_CSV OUT_PNG")
    main(sys.argv[1], sys.argv[2])
