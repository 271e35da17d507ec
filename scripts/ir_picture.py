#!/usr/bin/env python3
"""Static IR drop map of both rails, with the macros and the feed points, from a sign-off run's ir folder."""

import argparse
import csv
import fnmatch
import json
import struct
import tomllib
import zlib

import numpy

SCALE = 3
SUPPLY = 0.7
LIMIT_PCT = 3.0

# Colour map stops: drop as a fraction of the limit
STOPS = [(0.0, (20, 30, 110)), (0.35, (0, 150, 200)), (0.6, (60, 190, 60)), (0.8, (250, 220, 0)),
         (1.0, (230, 40, 20)), (1.3, (255, 255, 255))]

# Digits, capitals and signs, five rows of three pixels
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "-": "000000111000000", ",": "000000000010100",
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "111100111001111", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111",
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), STOPS[-1][0])
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def text(image, x, y, string, size=3, rgb=(255, 255, 255)):
    for char in string.upper():
        bits = FONT[char]
        for row in range(5):
            for column in range(3):
                if bits[row * 3 + column] == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = rgb
        x += 4 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def macro_boxes(floorplan, lef_sizes):
    boxes = []
    for macro in floorplan["macros"]:
        width, height = lef_sizes[macro["master"]]
        boxes.append((macro["pattern"], macro["x"], macro["y"], width, height))
    return boxes


def panel(net, ir_folder, floorplan, sources, boxes):
    die_w, die_h = floorplan["die"][2], floorplan["die"][3]
    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    drop = numpy.full((height, width), numpy.nan)
    macro_drop = {}
    supply = SUPPLY if net == "VDD" else 0.0
    for row in csv.DictReader(open(f"{ir_folder}/{net}.voltage.csv")):
        value = abs(supply - float(row["Voltage"])) / SUPPLY * 100
        x, y = float(row["X location"]), float(row["Y location"])
        name = row["Instance"].replace("\\", "")
        for pattern, *_ in boxes:
            if fnmatch.fnmatchcase(name, pattern):
                macro_drop[pattern] = max(macro_drop.get(pattern, 0.0), value)
        column, line = int(x * SCALE), height - 1 - int(y * SCALE)
        if 0 <= column < width and 0 <= line < height:
            old = drop[line, column]
            drop[line, column] = value if numpy.isnan(old) else max(old, value)

    # Empty pixels take their neighbours' worst value, a few times over
    for _ in range(3):
        padded = numpy.pad(drop, 1, constant_values=numpy.nan)
        stack = numpy.stack([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        neighbour = numpy.where(numpy.all(numpy.isnan(stack), axis=0), numpy.nan, numpy.nanmax(
            numpy.where(numpy.isnan(stack), -1.0, stack), axis=0))
        drop = numpy.where(numpy.isnan(drop), neighbour, drop)

    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:] = (40, 40, 40)
    table = numpy.array([colour(i / 255 * STOPS[-1][0]) for i in range(256)], dtype=numpy.uint8)
    known = ~numpy.isnan(drop)
    index = numpy.clip(numpy.nan_to_num(drop) / LIMIT_PCT / STOPS[-1][0] * 255, 0, 255).astype(int)
    image[known] = table[index[known]]

    # Macros: filled with their own worst drop, outlined
    for pattern, x, y, w, h in boxes:
        x0, x1 = int(x * SCALE), int((x + w) * SCALE)
        y0, y1 = height - 1 - int((y + h) * SCALE), height - 1 - int(y * SCALE)
        image[y0:y1, x0:x1] = colour(macro_drop.get(pattern, 0.0) / LIMIT_PCT)
        image[y0:y1, [x0, x1 - 1]] = (255, 255, 255)
        image[[y0, y1 - 1], x0:x1] = (255, 255, 255)

    # Feed points
    for _, x, y in sources[net]:
        column, line = int(x * SCALE), height - 1 - int(y * SCALE)
        if 0 <= column < width and 0 <= line < height:
            image[line, column] = (0, 0, 0)
    worst = numpy.nanmax(drop)
    worst = max(worst, max(macro_drop.values(), default=0.0))
    return image, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the run")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--title", required=True, help="the run, as the picture's title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floorplan = json.load(open(args.floorplan))
    sources = tomllib.load(open(args.config, "rb"))["power"]["sources"]
    lef_sizes = {}
    for path in args.lef:
        name = path.rsplit("/", 1)[-1].removesuffix(".lef")
        for line in open(path):
            if line.strip().startswith("SIZE"):
                parts = line.split()
                lef_sizes[name] = (float(parts[1]), float(parts[3]))
                break
    boxes = macro_boxes(floorplan, lef_sizes)

    panels = []
    for net in ("VDD", "VSS"):
        image, worst = panel(net, args.ir, floorplan, sources, boxes)
        header = numpy.full((40, image.shape[1], 3), 255, dtype=numpy.uint8)
        text(header, 8, 10, f"{net} {worst:.2f}%", rgb=(0, 0, 0))
        panels.append(numpy.vstack([header, image]))
    gap = numpy.full((panels[0].shape[0], 12, 3), 255, dtype=numpy.uint8)
    picture = numpy.hstack([panels[0], gap, panels[1]])
    title = numpy.full((40, picture.shape[1], 3), 255, dtype=numpy.uint8)
    text(title, 8, 10, args.title, rgb=(0, 0, 0))
    picture = numpy.vstack([title, picture])

    # Scale: 0 to 3.9% of the supply, ticks every 1%
    bar = numpy.full((60, picture.shape[1], 3), 255, dtype=numpy.uint8)
    span = picture.shape[1] - 40
    for column in range(span):
        bar[8:26, 20 + column] = colour(column / span * STOPS[-1][0])
    for percent in range(4):
        column = 20 + int(percent / LIMIT_PCT / STOPS[-1][0] * span)
        bar[26:32, column] = (0, 0, 0)
        text(bar, max(column - 6, 0), 36, f"{percent}%", rgb=(0, 0, 0))
    write_png(args.out, numpy.vstack([picture, bar]))


if __name__ == "__main__":
    main()
