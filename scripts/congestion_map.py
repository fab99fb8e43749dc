#!/usr/bin/env python3
"""Congestion report of the global router over the macros of a DEF, as a PNG.

congestion_map.py CONGESTION_RPT DEF LEFS_LIST OUT_PNG
"""
import re
import struct
import sys
import zlib

import numpy


def read_macros(def_path, lef_list):
    sizes = {}
    with open(lef_list) as handle:
        lefs = handle.read().split()
    for lef in lefs:
        master = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    if words[1] != "BLOCK":
                        master = None
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    pattern = r"- (\S+) (\S+)\s*(?:\+ \w+ )*\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def read_congestion(path):
    boxes = []
    congestion = None
    with open(path) as handle:
        for line in handle:
            found = re.search(r"congestion:(-?\d+)", line)
            if found:
                congestion = int(found.group(1))
            found = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
            if found and congestion is not None:
                boxes.append((*map(float, found.groups()), congestion))
                congestion = None
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    report, def_path, lef_list, out_png = sys.argv[1:5]
    die, macros = read_macros(def_path, lef_list)
    boxes = read_congestion(report)
    scale = 1600.0 / (die[2] - die[0])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    overflow = numpy.zeros((height, width))
    for x0, y0, x1, y1, value in boxes:
        overflow[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] += value
    pixels = numpy.full((height, width, 3), 24, dtype=numpy.uint8)
    for x, y, w, h in macros:
        pixels[int(y * scale):int((y + h) * scale), int(x * scale):int((x + w) * scale)] = (70, 90, 70)

    # one track over is yellow, eight or more red
    level = numpy.clip(overflow / 8.0, 0, 1)
    hot = overflow > 0
    pixels[hot, 0] = 255
    pixels[hot, 1] = (255 * (1 - level[hot])).astype(numpy.uint8)
    pixels[hot, 2] = 0
    write_png(out_png, pixels)
    print(f"congestion_map: {len(boxes)} gcell edges over capacity by {sum(box[4] for box in boxes)} tracks")


if __name__ == "__main__":
    main()
