#!/usr/bin/env python3
"""Writes the [power.sources] table of signoff/hdrf_top.common.toml from the bump plan."""

import argparse
import sys

# Outline and TSV keep-out of the frozen floorplan, in um
DIE_WIDTH = 696.816
DIE_HEIGHT = 317.520
KEEPOUT = (278.748, 0.0, 418.068, 52.920)

# Bumps: one VDD and one VSS bump every 50 um each way, VSS offset by 22 um in x and 25 um in y,
# so that each pad covers three straps of its net
BUMP_PITCH = 50.0
BUMP_ORIGIN = {"VDD": (35.0, 25.0), "VSS": (57.0, 50.0)}
PAD = 16.0

# M9 straps of the top's grid: first VDD strap centre, pitch, and VSS beside VDD
STRAP_FIRST = {"VDD": 10.12, "VSS": 13.245}
STRAP_PITCH = 6.25
STRAP_WIDTH = 1.96

# Feed points along each strap under a pad, as the pad's via array joins them
POINT_STEP = 4.0


def straps(net):
    x = STRAP_FIRST[net]
    while x + STRAP_WIDTH / 2 <= DIE_WIDTH:
        yield x
        x += STRAP_PITCH


def overlaps_keepout(x0, y0, x1, y1):
    kx0, ky0, kx1, ky1 = KEEPOUT
    return x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0


def bump_points(net, bx, by):
    half = PAD / 2
    points = []
    for sx in straps(net):
        if abs(sx - bx) > half:
            continue
        steps = int(PAD / POINT_STEP)
        for step in range(steps + 1):
            points.append((round(sx, 3), round(by - half + step * POINT_STEP, 3)))
    return points


def bumps(net):
    ox, oy = BUMP_ORIGIN[net]
    half = PAD / 2
    y = oy
    while y + half <= DIE_HEIGHT:
        x = ox
        while x + half <= DIE_WIDTH:
            if x - half >= 0 and y - half >= 0 and not overlaps_keepout(x - half, y - half, x + half, y + half):
                yield x, y
            x += BUMP_PITCH
        y += BUMP_PITCH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", action="store_true", help="print the bump and point counts only")
    args = parser.parse_args()

    lines = ["[power.sources]"]
    for net in ("VDD", "VSS"):
        rows = []
        total = 0
        for bx, by in bumps(net):
            points = bump_points(net, bx, by)
            if not points:
                sys.exit(f"bump {net} at ({bx}, {by}) has no strap under its pad")
            total += len(points)
            rows.append("  " + ", ".join(f'["M9", {x}, {y}]' for x, y in points) + ",")
        if args.count:
            print(f"{net}: {len(rows)} bumps, {total} points")
            continue
        lines.append(f"{net} = [")
        lines.extend(rows)
        lines.append("]")
    if not args.count:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
