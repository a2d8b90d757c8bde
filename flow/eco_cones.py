#!/usr/bin/env python3
"""Fan-in cones of the endpoints whose logic changed between two synthesized netlists."""

import argparse
import random
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
ASSIGN = re.compile(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', re.M)
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
LIB_CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)')
LIB_PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', re.S)

# Registers, macros and clock gates bound a cone, and buffers are looked through
BOUNDARY = re.compile(r'^(sg13g2_s?df\w+|sg13g2_\w*lgcp\w*|sg13g2_dl\w+|RM_\w+)$')
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
BUFFER = re.compile(r'^sg13g2_buf_\d+$')
TIE = re.compile(r'^sg13g2_tie(hi|lo)$')
CLOCK_GATE = re.compile(r'^sg13g2_\w*lgcp\w*$')


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def direction(directions, master, pin):
    return directions[master].get(pin.split('[')[0])


def expand(pin, net):
    """Bits of a pin connection; a concatenation lists the highest bit first."""
    net = net.strip()
    if not net.startswith('{'):
        return [(pin, name_of(net))]
    parts = [part for part in re.split(r'\s*,\s*', net[1:-1].strip())]
    return [('%s[%d]' % (pin, len(parts) - 1 - index), name_of(part)) for index, part in enumerate(parts)]


def bits_of(text):
    """Bit names of an expression, highest first: a name, a bit, a range or a concatenation of those."""
    text = text.strip()
    if text.startswith('{'):
        return [bit for part in re.split(r'\s*,\s*', text[1:-1].strip()) for bit in bits_of(part)]
    match = re.match(r'^(\\\S+|[\w.$]+)\s*\[(\d+):(\d+)\]$', text)
    if match:
        name, high, low = name_of(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
    return [name_of(text)]


PIN_HEADER = re.compile(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\b(direction|function)\s*:\s*"?([^";]*)"?\s*;')


def read_directions(paths):
    """Pin directions of every cell, and the functions of output pins under the key (cell, '=')."""
    directions = {}
    for path in paths:
        text = open(path).read()
        cells = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, cell) in enumerate(cells):
            end = cells[index + 1][0] if index + 1 < len(cells) else len(text)
            pins = directions.setdefault(cell, {})
            functions = directions.setdefault((cell, '='), {})
            headers = list(PIN_HEADER.finditer(text, start, end))
            for number, header in enumerate(headers):
                stop = headers[number + 1].start() if number + 1 < len(headers) else end
                for name, value in ATTRIBUTE.findall(text[header.end():stop]):
                    if name == 'direction' and header.group(1) not in pins:
                        pins[header.group(1)] = value.strip()
                    elif name == 'function' and header.group(1) not in functions:
                        functions[header.group(1)] = value.strip()
    return directions


def python_function(text):
    """A Liberty function as a Python expression on bit-parallel integers."""
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.inputs = set()
        self.outputs = {}
        for kind, high, low, name in PORT.findall(text):
            name = name_of(name)
            bits = [name] if high == '' else ['%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                if kind == 'input':
                    self.inputs.add(bit)
                else:
                    self.outputs[bit] = bit
        for target, source in ASSIGN.findall(text):
            targets = bits_of(target)
            sources = bits_of(source)
            if len(targets) != len(sources):
                raise SystemExit('eco_cones: assign of %d bits to %d: %s' % (len(sources), len(targets), target))
            for bit, value in zip(targets, sources):
                self.alias[bit] = value
        for master, inst, body in CELL.findall(text):
            inst = name_of(inst)
            pins = {}
            for pin, net in PIN.findall(body):
                if net.strip():
                    pins.update(expand(pin, net))
            if master not in directions:
                raise SystemExit('eco_cones: no Liberty direction for %s' % master)
            self.cells[inst] = (master, pins)
            for pin, net in pins.items():
                if direction(directions, master, pin) == 'output':
                    self.driver[net] = (inst, pin)
        self.directions = directions

    def rename(self, names):
        for old_name, new_name in names.items():
            if new_name in self.cells and new_name not in names:
                raise SystemExit('eco_cones: %s is taken' % new_name)
        self.cells = {names.get(inst, inst): cell for inst, cell in self.cells.items()}
        self.driver = {net: (names.get(inst, inst), pin) for net, (inst, pin) in self.driver.items()}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def source(self, net):
        """The net's source, buffers skipped: ('const', v), ('port', name), ('pin', inst, pin) or ('cell', inst)."""
        while True:
            net = self.resolve(net)
            if net in ("1'h0", "1'b0"):
                return ('const', 0), net
            if net in ("1'h1", "1'b1"):
                return ('const', 1), net
            if net in self.inputs and net not in self.driver:
                return ('port', net), net
            if net not in self.driver:
                raise SystemExit('eco_cones: net %s has no driver' % net)
            inst, pin = self.driver[net]
            master, pins = self.cells[inst]
            if BUFFER.match(master):
                net = pins['A']
                continue
            if BOUNDARY.match(master):
                return ('pin', inst, pin), net
            return ('cell', inst), net

    def value(self, net, memo, functions, draw):
        """The net's values under random patterns, registers, macros, clock gates and ports drawn by name."""
        origin, net = self.source(net)
        if origin[0] == 'const':
            return MASK if origin[1] else 0
        if origin[0] != 'cell':
            return draw(origin)
        key = self.driver[net]
        if key in memo:
            return memo[key]
        master, pins = self.cells[key[0]]
        inputs = {pin: self.value(pins[pin], memo, functions, draw) for pin in self.input_pins(key[0])}
        if (master, key[1]) not in functions:
            text = self.directions[(master, '=')].get(key[1])
            if text is None:
                raise SystemExit('eco_cones: no function for %s/%s' % (master, key[1]))
            functions[(master, key[1])] = compile(python_function(text), master, 'eval')
        result = eval(functions[(master, key[1])], {'v': inputs}) & MASK
        memo[key] = result
        return result

    def input_pins(self, inst):
        master, pins = self.cells[inst]
        return sorted(pin for pin in pins if direction(self.directions, master, pin) == 'input')

    def signature(self, net, memo):
        """A text that is equal for two cones of the same structure and boundary."""
        origin, net = self.source(net)
        if origin[0] != 'cell':
            return repr(origin)
        key = self.driver[net]
        if key in memo:
            return memo[key]
        memo[key] = '<loop %s>' % key[0]
        master, pins = self.cells[key[0]]
        parts = ['%s=%s' % (pin, self.signature(pins[pin], memo)) for pin in self.input_pins(key[0])]
        text = '%s.%s(%s)' % (master, key[1], ','.join(parts))
        memo[key] = text
        return text

    def endpoints(self):
        """Register data pins, macro inputs, clock gate enables and output ports."""
        found = {}
        for inst, (master, pins) in self.cells.items():
            if not BOUNDARY.match(master):
                continue
            for pin in self.input_pins(inst):
                if pin in ('CLK', 'A_CLK', 'B_CLK'):
                    continue
                found['%s/%s' % (inst, pin)] = pins[pin]
        for port in self.outputs:
            found['port %s' % port] = port
        return found

    def gated_registers(self):
        """Registers behind each clock gate, by name."""
        loads = {}
        for inst, (master, pins) in self.cells.items():
            if 'CLK' in pins and not CLOCK_GATE.match(master):
                origin, _ = self.source(pins['CLK'])
                if origin[0] == 'pin' and CLOCK_GATE.match(self.cells[origin[1]][0]):
                    loads.setdefault(origin[1], set()).add(inst)
        return loads

    def cone(self, net, cells, reuse, found, top=True):
        """Cells of the net's fan-in cone. A net whose values equal those of a gate output of the old netlist
        is taken from that gate instead (found), except at the endpoint itself."""
        origin, net = self.source(net)
        if origin[0] != 'cell' or origin[1] in cells or net in found:
            return
        if not top and reuse is not None:
            value = reuse[0].get(self.driver[net])
            if value is not None and value in reuse[1]:
                found[net] = reuse[1][value]
                return
        cells.add(origin[1])
        for pin in self.input_pins(origin[1]):
            self.cone(self.cells[origin[1]][1][pin], cells, reuse, found, False)


def read_places(path):
    """Component places of a DEF in micrometres, by instance name without escapes."""
    places = {}
    units = 1000.0
    pattern = re.compile(r'^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as file:
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                places[match.group(1).replace('\\', '')] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def tcl_word(text):
    return '{%s}' % text


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist that the routed database was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True, help='Tcl file for the ECO script')
    parser.add_argument('--report', required=True)
    parser.add_argument('--copy-all', action='store_true', help='copy whole cones, reusing no old gate')
    parser.add_argument('--placed-def', required=True, help='DEF of the routed database, for the gates\' places')
    parser.add_argument('--reuse-um', type=float, default=800.0,
                        help='the peak detector\'s result registers lie up to 700 um from the search\'s')
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)

    # Clock gates have numbered names, so each new one takes the name of the old gate that shares most of its
    # registers
    old_gates = old.gated_registers()
    gate_names = {}
    for gate, registers in new.gated_registers().items():
        best = max(old_gates, key=lambda other: len(old_gates[other] & registers))
        if not old_gates[best] & registers:
            raise SystemExit('eco_cones: clock gate %s shares no register with an old one' % gate)
        gate_names[gate] = best
    if len(set(gate_names.values())) != len(gate_names):
        raise SystemExit('eco_cones: two new clock gates map to one old gate')
    new.rename(gate_names)

    # Endpoints whose cone differs, and registers that only the new netlist has
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    # Both netlists are simulated on the same random patterns, each register output, macro output and port
    # drawn by its name. An endpoint whose values differ has changed. Equal values are no proof, and sign-off's
    # equivalence check proves the edited database against the new netlist.
    patterns = {}

    def draw(origin):
        key = origin[1:] if origin[0] == 'pin' and origin[2] != 'Q_N' else origin
        if origin[0] == 'pin' and origin[2] == 'Q_N':
            return MASK ^ draw(('pin', origin[1], 'Q'))
        if key not in patterns:
            # A quarter of the patterns has about one bit in eight set and a quarter seven in eight, so that
            # carries run through whole words and wide conditions come true. In the last quarter every bit k
            # of every word is drawn alike, so that words are equal and comparisons meet their ties.
            source = random.Random(repr(key))
            part = PATTERNS // 4
            words = [source.getrandbits(part) for _ in range(7)]
            bit = re.search(r'\[(\d+)\](\$\w+)?$', key[1] if key[0] == 'port' else key[0])
            if bit is None and key[0] != 'port':
                bit = re.search(r'\[(\d+)\]$', key[1])
            tied = random.Random('bit %s' % (bit.group(1) if bit else repr(key))).getrandbits(part)
            patterns[key] = (words[0] | (words[1] & words[2] & words[3]) << part
                             | (words[4] | words[5] | words[6]) << (2 * part) | tied << (3 * part))
        return patterns[key]

    old_memo = {}
    new_memo = {}
    functions = {}
    changed = []
    for name in sorted(new_ends):
        inst = name.split('/')[0]
        if name.startswith('port ') or inst in old.cells:
            if name not in old_ends:
                raise SystemExit('eco_cones: %s has no counterpart in the old netlist' % name)
            if old.value(old_ends[name], old_memo, functions, draw) == new.value(new_ends[name], new_memo, functions, draw):
                continue
        changed.append(name)
    added_registers = sorted(inst for inst, (master, _) in new.cells.items()
                             if BOUNDARY.match(master) and inst not in old.cells)
    removed_registers = sorted(inst for inst, (master, _) in old.cells.items()
                               if BOUNDARY.match(master) and inst not in new.cells)

    # Cells of the changed cones, and the sources at their edge
    # Gate outputs of the old netlist by their values, constants aside. A new cone net with the values of one of
    # them is taken from that gate in the database, so the ECO adds only the logic that is new. Only gates placed
    # within reuse_um of a changed endpoint's register serve, since a far one would bring a long wire.
    places = read_places(arguments.placed_def)
    anchors = [places[name.split('/')[0]] for name in changed if name.split('/')[0] in places]
    if not anchors:
        raise SystemExit('eco_cones: no changed endpoint is placed in %s' % arguments.placed_def)
    old_gates = {}
    for key, value in old_memo.items():
        if value in (0, MASK) or key[0] not in places:
            continue
        x, y = places[key[0]]
        if min(abs(x - ax) + abs(y - ay) for ax, ay in anchors) <= arguments.reuse_um:
            old_gates.setdefault(value, []).append(key)
    cone_cells = set()
    reused = {}
    for name in changed:
        new.cone(new_ends[name], cone_cells, None if arguments.copy_all else (new_memo, old_gates), reused)
    edges = {}
    for net, gates in reused.items():
        edges[net] = ('gate',) + tuple('%s %s' % gate for gate in sorted(gates))
    for inst in cone_cells:
        for pin in new.input_pins(inst):
            origin, net = new.source(new.cells[inst][1][pin])
            if origin[0] != 'cell':
                edges[net] = origin
    for name in changed:
        origin, net = new.source(new_ends[name])
        if origin[0] != 'cell':
            edges[net] = origin

    with open(arguments.out, 'w') as out:
        out.write('# Written by flow/eco_cones.py from %s and %s\n' % (arguments.old, arguments.new))
        out.write('set eco_added_registers {\n')
        gated = new.gated_registers()
        for inst in added_registers:
            master, pins = new.cells[inst]
            connections = []
            for pin, net in sorted(pins.items()):
                if direction(directions, master, pin) == 'input':
                    origin, net = new.source(net)
                    # A tie cell's output is written as its constant
                    if origin[0] == 'cell' and TIE.match(new.cells[origin[1]][0]):
                        net = "1'h1" if 'tiehi' in new.cells[origin[1]][0] else "1'h0"
                connections.append('%s %s' % (pin, tcl_word(net)))
            connections = ' '.join(connections)
            # A register of the same clock gate that the old netlist has lends its clock net. A register on an
            # ungated clock takes one of its own module on the same clock.
            origin, clock = new.source(pins['CLK'])
            if origin[0] == 'pin' and CLOCK_GATE.match(new.cells[origin[1]][0]):
                siblings = sorted(gated.get(origin[1], set()) & set(old.cells))
            else:
                module = inst.rsplit('.', 1)[0] + '.' if '.' in inst else ''
                siblings = sorted(other for other, (other_master, other_pins) in new.cells.items()
                                  if other != inst and other in old.cells and other.startswith(module)
                                  and BOUNDARY.match(other_master) and 'CLK' in other_pins
                                  and new.source(other_pins['CLK'])[1] == clock)
            if not siblings:
                raise SystemExit('eco_cones: added register %s has no clock sibling' % inst)
            out.write('  {%s %s {%s} {%s}}\n' % (tcl_word(inst), master, connections,
                                                ' '.join(tcl_word(sibling) for sibling in siblings)))
        out.write('}\n')
        out.write('set eco_removed_registers {%s}\n' % ' '.join(tcl_word(inst) for inst in removed_registers))
        out.write('set eco_cells {\n')
        for inst in sorted(cone_cells):
            master, pins = new.cells[inst]
            connections = []
            for pin, net in sorted(pins.items()):
                if direction(directions, master, pin) == 'input':
                    net = new.source(net)[1]
                connections.append('%s %s' % (pin, tcl_word(net)))
            out.write('  {%s %s {%s}}\n' % (tcl_word(inst), master, ' '.join(connections)))
        out.write('}\n')
        out.write('set eco_edges {\n')
        for net, origin in sorted(edges.items()):
            out.write('  {%s %s}\n' % (tcl_word(net), ' '.join(tcl_word(str(part)) for part in origin)))
        out.write('}\n')
        out.write('set eco_endpoints {\n')
        for name in changed:
            net = new.source(new_ends[name])[1]
            if name.startswith('port '):
                out.write('  {port %s %s}\n' % (tcl_word(name[5:]), tcl_word(net)))
            else:
                inst, pin = name.rsplit('/', 1)
                out.write('  {pin %s %s %s}\n' % (tcl_word(inst), pin, tcl_word(net)))
        out.write('}\n')

    with open(arguments.report, 'w') as report:
        report.write('# Written by flow/eco_cones.py\n')
        report.write('endpoints compared %d, changed %d\n' % (len(new_ends), len(changed)))
        for name in changed:
            report.write('changed %s\n' % name)
        for inst in added_registers:
            report.write('added register %s\n' % inst)
        for inst in removed_registers:
            report.write('removed register %s\n' % inst)
        report.write('cone cells %d, edge sources %d, of which old gates %d\n' % (len(cone_cells), len(edges), len(reused)))
    print(open(arguments.report).read(), end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
