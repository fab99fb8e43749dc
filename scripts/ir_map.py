#!/usr/bin/env python3
"""usage: ir_map.py NET.voltage.csv NOMINAL_VOLTS OUT.png [WIDTH_PIXELS [FULL_SCALE_MV]]"""
import csv
import struct
import sys
import zlib

import numpy


def read_pins(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as table:
        rows = csv.DictReader(table)
        for name in ("X location", "Y location", "Voltage"):
            if name not in (rows.fieldnames or []):
                sys.exit(f"ir_map: {path} has no column '{name}'")
        for row in rows:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"ir_map: {path} holds no pins")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def colour(scale):
    # blue, cyan, green, yellow, red
    stops = numpy.array([[20, 20, 120], [0, 160, 220], [40, 200, 60], [240, 220, 0], [220, 20, 20]], dtype=float)
    position = numpy.clip(scale, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(stops) - 1)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[high] * part).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                    + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__)
    table, nominal, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    width = int(sys.argv[4]) if len(sys.argv) >= 5 else 800
    full_scale = float(sys.argv[5]) / 1000 if len(sys.argv) == 6 else None
    xs, ys, volts = read_pins(table)

    # drop from the nominal supply: VDD pins sit below it, VSS pins above 0
    drop = nominal - volts if numpy.median(volts) > nominal / 2 else volts
    x0, x1, y0, y1 = xs.min(), xs.max(), ys.min(), ys.max()
    height = max(1, int(round(width * (y1 - y0) / max(x1 - x0, 1e-9))))
    column = numpy.minimum(((xs - x0) / max(x1 - x0, 1e-9) * width).astype(int), width - 1)
    row = numpy.minimum(((y1 - ys) / max(y1 - y0, 1e-9) * height).astype(int), height - 1)
    worst = numpy.full((height, width), numpy.nan)
    order = numpy.argsort(drop)
    worst[row[order], column[order]] = drop[order]

    # a fixed full scale lets two runs' maps be compared colour for colour
    largest = full_scale if full_scale else float(numpy.nanmax(worst))
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    known = ~numpy.isnan(worst)
    pixels[known] = colour(worst[known] / largest if largest > 0 else worst[known] * 0)
    write_png(out, pixels)

    at = int(numpy.argmax(drop))
    print(f"ir_map: {table}: worst drop {1000 * drop[at]:.1f} mV ({100 * drop[at] / nominal:.2f}% of {nominal} V) "
          f"at ({xs[at]:.1f}, {ys[at]:.1f}) um, {len(volts)} pins, map {width} x {height}, red at {1000 * largest:.1f} mV, "
          f"in {out}")


if __name__ == "__main__":
    main()
