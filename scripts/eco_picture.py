#!/usr/bin/env python3
"""Picture of a functional ECO: the cells it added and removed over the placement of the start."""

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
MACRO = (40, 60, 150)
REMOVED = (255, 170, 0)
ADDED = (255, 40, 40)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    with open(path) as file:
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(number) for number in re.findall(r'-?\d+', line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            else:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
    return die, components


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        file.write(chunk(b'IEND', b''))


def draw(area, width, layers, sizes, path, least):
    x0, y0, x1, y1 = area
    scale = width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))
    for components, colour, grow in layers:
        for master, x, y, orient in components:
            size_x, size_y = sizes.get(master, (0.0, 0.0))
            if orient in ('E', 'W', 'FE', 'FW'):
                size_x, size_y = size_y, size_x
            left = int((x - x0) * scale)
            right = max(left + 1, int((x + size_x - x0) * scale))
            top = int((y1 - y - size_y) * scale)
            bottom = max(top + 1, int((y1 - y) * scale))
            if grow:
                middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
                left, right = min(left, middle_x - least), max(right, middle_x + least + 1)
                top, bottom = min(top, middle_y - least), max(bottom, middle_y + least + 1)
            for row in range(max(0, top), min(height, bottom)):
                start = (row * width + max(0, left)) * 3
                end = (row * width + min(width, right)) * 3
                if end > start:
                    pixels[start:end] = bytes(colour) * ((end - start) // 3)
    write_png(path, width, height, pixels)
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the database before the ECO')
    parser.add_argument('--final', required=True, help='DEF of the database after the ECO')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--zoom-out', required=True, help='picture of the area around the changed cells')
    parser.add_argument('--width', type=int, default=2400)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    fill = re.compile(r'^sg13g2_(fill|decap)_')
    added = [final[name] for name in final if name not in start and not fill.match(final[name][0])]
    removed = [start[name] for name in start if name not in final and not fill.match(start[name][0])]
    kept = [place for name, place in final.items() if name in start and not fill.match(place[0])]
    macros = [place for place in kept if place[0].startswith('RM_')]
    cells = [place for place in kept if not place[0].startswith('RM_')]
    layers = [(cells, CELL, False), (macros, MACRO, False), (removed, REMOVED, True), (added, ADDED, True)]
    print('%d cells added, %d removed' % (len(added), len(removed)))
    draw(die, arguments.width, layers, sizes, arguments.out, 2)

    changed = added + removed
    xs = [place[1] for place in changed]
    ys = [place[2] for place in changed]
    margin = 40.0
    area = (max(die[0], min(xs) - margin), max(die[1], min(ys) - margin),
            min(die[2], max(xs) + margin), min(die[3], max(ys) + margin))
    draw(area, 1600, layers, sizes, arguments.zoom_out, 1)
    print('area of the changed cells: x %.0f to %.0f um, y %.0f to %.0f um' % (area[0], area[2], area[1], area[3]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
