#!/usr/bin/env python3
"""Holds the coefficient read of a synthesized netlist to its lane-first order: in the fetch register's input
cone, words of two lanes (or of a lane and the centres) meet only at gates whose every such input carries the
whole lane result of its bits, all sets and coefficients of that lane."""
import argparse
import collections
import re
import sys

WORKING = re.compile(r'^u_learner\.g_half\[(\d)\]\.g_phase\[(\d)\]\.u_lane\.word\[(\d+)\]')
SLOT = re.compile(r'^u_learner\.g_slot\[(\d)\]\.u_slot\.coef\[(\d+)\]')
CENTRE = re.compile(r'^u_learner\.centre\[(\d+)\]')
SLOT_CENTRE = re.compile(r'^u_learner\.g_slot\[(\d)\]\.u_slot\.centre\[(\d+)\]')
CAPTURE = re.compile(r'^u_sample_regs\.capture\[(\d+)\]')
SHOWN = 10
# Registers, latches and clock gates, by the clock pin of their view, stop the cone.
CLOCK_PINS = ('CLK', 'CLK_N', 'GATE', 'GATE_N')


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as text:
            content = text.read()
    except OSError as error:
        raise InputError('cannot read %s: %s' % (path, error))
    if not content.strip():
        raise InputError('%s is empty' % path)
    return content


# CELL PINS
def output_pins(lef_paths):
    outputs = collections.defaultdict(set)
    sequential = set()
    for path in lef_paths:
        macro = pin = None
        for line in read_text(path).split('\n'):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif len(words) >= 2 and words[0] == 'PIN':
                pin = words[1]
                if pin in CLOCK_PINS:
                    sequential.add(macro)
            elif len(words) >= 2 and words[0] == 'DIRECTION' and macro and pin and words[1].startswith('OUTPUT'):
                outputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == 'USE' and words[1].startswith('CLOCK') and macro:
                sequential.add(macro)
    if not outputs:
        raise InputError('no output pin in the LEF files')
    return outputs, sequential


# SIZES
def package_sizes(path):
    sizes = {}
    for name in ('TAPS', 'SLOTS'):
        match = re.search(r'localparam\s+int\s+%s\s*=\s*(\d+)\s*;' % name, read_text(path))
        if not match:
            raise InputError('no %s in %s' % (name, path))
        sizes[name] = int(match.group(1))
    return sizes


# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w.\[\]$]+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def read_netlist(path, outputs):
    text = read_text(path)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {pin: net.strip().lstrip('\\') for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip('\\').strip()] = (master, pins)
    if not cells:
        raise InputError('no cell instance in %s' % path)
    drivers = {}
    unknown = set()
    for name, (master, pins) in cells.items():
        if master not in outputs:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = name
    if unknown:
        raise InputError('cells without a LEF view: %s' % ', '.join(sorted(unknown)[:5]))
    return cells, drivers


def word_of(name, taps):
    coefs = taps + 1
    match = WORKING.match(name)
    if match:
        half, phase, index = map(int, match.groups())
        return ('lane%d' % (2 * half + phase), 'working', index // 24, index % 24)
    match = SLOT.match(name)
    if match:
        slot, index = map(int, match.groups())
        lane = index // (24 * coefs)
        return ('lane%d' % lane, 'slot%d' % slot, (index % (24 * coefs)) // 24, index % 24)
    match = CENTRE.match(name)
    if match:
        index = int(match.group(1))
        return ('centres', 'working', index // 24, index % 24)
    match = SLOT_CENTRE.match(name)
    if match:
        slot, index = map(int, match.groups())
        return ('centres', 'slot%d' % slot, index // 24, index % 24)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--package', required=True)
    arguments = parser.parse_args()

    try:
        sizes = package_sizes(arguments.package)
        arguments.taps = sizes['TAPS']
        arguments.slots = sizes['SLOTS']
        outputs, sequential = output_pins(arguments.lef)
        cells, drivers = read_netlist(arguments.netlist, outputs)
    except InputError as error:
        print('FAIL read lanes: %s' % error)
        return 1

    def is_register(master):
        return master in sequential

    sets = arguments.slots + 1
    whole = {'centres': sets * 2}
    for lane in range(4):
        whole['lane%d' % lane] = sets * (arguments.taps + 1)

    # Words in the input cone of each net, back to registers and ports.
    cone = {}

    def words_of_net(net):
        if net in cone:
            return cone[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cone:
                continue
            driver = drivers.get(current)
            if driver is None:
                cone[current] = frozenset()
                continue
            master, pins = cells[driver]
            if is_register(master):
                word = word_of(driver, arguments.taps)
                cone[current] = frozenset([word]) if word else frozenset()
                continue
            inputs = [n for p, n in pins.items() if p not in outputs[master] and n]
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in cone)
            else:
                cone[current] = frozenset().union(*[cone.get(n, frozenset()) for n in inputs])
        return cone[net]

    captures = [name for name in cells if CAPTURE.match(name)]
    if len(captures) != 24:
        print('FAIL read lanes: %d fetch capture registers in %s, not 24' % (len(captures), arguments.netlist))
        return 1

    # The gates of the fetch register's input cone.
    gates = set()
    stack = []
    for name in captures:
        master, pins = cells[name]
        stack.extend(n for p, n in pins.items() if p not in outputs[master])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or is_register(cells[driver][0]):
            continue
        gates.add(driver)
        master, pins = cells[driver]
        stack.extend(n for p, n in pins.items() if p not in outputs[master])

    meetings = 0
    failures = []
    for gate in sorted(gates):
        master, pins = cells[gate]
        inputs = [words_of_net(n) for p, n in pins.items() if p not in outputs[master] and n]
        groups = set(word[0] for words in inputs for word in words)
        if len(groups) < 2:
            continue
        meetings += 1
        for words in inputs:
            by_group_bit = collections.Counter((word[0], word[3]) for word in words)
            partial = [key for key, count in by_group_bit.items() if count < whole[key[0]]]
            if partial:
                group, bit = partial[0]
                failures.append('%s (%s) takes %d of the %d words of %s bit %d beside another lane'
                                % (gate, master, by_group_bit[(group, bit)], whole[group], group, bit))
                break

    print('read lanes: %d gates in the fetch cone, %d where lanes meet, %d of them on part of a lane'
          % (len(gates), meetings, len(failures)))
    for line in failures[:SHOWN]:
        print('  ' + line)
    if meetings == 0:
        print('FAIL read lanes: no gate where lanes meet, so the cone was not traced')
        return 1
    if failures:
        print('FAIL read lanes: %d gates combine part of a lane with another lane' % len(failures))
        return 1
    print('PASS read lanes: lanes meet only as whole lane results')
    return 0


if __name__ == '__main__':
    sys.exit(main())
