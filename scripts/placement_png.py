#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small PNG of a placement, coloured by unit
# ============================================================================
"""Draw the cell locations written by dump_placement.py as a PNG.

Each grid tile is a square; its colour is the unit that has the most cells
in it. Only the standard library is used.
"""
import collections
import struct
import sys
import zlib

UNITS = [  # (name fragment, colour)
    ("g_lane[0]", (220, 60, 60)), ("g_lane[1]", (60, 90, 220)),
    ("u_digest_table", (40, 170, 60)), ("u_selector", (230, 160, 30)),
    ("u_egress", (150, 80, 200)), ("u_trace", (30, 180, 190)),
    ("u_host", (120, 120, 40)), ("u_usb_bridge", (120, 120, 40)),
    ("g_port[", (140, 140, 140)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)


def unit_of(name):
    for fragment, colour in UNITS:
        if fragment in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + \
            struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    if not source.endswith(".txt"):
        source = f"{source}/placement.txt"
    tiles = collections.defaultdict(collections.Counter)
    width = height = 0
    for line in open(source):
        x, y, kind, name = line.split(maxsplit=3)
        x, y = int(x), int(y)
        width, height = max(width, x + 1), max(height, y + 1)
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
            continue
        # mapped LUTs carry generated names, so anonymous cells only mark use
        colour = OTHER if name.startswith("$") else unit_of(name)
        tiles[(x, y)][colour] += 1 if colour == OTHER else 4
    if not tiles:
        sys.exit("placement_png: no cells placed")
    scale = 4
    pixels = []
    for y in range(height * scale):
        row = []
        for x in range(width * scale):
            counter = tiles.get((x // scale, y // scale))
            row.append(counter.most_common(1)[0][0] if counter else EMPTY)
        pixels.append(row)
    write_png(target, width * scale, height * scale, pixels)
    print(f"placement_png: {len(tiles)} tiles drawn into {target}")


if __name__ == "__main__":
    main()
