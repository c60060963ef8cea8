#!/usr/bin/env python3
"""Static drop map of one supply net as a PNG, from the voltage file of analyze_power_grid.

usage: ir_map.py VOLTAGE_CSV BUMPS_CSV NET SUPPLY_VOLTS DIE_WIDTH DIE_HEIGHT OUT_PNG [LIMIT_PCT [BLOCKS_CSV]]
"""
import csv
import struct
import sys
import zlib

import numpy

SCALE = 3  # pixels a micron

# blue (no drop) over green and yellow to red (the limit and above)
STOPS = [(0.0, (40, 60, 160)), (0.35, (40, 170, 190)), (0.6, (90, 190, 60)), (0.8, (240, 210, 40)), (1.0, (210, 40, 30))]


def color(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    voltages, bumps, net, supply, die_width, die_height, out = sys.argv[1:8]
    limit = float(sys.argv[8]) if len(sys.argv) > 8 else 1.6
    blocks = {}
    if len(sys.argv) > 9:
        with open(sys.argv[9]) as stream:
            blocks = {row["instance"]: [float(row[key]) for key in ("x0", "y0", "x1", "y1")] for row in csv.DictReader(stream)}
    supply, die_width, die_height = float(supply), float(die_width), float(die_height)
    ground = supply == 0.0
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1

    # worst drop in each pixel, in percent of the supply
    drop = numpy.full((height, width), numpy.nan)
    reference = 0.63 if ground else supply
    block_drop = {}
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            x, y = float(row["X location"]), float(row["Y location"])
            value = abs(float(row["Voltage"]) - supply) / reference * 100
            name = row["Instance"].replace("\\", "")
            if name in blocks:
                block_drop[name] = max(block_drop.get(name, 0.0), value)
                continue
            column, line = int(x * SCALE), height - 1 - int(y * SCALE)
            if 0 <= column < width and 0 <= line < height:
                old = drop[line, column]
                drop[line, column] = value if numpy.isnan(old) else max(old, value)

    # spread each sample over its neighbourhood so that rows of cells read as areas
    filled = numpy.where(numpy.isnan(drop), -1.0, drop)
    for _ in range(2 * SCALE):
        grown = filled.copy()
        for shift_y, shift_x in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            grown = numpy.maximum(grown, numpy.roll(numpy.roll(filled, shift_y, 0), shift_x, 1))
        filled = numpy.where(filled < 0, grown, filled)

    pixels = numpy.full((height, width, 3), 235, dtype=numpy.int32)

    # a block (lane or SRAM) drawn whole in the colour of the worst drop at its pins
    for name, value in block_drop.items():
        x0, y0, x1, y1 = blocks[name]
        pixels[height - 1 - int(y1 * SCALE):height - int(y0 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] = color(value / limit)
        drop[height - 1 - int((y0 + y1) / 2 * SCALE), int((x0 + x1) / 2 * SCALE)] = value

    for line in range(height):
        for column in numpy.nonzero(filled[line] >= 0)[0]:
            pixels[line, column] = color(filled[line, column] / limit)

    # bumps of this net as dark squares, of other nets as grey outlines
    with open(bumps) as stream:
        seen = set()
        for row in csv.DictReader(stream):
            key = (row["net"], row["bump_x"], row["bump_y"])
            if key in seen:
                continue
            seen.add(key)
            x, y = float(row["bump_x"]) * SCALE, height - 1 - float(row["bump_y"]) * SCALE
            half = 3 * SCALE
            x0, x1, y0, y1 = int(x - half), int(x + half), int(y - half), int(y + half)
            if row["net"] == net:
                pixels[max(y0, 0):y1, max(x0, 0):x1] = (20, 20, 20)
            else:
                for line in (y0, y1):
                    if 0 <= line < height:
                        pixels[line, max(x0, 0):x1] = (120, 120, 120)
                for column in (x0, x1):
                    if 0 <= column < width:
                        pixels[max(y0, 0):y1, column] = (120, 120, 120)

    # colour scale along the bottom: 0 to the limit, left to right
    bar = numpy.zeros((4 * SCALE, width, 3), dtype=numpy.int32)
    for column in range(width):
        bar[:, column] = color(column / (width - 1))
    write_png(out, numpy.concatenate([pixels, numpy.full((SCALE, width, 3), 255), bar]))

    worst = numpy.nanmax(drop)
    print(f"{net}: worst drop {worst:.2f}% of {reference:g} V, map {out} (red at {limit}%)")


if __name__ == "__main__":
    main()
