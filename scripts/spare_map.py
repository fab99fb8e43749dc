#!/usr/bin/env python3
"""Spare-cell clusters of a placed DEF over its macros, as a PNG.

spare_map.py DEF LEFS_LIST OUT_PNG
"""
import re
import sys

import numpy

from congestion_map import read_macros, write_png


def read_spares(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"- (spare_\d+_\d+)_\S+ \S+\s*(?:\+ \w+ )*\+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \)"
    clusters = {}
    for cluster, x, y in re.findall(pattern, text):
        clusters.setdefault(cluster, []).append((float(x) / units, float(y) / units))
    return clusters


def main():
    def_path, lef_list, out_png = sys.argv[1:4]
    die, macros = read_macros(def_path, lef_list)
    clusters = read_spares(def_path)
    if not clusters:
        sys.exit(f"spare_map: no spare cells in {def_path}")
    scale = 1600.0 / (die[2] - die[0])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = (40, 40, 40)
    for x, y, w, h in macros:
        x0, y0 = int((x - die[0]) * scale), int((y - die[1]) * scale)
        pixels[y0:int(y0 + h * scale), x0:int(x0 + w * scale)] = (120, 120, 120)

    # each cluster as a square of 12 um, far larger than its 6 um by 0.5 um, so that it shows at this scale
    half = int(6 * scale)
    for points in clusters.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        column, row = int((x - die[0]) * scale), int((y - die[1]) * scale)
        pixels[max(0, row - half):row + half, max(0, column - half):column + half] = (255, 40, 200)
    write_png(out_png, pixels)
    print(f"spare_map: {len(clusters)} clusters in {out_png}")


if __name__ == "__main__":
    main()
