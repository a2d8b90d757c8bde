#!/usr/bin/env python3
"""Picture of clock arrivals: each sink a dot over the floorplan, blue for the earliest to red for the latest of
the common scale, one panel a file (from scripts/clock_arrivals.tcl), stacked top to bottom."""

import argparse

from eco_picture import write_png

BACKGROUND = (0, 0, 0)
MACRO = (40, 60, 150)
OUTLINE = (90, 90, 90)


def read_arrivals(path):
    die = None
    macros = []
    sinks = []
    for line in open(path):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'die':
            die = (float(fields[1]), float(fields[2]))
        elif fields[0] == 'macro':
            macros.append(tuple(float(value) for value in fields[1:5]))
        elif fields[0] == 'sink':
            sinks.append((float(fields[1]), float(fields[2]), float(fields[3])))
        else:
            raise SystemExit('%s: unparsed line: %s' % (path, line.strip()))
    if die is None or not sinks:
        raise SystemExit('%s: no die or no sinks' % path)
    return die, macros, sinks


def colour(value, low, high):
    share = 0.0 if high <= low else min(max((value - low) / (high - low), 0.0), 1.0)
    return (int(255 * share), int(80 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=2000)
    parser.add_argument('--low', type=float, help='arrival (ns) drawn blue; default the earliest')
    parser.add_argument('--high', type=float, help='arrival (ns) drawn red; default the latest')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    panels = [read_arrivals(path) for path in args.files]
    arrivals = [sink[2] for panel in panels for sink in panel[2]]
    low = min(arrivals) if args.low is None else args.low
    high = max(arrivals) if args.high is None else args.high
    die_width = max(panel[0][0] for panel in panels)
    scale = args.width / die_width
    heights = [int(panel[0][1] * scale) + 1 for panel in panels]
    gap = 12
    height = sum(heights) + gap * (len(panels) - 1)
    pixels = bytearray(BACKGROUND * (args.width * height))

    def put(x, y, rgb):
        if 0 <= x < args.width and 0 <= y < height:
            pixels[(y * args.width + x) * 3:(y * args.width + x) * 3 + 3] = bytes(rgb)

    top = 0
    for (die, macros, sinks), panel_height in zip(panels, heights):
        def point(x, y):
            return int(x * scale), top + panel_height - 1 - int(y * scale)
        for x0, y0, x1, y1 in macros:
            left, bottom = point(x0, y0)
            right, upper = point(x1, y1)
            for y in range(upper, bottom + 1):
                for x in range(left, right + 1):
                    put(x, y, MACRO)
        left, bottom = point(0, 0)
        right, upper = point(*die)
        for x in range(left, right + 1):
            put(x, upper, OUTLINE)
            put(x, bottom, OUTLINE)
        for y in range(upper, bottom + 1):
            put(left, y, OUTLINE)
            put(right, y, OUTLINE)
        for x, y, arrival in sorted(sinks, key=lambda sink: sink[2]):
            centre_x, centre_y = point(x, y)
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    put(centre_x + dx, centre_y + dy, colour(arrival, low, high))
        top += panel_height + gap
    write_png(args.out, args.width, height, pixels)
    print('%s: %d panels, arrivals %.3f ns (blue) to %.3f ns (red)' % (args.out, len(panels), low, high))


if __name__ == '__main__':
    main()
