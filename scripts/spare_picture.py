#!/usr/bin/env python3
"""Picture of the spare islands: the spare cells in red and their tie cells in yellow over the placement, from a
DEF of the layout and the cells' LEFs."""

import argparse
import re
import sys

from eco_picture import CELL, MACRO, draw, read_def, read_sizes

SPARE = (255, 40, 40)
TIE = (255, 220, 0)
FILL = re.compile(r'^sg13g2_(fill|decap)_')
SPARE_NAME = re.compile(r'^spare_\d+_\d+$')
TIE_NAME = re.compile(r'^spare_\d+_tie_\d+$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=2400)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_path)
    if die is None or not components:
        raise SystemExit('%s: no die or no components' % arguments.def_path)
    spares = [place for name, place in components.items() if SPARE_NAME.match(name)]
    ties = [place for name, place in components.items() if TIE_NAME.match(name)]
    if not spares:
        raise SystemExit('%s: no spare cells' % arguments.def_path)
    macros = [place for place in components.values() if place[0].startswith('RM_')]
    cells = [place for name, place in components.items()
             if not place[0].startswith('RM_') and not FILL.match(place[0])
             and not SPARE_NAME.match(name) and not TIE_NAME.match(name)]
    layers = [(cells, CELL, False), (macros, MACRO, False), (ties, TIE, True), (spares, SPARE, True)]
    draw(die, arguments.width, layers, sizes, arguments.out, 2)
    print('%d spare cells and %d tie cells drawn' % (len(spares), len(ties)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
