#!/usr/bin/env python3
"""Write the bump feed points of the top's sign-off configuration, for its [power] sources."""
import argparse

BUMP_PITCH = 50.0
FIRST_COLUMN = 26.36
FIRST_ROW = 25.0
M9_PITCH = round(2 * BUMP_PITCH / 15, 3)
ALONG_STRAP = (-6.0, 0.0, 6.0)


def bumps(net, die_width, die_height, pad):
    start = FIRST_COLUMN if net == "VSS" else FIRST_COLUMN + BUMP_PITCH
    columns = []
    x = start
    while x + pad / 2 <= die_width:
        columns.append(x)
        x += 2 * BUMP_PITCH
    rows = []
    y = FIRST_ROW
    while y + pad / 2 <= die_height:
        rows.append(y)
        y += BUMP_PITCH
    return [(x, y) for x in columns for y in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, default=(840.672, 422.82), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pad", type=float, default=20.0)
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in bumps(net, *args.die, args.pad):
            # a 20 um pad covers the M9 strap of its net under its centre and the next one to either side
            points = [(x + dx * M9_PITCH, y + dy) for dx in (-1, 0, 1) for dy in ALONG_STRAP]
            print("  " + ", ".join(f'["M9", {px:.3f}, {py:.1f}]' for px, py in points) + ",")
        print("]")


if __name__ == "__main__":
    main()
