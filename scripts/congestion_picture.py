#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_picture.py : routed wire density map from a DEF
# ------------------------------------------------------------------
"""Usage: congestion_picture.py ROUTED.def OUT.png [TILE_UM]

Each pixel block is one tile. Its colour is the routed signal wire on
M2 to M7 in the tile, over what the tile's tracks can hold (track
pitches read from the DEF's TRACKS statements), from blue (empty) to
red (full). Black marks tiles outside the die and in the notch. The
largest tile figure and the share of tiles above 70% are printed.
"""

import re
import struct
import sys
import zlib

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SCALE = 4


def fail(message):
    print(f"FAIL congestion_picture: {message}")
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    pitches = {}
    wires = []
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        statement = []
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", text)]
                xs, ys = values[0::2], values[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif text.startswith("TRACKS"):
                fields = text.split()
                layer = fields[fields.index("LAYER") + 1]
                pitches.setdefault(layer, {})[fields[1]] = int(fields[fields.index("STEP") + 1])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                statement.append(text)
                if text.endswith(";"):
                    wires.extend(net_segments(" ".join(statement), point))
                    statement = []
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return units, die, pitches, wires


def net_segments(statement, point):
    segments = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
        fields = part.split()
        if not fields or fields[0] not in LAYERS:
            continue
        layer = fields[0]
        last = None
        for x_text, y_text in point.findall(part):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None and (x, y) != last:
                segments.append((layer, last, (x, y)))
            last = (x, y)
    return segments


def colour(value):
    value = max(0.0, min(1.0, value))
    stops = ((0.0, (20, 40, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.splitlines()[0])
    tile_um = float(sys.argv[3]) if len(sys.argv) == 4 else 5.0
    units, die, pitches, wires = read_def(sys.argv[1])
    if not wires:
        fail(f"{sys.argv[1]} holds no routed signal wire on {'-'.join(LAYERS)}")
    missing = [layer for layer in LAYERS if layer not in pitches]
    if missing:
        fail(f"no TRACKS for {', '.join(missing)}")

    tile = int(tile_um * units)
    columns = (die[2] - die[0] + tile - 1) // tile
    rows_count = (die[3] - die[1] + tile - 1) // tile
    used = [[0.0] * columns for _ in range(rows_count)]

    # Wire length per tile, split where a segment crosses tile edges
    for layer, (x1, y1), (x2, y2) in wires:
        if x1 == x2:
            low, high = sorted((y1, y2))
            column = min(columns - 1, (x1 - die[0]) // tile)
            edge = low
            while edge < high:
                row = min(rows_count - 1, (edge - die[1]) // tile)
                stop = min(high, die[1] + (row + 1) * tile)
                used[row][column] += stop - edge
                edge = stop if stop > edge else high
        else:
            low, high = sorted((x1, x2))
            row = min(rows_count - 1, (y1 - die[1]) // tile)
            edge = low
            while edge < high:
                column = min(columns - 1, (edge - die[0]) // tile)
                stop = min(high, die[0] + (column + 1) * tile)
                used[row][column] += stop - edge
                edge = stop if stop > edge else high

    # Capacity: each layer's tracks in one direction, times the tile side
    capacity = 0.0
    for layer in LAYERS:
        step = min(pitches[layer].values())
        capacity += (tile / step) * tile

    notch_x = die[0] + (die[2] - die[0]) / 2
    notch_y = die[1] + (die[3] - die[1]) / 2
    pixels = []
    worst = 0.0
    full = 0
    counted = 0
    for row in range(rows_count - 1, -1, -1):
        line = []
        for column in range(columns):
            x = die[0] + (column + 0.5) * tile
            y = die[1] + (row + 0.5) * tile
            if x > notch_x and y > notch_y:
                rgb = (0, 0, 0)
            else:
                share = used[row][column] / capacity
                worst = max(worst, share)
                full += share > 0.7
                counted += 1
                rgb = colour(share)
            line.extend([rgb] * SCALE)
        pixels.extend([line] * SCALE)
    write_png(sys.argv[2], pixels)
    print(f"CONGESTION tiles {counted} of {tile_um} um, worst {100 * worst:.1f}% of tracks, "
          f"{full} above 70%, picture {sys.argv[2]}")


if __name__ == "__main__":
    main()
