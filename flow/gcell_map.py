#!/usr/bin/env python3
"""Congestion map of the stack channel from flow/gcell_usage.tcl's edge table"""
import csv
import struct
import sys
import zlib

# Colours from white (0 nets) through yellow to red at the router's capacity
CAPACITY = 26
SCALE = 12


def colour(nets):
    level = min(nets / CAPACITY, 1.0)
    if level < 0.5:
        return (255, 255, int(255 * (1 - 2 * level)))
    return (255, int(255 * (2 - 2 * level)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    table, image = sys.argv[1], sys.argv[2]
    rows = list(csv.DictReader(open(table)))
    if not rows:
        sys.exit("gcell_map: no edges in " + table)
    row_count = max(int(row["row"]) for row in rows) + 1
    column_count = max(int(row["column"]) for row in rows) + 1
    width, height = column_count * SCALE, row_count * SCALE
    pixels = [255] * (width * height * 3)

    # Paint each edge as a square, north at the top
    for row in rows:
        r, c, nets = int(row["row"]), int(row["column"]), int(row["nets"])
        red, green, blue = colour(nets)
        for y in range((row_count - 1 - r) * SCALE, (row_count - r) * SCALE):
            for x in range(c * SCALE, (c + 1) * SCALE):
                at = (y * width + x) * 3
                pixels[at:at + 3] = [red, green, blue]
    write_png(image, pixels, width, height)
    worst = max(int(row["nets"]) for row in rows)
    print(f"gcell_map: {column_count} x {row_count} edges, worst {worst} nets, written to {image}")


if __name__ == "__main__":
    main()
