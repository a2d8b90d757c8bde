#!/usr/bin/env python3
"""Congestion map: the global router's usage by GCell (from scripts/congestion_picture.tcl) drawn over the die,
dark blue for an empty GCell through green and yellow to red at 100%, with the share of GCells in each band."""

import argparse

from eco_picture import write_png

STOPS = [(0.0, (10, 20, 80)), (0.5, (20, 160, 60)), (0.8, (230, 210, 30)), (1.0, (220, 30, 20))]


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('csv')
    parser.add_argument('png')
    parser.add_argument('--width', type=int, default=2400)
    arguments = parser.parse_args()

    cells = []
    with open(arguments.csv) as file:
        header = file.readline().strip()
        if not header.startswith('x0,y0,x1,y1,value'):
            raise SystemExit('%s: unexpected header: %s' % (arguments.csv, header))
        for line in file:
            fields = line.strip().split(',')
            if len(fields) != 5:
                raise SystemExit('%s: unparsed line: %s' % (arguments.csv, line.strip()))
            cells.append(tuple(float(value) for value in fields))
    if not cells:
        raise SystemExit('%s: no GCells' % arguments.csv)

    die_x = max(cell[2] for cell in cells)
    die_y = max(cell[3] for cell in cells)
    scale = arguments.width / die_x
    height = int(round(die_y * scale))
    pixels = bytearray(arguments.width * height * 3)
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value / 100.0)
        for row in range(int(y0 * scale), min(height, int(round(y1 * scale)))):
            top = height - 1 - row
            for column in range(int(x0 * scale), min(arguments.width, int(round(x1 * scale)))):
                index = (top * arguments.width + column) * 3
                pixels[index:index + 3] = bytes(rgb)
    write_png(arguments.png, arguments.width, height, pixels)

    bands = [(0, 50), (50, 80), (80, 90), (90, 100), (100, 1e9)]
    counts = [sum(1 for cell in cells if low <= cell[4] < high) for low, high in bands]
    print('GCells: %d, %.1f x %.1f um die' % (len(cells), die_x, die_y))
    for (low, high), count in zip(bands, counts):
        label = 'at 100% or more' if low == 100 else 'from %d to %d%%' % (low, high)
        print('  %-16s %6d (%.2f%%)' % (label, count, 100.0 * count / len(cells)))


if __name__ == '__main__':
    main()
