#!/usr/bin/env python3
"""Picture of the clock tree's leaves: each leaf driver joined to its sinks, over the placement."""

import argparse
import re
import sys

from eco_picture import read_def, read_sizes, write_png

BACKGROUND = (0, 0, 0)
CELL = (45, 45, 45)
MACRO = (40, 60, 150)
UNGATED = (255, 120, 0)
GATED = (0, 200, 220)
DRIVER = (255, 255, 255)


def read_nets(path):
    """Connections of every net as a list of (instance, pin)."""
    nets = {}
    inside = False
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if inside:
                text.append(line)
    for statement in ''.join(text).split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', statement, re.S)
        if match:
            head = match.group(2).split('+')[0]
            nets[match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return nets


def line(pixels, width, height, start, end, colour):
    x0, y0 = start
    x1, y1 = end
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step // steps
        y = y0 + (y1 - y0) * step // steps
        if 0 <= x < width and 0 <= y < height:
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of a database with the clock tree built')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=2400)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    nets = read_nets(arguments.def_file)
    if not components or not nets:
        print('CLOCK LEAVES PICTURE FAIL: no components or nets in %s' % arguments.def_file)
        return 1
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    width = arguments.width
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    def centre(name):
        master, x, y, orient = components[name]
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        return int((x + size_x / 2 - x0) * scale), int((y1 - y - size_y / 2) * scale)

    for name, (master, x, y, orient) in components.items():
        if master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap'):
            continue
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        left, top = int((x - x0) * scale), int((y1 - y - size_y) * scale)
        right, bottom = max(left + 1, int((x + size_x - x0) * scale)), max(top + 1, int((y1 - y) * scale))
        colour = MACRO if master.startswith('RM_') else CELL
        for row in range(max(0, top), min(height, bottom)):
            pixels[(row * width + max(0, left)) * 3:(row * width + min(width, right)) * 3] = bytes(colour) * max(0, min(width, right) - max(0, left))

    counts = {'ungated': 0, 'gated': 0}
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if pin == 'X' and re.search(r'_leaf(_\d+)?$', inst.replace('\\', ''))]
        if not drivers or drivers[0] not in components:
            continue
        driver = drivers[0]
        kind = 'gated' if re.search(r'_leaf$', driver.replace('\\', '')) else 'ungated'
        counts[kind] += 1
        start = centre(driver)
        for inst, pin in pins:
            if inst != driver and inst in components:
                line(pixels, width, height, start, centre(inst), GATED if kind == 'gated' else UNGATED)
        line(pixels, width, height, start, start, DRIVER)
    if not counts['ungated'] and not counts['gated']:
        print('CLOCK LEAVES PICTURE FAIL: no leaf driver found in %s' % arguments.def_file)
        return 1
    write_png(arguments.out, width, height, pixels)
    print('%d ungated and %d gated leaf nets drawn to %s' % (counts['ungated'], counts['gated'], arguments.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
