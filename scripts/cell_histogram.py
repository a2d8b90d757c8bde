# Counts the cells of gate-level netlists (or flow/eco_cones.py cone lists) by logic function and drive strength
"""Cell histogram by logic function: nand2_1 and nand2_2 count as one nand2, with buffers, inverters, flops,
latches, clock gates, tie cells and macros in groups of their own.

Usage: python3 scripts/cell_histogram.py [--only NAMES] [--lef LEF] [--liberty LIB] FILE...

A FILE is a Verilog netlist, or the cones.tcl that flow/eco_cones.py writes (its first line says so), of which
the added registers and the cone cells are counted. --only counts just the instances named in NAMES (one a line,
or a TOML-style list of quoted names). --lef and --liberty add the width and the input pin count of each
function's smallest drive in the kit.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}
CONE_ENTRY = re.compile(r'^\s*\{(\{[^}]*\}|\S+)\s+(sg13g2_\w+)\s', re.M)
GROUPS = ['logic', 'inverter', 'buffer', 'flop', 'latch', 'clock gate', 'delay', 'tie', 'physical', 'macro', 'other']


def function_of(master):
    """Function and drive of a master: sg13g2_nand2b_2 is ('nand2b', '2'), sg13g2_tiehi is ('tiehi', '')."""
    if master.startswith('RM_'):
        return master, ''
    name = master[len('sg13g2_'):] if master.startswith('sg13g2_') else master
    match = re.match(r'^(.*?)_(\d+)$', name)
    return (match.group(1), match.group(2)) if match else (name, '')


def group_of(master, function):
    if master.startswith('RM_'):
        return 'macro'
    if not master.startswith('sg13g2_'):
        return 'other'
    if function == 'buf':
        return 'buffer'
    if function == 'inv':
        return 'inverter'
    if re.match(r'^s?df', function):
        return 'flop'
    if function.startswith('dlygate'):
        return 'delay'
    if re.match(r'^dl[hl]', function):
        return 'latch'
    if function.endswith('gcp'):
        return 'clock gate'
    if function.startswith('tie'):
        return 'tie'
    if re.match(r'^(fill|decap|antenna|sighold)', function):
        return 'physical'
    return 'logic'


def read_instances(path):
    """(instance, master) pairs of a netlist or of a cone list."""
    text = open(path).read()
    if text.startswith('# Written by flow/eco_cones.py'):
        pairs = []
        for block in ('eco_added_registers', 'eco_cells'):
            match = re.search(r'^set %s \{\n(.*?)^\}' % block, text, re.M | re.S)
            if match is None:
                raise SystemExit('cell_histogram: %s has no %s list' % (path, block))
            pairs += [(name.strip('{}'), master) for name, master in CONE_ENTRY.findall(match.group(1))]
        return pairs
    pairs = [(name.lstrip('\\'), master) for master, name in INSTANCE.findall(text) if master not in KEYWORDS]
    return pairs


def read_names(path):
    text = open(path).read()
    quoted = re.findall(r'"([^"]+)"', text)
    return set(quoted) if quoted else {line.strip() for line in text.splitlines() if line.strip()}


def read_lef(path):
    """Width and input pins of each macro."""
    cells = {}
    name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            name = words[1]
            cells[name] = {'width': None, 'inputs': []}
        elif name and words[0] == 'SIZE' and len(words) >= 4:
            cells[name]['width'] = float(words[1])
            cells[name]['height'] = float(words[3])
        elif name and words[0] == 'PIN':
            pin = words[1]
        elif name and pin and words[0] == 'DIRECTION' and words[1] == 'INPUT':
            cells[name]['inputs'].append(pin)
        elif words[0] == 'END' and len(words) > 1 and words[1] == name:
            name = pin = None
    return cells


def read_liberty_inputs(path):
    """Input pins of each cell, from the Liberty file."""
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    inputs = {}
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input"?', body, re.S)
        inputs[cell] = sorted(set(pins))
    return inputs


def smallest_drive(function, lef):
    drives = sorted((int(drive), master) for master in lef
                    for found, drive in [function_of(master)] if found == function and drive)
    if drives:
        return drives[0][1]
    master = 'sg13g2_' + function
    return master if master in lef else None


def report(path, pairs, lef, liberty):
    masters = {}
    for _, master in pairs:
        masters[master] = masters.get(master, 0) + 1
    if not masters:
        raise SystemExit('cell_histogram: no cell instance in %s' % path)
    table = {}
    for master, count in masters.items():
        function, drive = function_of(master)
        entry = table.setdefault((group_of(master, function), function), {})
        entry[drive] = entry.get(drive, 0) + count
    totals = {}
    for (group, _), drives in table.items():
        totals[group] = totals.get(group, 0) + sum(drives.values())
    cells = sum(totals.values())
    print('== %s' % path)
    print('cells %d: %s' % (cells, ', '.join('%s %d' % (group, totals[group]) for group in GROUPS if group in totals)))
    header = '%-11s %-12s %7s %7s  %-28s' % ('group', 'function', 'count', 'share', 'by drive')
    if lef:
        header += ' %-18s %6s %6s' % ('smallest cell', 'width', 'inputs')
    print(header)
    rows = sorted(table.items(), key=lambda item: (GROUPS.index(item[0][0]), -sum(item[1].values()), item[0][1]))
    for (group, function), drives in rows:
        count = sum(drives.values())
        share = 100.0 * count / totals[group]
        by_drive = ' '.join('_%s %d' % (drive, drives[drive]) if drive else str(drives[drive])
                            for drive in sorted(drives, key=lambda text: int(text) if text else 0))
        line = '%-11s %-12s %7d %6.1f%%  %-28s' % (group, function, count, share, by_drive)
        if lef and group != 'macro':
            master = smallest_drive(function, lef)
            if master is None:
                line += ' %-18s' % 'not in the LEF'
            else:
                pins = liberty.get(master, lef[master]['inputs']) if liberty else lef[master]['inputs']
                line += ' %-18s %6.2f %6d' % (master, lef[master]['width'], len(pins))
        print(line)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('files', nargs='+')
    parser.add_argument('--only', help='count only the instances named in this file')
    parser.add_argument('--lef', help='standard cell LEF, for widths and input pins')
    parser.add_argument('--liberty', help='standard cell Liberty, for input pins')
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef) if arguments.lef else {}
    liberty = read_liberty_inputs(arguments.liberty) if arguments.liberty else {}
    names = read_names(arguments.only) if arguments.only else None
    for path in arguments.files:
        pairs = read_instances(path)
        if names is not None:
            found = {name for name, _ in pairs} & names
            missing = sorted(names - found)
            if missing:
                raise SystemExit('cell_histogram: %d of the named instances are not in %s, first %s'
                                 % (len(missing), path, missing[0]))
            pairs = [(name, master) for name, master in pairs if name in names]
        report(path, pairs, lef, liberty)
    return 0


if __name__ == '__main__':
    sys.exit(main())
