#!/usr/bin/env python3
"""Draws the global route's congestion maps (M4, M6, worst layer) as one PNG.

Colours run from blue (empty) through green and yellow to red at full
capacity, magenta marks a gcell over its capacity, and grey a tile.
"""

import struct
import sys
import zlib

STOPS = [
    (0.0, (20, 30, 90)),
    (0.5, (40, 160, 70)),
    (0.8, (230, 210, 40)),
    (1.0, (220, 40, 30)),
]
OVER = (230, 0, 230)
BLOCKED = (150, 150, 150)
GAP = 6


def colour(ratio):
    if ratio < 0:
        return BLOCKED
    if ratio > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_maps(path):
    maps = {}
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 3 or header[0] != "gcells":
            raise ValueError(f"{path}: no gcells header")
        columns, rows = int(header[1]), int(header[2])
        name = None
        for line in handle:
            words = line.split()
            if words and words[0] == "layer":
                name = words[1]
                maps[name] = []
            elif words:
                values = [float(word) for word in words]
                if name is None or len(values) != columns:
                    raise ValueError(f"{path}: bad row under {name}")
                maps[name].append(values)
    for name, matrix in maps.items():
        if len(matrix) != rows:
            raise ValueError(f"{path}: {name} has {len(matrix)} rows, not {rows}")
    return columns, maps


def write_png(path, width, pixel_rows):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixel_rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, len(pixel_rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py MAP PNG")
    columns, maps = read_maps(sys.argv[1])
    pixel_rows = []
    for name in ("M4", "M6", "worst"):
        if name not in maps:
            sys.exit(f"congestion_map: no {name} map in {sys.argv[1]}")
        if pixel_rows:
            pixel_rows.extend([[(255, 255, 255)] * columns] * GAP)
        pixel_rows.extend([colour(value) for value in row] for row in maps[name])
    write_png(sys.argv[2], columns, pixel_rows)


if __name__ == "__main__":
    main()
