#!/usr/bin/env python3
# =============================================================================
# congestion_map.py  Congestion and density maps from heat-map dumps
# =============================================================================

import argparse
import bisect
import csv
import struct
import sys
import zlib

STRAP_PITCH = 75.6
STRAP_CENTRES = (23.2, 61.0)
STRAP_REACH = 3.6


def read_map(path):
    cells = {}
    with open(path) as dump:
        rows = csv.reader(dump)
        header = next(rows, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"FAIL {path}: header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 5:
                sys.exit(f"FAIL {path}:{number}: unparsed line {row}")
            x0, y0, x1, y1, value = (float(field) for field in row)
            cells[(x0, y0, x1, y1)] = value
    if not cells:
        sys.exit(f"FAIL {path}: no bins")
    return cells


def colour(fraction):
    # Blue at 0, green at 0.5, yellow at 0.8, red at 1 and above
    stops = [(0.0, (20, 40, 160)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = max(0.0, min(1.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def render(cells, path, die, scale_um, full):
    width = int(die[0] / scale_um) + 1
    height = int(die[1] / scale_um) + 1
    pixels = bytearray([255] * width * height * 3)
    for (x0, y0, x1, y1), value in cells.items():
        rgb = colour(value / full)
        for column in range(int(x0 / scale_um), min(width, int(x1 / scale_um) + 1)):
            for row in range(int(y0 / scale_um), min(height, int(y1 / scale_um) + 1)):
                offset = ((height - 1 - row) * width + column) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(path, width, height, pixels)


def near_strap(x0, x1):
    centre = (x0 + x1) / 2
    for strap in STRAP_CENTRES:
        offset = (centre - strap) % STRAP_PITCH
        if min(offset, STRAP_PITCH - offset) <= STRAP_REACH:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--density", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, type=float, default=(3757.92, 1243.62))
    options = parser.parse_args()

    congestion = read_map(options.congestion)
    density = read_map(options.density)
    render(congestion, f"{options.out}/congestion.png", options.die, 2.4, 100.0)
    render(density, f"{options.out}/density.png", options.die, 2.4, 100.0)

    # Only gcells over standard-cell rows count: the SRAMs and their halos
    # read as full or empty.
    with open(options.macros) as listing:
        macros = [[float(field) for field in line.split()] for line in listing if line.strip()]
    if len(macros) != 10:
        sys.exit(f"FAIL {options.macros}: {len(macros)} macros, not 10")

    def in_halo(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        return any(x0 - options.halo <= x <= x1 + options.halo and y0 - options.halo <= y <= y1 + options.halo
                   for x0, y0, x1, y1 in macros)

    density_x = sorted({box[0] for box in density})
    density_y = sorted({box[1] for box in density})
    by_corner = {(box[0], box[1]): value for box, value in density.items()}

    def density_at(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        column = bisect.bisect_right(density_x, x) - 1
        row = bisect.bisect_right(density_y, y) - 1
        if column < 0 or row < 0:
            return None
        return by_corner.get((density_x[column], density_y[row]))

    rows = [(box, value, density_at(box)) for box, value in congestion.items()]
    rows = [row for row in rows if row[2] is not None and not in_halo(row[0])]
    if not rows:
        sys.exit("FAIL no congestion bins over the rows")
    values = sorted(value for _, value, _ in rows)
    count = len(values)
    print(f"gcells over rows {count}, median {values[count // 2]:.1f}%, "
          f"99th percentile {values[int(count * 0.99)]:.1f}%")
    for bound in (80, 90, 100):
        print(f"  at or above {bound:3d}%: {sum(value >= bound for value in values):6d} "
              f"({100 * sum(value >= bound for value in values) / count:.1f}%)")

    # Full gcells by placement density
    rows.sort(key=lambda row: row[2])
    print("full gcells (100%) by placement density, in fifths:")
    for part in range(5):
        group = rows[part * count // 5:(part + 1) * count // 5]
        full = sum(value >= 100 for _, value, _ in group)
        print(f"  density {group[0][2]:5.1f} to {group[-1][2]:5.1f}%: {100 * full / len(group):4.1f}% full")

    # Full gcells by distance from the TopMetal1 straps
    under = [value for box, value, _ in rows if near_strap(box[0], box[2])]
    beside = [value for box, value, _ in rows if not near_strap(box[0], box[2])]
    for label, group in (("under a TopMetal1 strap", under), ("between straps", beside)):
        if group:
            print(f"{label}: {len(group)} gcells, {100 * sum(value >= 100 for value in group) / len(group):.1f}% full")

    print("fullest gcells over rows (x0 y0 x1 y1 um, congestion %, placement density %):")
    for box, value, found in sorted(rows, key=lambda row: -row[1])[:10]:
        print(f"  {box[0]:8.1f} {box[1]:8.1f} {box[2]:8.1f} {box[3]:8.1f}  {value:6.1f}  {found:5.1f}")


if __name__ == "__main__":
    main()
