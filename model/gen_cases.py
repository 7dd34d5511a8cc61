#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from converter import (HISTORY_EDGES, Converter, HalfConverter, Multitone, first_order_response, sine,  # noqa: E402
                       spread_multitone)
from midleton_cal_model import CODE_MAX, CODE_MIN, OFFSETS, TAPS, MidletonCal, dither_ports  # noqa: E402
from scenario import bursts  # noqa: E402

START = 18000


def coefficient_address(range_set, half, phase, coefficient):
    return 0x80 | range_set << 5 | 5 * (2 * half + phase) + coefficient


def centre_address(range_set, phase):
    return 0x80 | range_set << 5 | 20 + phase


def preloaded_sets():
    """Distinct gains, taps and centres in every range set, so that a wrong set shows at the outputs."""
    writes = []
    for range_set in range(4):
        for half in range(2):
            for phase in range(2):
                gain = (60 * range_set - 90 + 25 * half - 13 * phase) * 4096 + 1234 * range_set
                tap = (-40 + 17 * range_set + 9 * half) * 4096 - 777
                writes.append((coefficient_address(range_set, half, phase, 0), gain & 0xFFFFFF))
                writes.append((coefficient_address(range_set, half, phase, 1 + phase), tap & 0xFFFFFF))
        writes.append((centre_address(range_set, 1), (512 * range_set - 700) & 0xFFFFFF))
    return writes


def alternate_cycles(count, seed):
    """Bursts of 1 to 5 cycles with gaps of 1 to 3, then spells of valid on every other cycle."""
    rng = np.random.default_rng(seed)
    valid = np.zeros(count, dtype=np.uint8)
    ranges = np.zeros(count, dtype=np.uint8)
    position = 0
    tag = 0
    while position < count:
        if rng.random() < 0.2:
            length = int(rng.integers(4, 20))
            valid[position:position + 2 * length:2] = 1
            ranges[position:position + 2 * length] = tag
            position += 2 * length
        else:
            length = int(rng.integers(1, 6))
            valid[position:position + length] = 1
            ranges[position:position + length] = tag
            position += length + int(rng.integers(1, 4))
        if rng.random() < 0.15:
            tag = int(rng.integers(4))
    return valid, ranges


def cases():
    noise = 0.5
    mismatched = {
        'p0a': HalfConverter(gain=1.008, noise=noise),
        'p0b': HalfConverter(response=first_order_response(0.01), noise=noise),
        'p1a': HalfConverter(noise=noise),
        'p1b': HalfConverter(gain=0.995, response=first_order_response(0.01), noise=noise),
    }
    yield {
        'name': 'converge',
        'summary': 'Mismatched converters (p0a +0.8%, p1b -0.5%, half b bandwidth FIR 0.99, 0.01), '
                   'full load in range 0, learner running, DELAY 0, MU 4.',
        'config': [(0x10, 0x07), (0x13, 0x04)],
        'converter': Converter(spread_multitone(1800), mismatched, seed=101),
        'traffic': (np.ones(20000, dtype=np.uint8), np.zeros(20000, dtype=np.uint8)),
    }

    by_range = {
        'p0a': HalfConverter(gain=(1.006, 1.01, 0.994, 1.002), noise=noise),
        'p0b': HalfConverter(gain=(1.0, 0.997, 1.0, 1.004), response=first_order_response(0.01), noise=noise),
        'p1a': HalfConverter(gain=(0.996, 1.0, 1.005, 1.0), offset=2.0, noise=noise),
        'p1b': HalfConverter(gain=(1.0, 1.003, 0.998, 0.99), response=first_order_response(0.015), noise=noise),
    }
    yield {
        'name': 'ranges',
        'summary': 'Range tags switching between bursts and inside them, sets preloaded with distinct '
                   'coefficients, learner running, DELAY +1, L_a 3, L_b 6, MU 3.',
        'config': [(0x10, 0x07), (0x11, 0x01), (0x12, 0x52), (0x13, 0x03)] + preloaded_sets(),
        'converter': Converter(spread_multitone(2000), by_range, latency=(3, 6), delay=1, seed=102),
        'traffic': bursts(8000, seed=103, lengths=(1, 40), gaps=(0, 5), ranges=(0, 1, 2, 3), switch_inside=0.3),
    }

    offset = {
        'p0a': HalfConverter(gain=1.004, offset=8.0, noise=noise),
        'p0b': HalfConverter(noise=noise),
        'p1a': HalfConverter(noise=noise),
        'p1b': HalfConverter(gain=0.997, offset=-6.0, noise=noise),
    }
    yield {
        'name': 'clip_offset',
        'summary': 'Sine at 8185 LSB with a small second tone, so that codes and kernel outputs clip and valid '
                   'pairs have clipped neighbours; p0a 8 LSB and p1b -6 LSB offset; learner running, L_a 2, L_b 3, '
                   'MU 4.',
        'config': [(0x10, 0x07), (0x12, 0x21), (0x13, 0x04)],
        'converter': Converter(Multitone([(8170, 0.0213, 0.3), (15, 0.31, 1.0)]), offset, latency=(2, 3),
                               seed=104),
        'traffic': (np.ones(8000, dtype=np.uint8), np.zeros(8000, dtype=np.uint8)),
    }

    yield {
        'name': 'bursts',
        'summary': 'Bursts of 1 to 5 cycles with gaps of 1 to 3 and spells of valid on alternate cycles, range '
                   'changes, learner running, DELAY -2, L_a 8, L_b 1, MU 5.',
        'config': [(0x10, 0x07), (0x11, 0x06), (0x12, 0x07), (0x13, 0x05)] + preloaded_sets()[::3],
        'converter': Converter(spread_multitone(1500), mismatched, latency=(8, 1), delay=-2, seed=105),
        'traffic': alternate_cycles(8000, seed=106),
    }

    yield {
        'name': 'frozen',
        'summary': 'Learner enable off with correction and dither on, preloaded sets, range switching in bursts, '
                   'DELAY 0.',
        'config': [(0x10, 0x05), (0x13, 0x02)] + preloaded_sets(),
        'converter': Converter(sine(3000, 0.047), by_range, seed=107),
        'traffic': bursts(4000, seed=108, lengths=(1, 30), gaps=(0, 4), ranges=(0, 1, 2, 3), switch_inside=0.2),
    }


def neighbour_clips(model):
    """Valid pairs of the cycle just registered at the outputs with a clipped neighbour and unclipped own codes."""
    count = 0
    for p in range(2):
        n = 2 * model.edge - 16 + p
        if not model.pair_valid[n & 31]:
            continue
        if any(model.code[h][n & 31] in (CODE_MIN, CODE_MAX) for h in range(2)):
            continue
        neighbours = [(n + OFFSETS[j]) & 31 for j in range(TAPS)]
        if any(model.valid[h][m] and model.code[h][m] in (CODE_MIN, CODE_MAX) for h in range(2) for m in neighbours):
            count += 1
    return count


def hex_code(value, bits):
    return '%0*X' % ((bits + 3) // 4, value & ((1 << bits) - 1))


def write_case(directory, case):
    valid, ranges = case['traffic']
    count = len(valid)
    config = case['config']

    model = MidletonCal()
    for address, value in config:
        assert model.configure(address, value), hex(address)
    for _ in range(START - 1):
        model.step(0, 0, (0, 0, 0, 0))

    enabled = any(address == 0x10 and value & 4 for address, value in config)
    dither = [dither_ports(p, START - HISTORY_EDGES, count + HISTORY_EDGES, enabled) for p in range(2)]
    codes = case['converter'].codes(START, np.asarray(ranges), dither).tolist()

    lines = ['START %d' % START]
    shown = 0
    clipped_by_neighbour = 0
    for i in range(count):
        out_valid, out_p0, out_p1, dither_p0, dither_p1 = model.step(int(valid[i]), int(ranges[i]), codes[i])
        assert dither_p0 == dither[0][HISTORY_EDGES + i] and dither_p1 == dither[1][HISTORY_EDGES + i]
        shown += out_valid
        clipped_by_neighbour += neighbour_clips(model)
        lines.append(' '.join([
            '%X' % valid[i], '%X' % ranges[i], *(hex_code(code, 14) for code in codes[i]),
            '%X' % out_valid, hex_code(out_p0, 16), hex_code(out_p1, 16), hex_code(dither_p0, 6), hex_code(dither_p1, 6),
        ]))

    with open(os.path.join(directory, case['name'] + '.cfg'), 'w') as handle:
        for address, value in config:
            width = 24 if address >= 0x80 else 8
            handle.write('%02X %s\n' % (address, hex_code(value, width)))
    with open(os.path.join(directory, case['name'] + '.vec'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return count, int(np.sum(valid)), shown, clipped_by_neighbour, model.active


README = """Test cases
==========

The ``.cfg`` and ``.vec`` files here are generated by ``model/gen_cases.py`` from the reference model and are
committed with it. Regenerate them with ``python3 model/gen_cases.py tests/cases`` after a change of the model.
The testbench's ``vectors`` run replays the five cases below by name, so a new case also needs a change to the
testbench.

A ``.cfg`` file holds one register write a line (address, then the value in hex: 24 bits for coefficient entries,
8 bits otherwise), applied over the ring in order before the start edge. The model applies them before the first
active edge, so every write must have landed by edge ``START - 16``. Before ``START`` the testbench holds
``adc_valid`` low. The other ADC inputs are free there, since no code of an invalid cycle reaches a result.

A ``.vec`` file begins with ``START <edge>``. Each following line gives the inputs driven before one active edge,
from ``START`` on, and the outputs expected after it: ``adc_valid``, ``adc_range``, ``adc_p0a``, ``adc_p0b``,
``adc_p1a``, ``adc_p1b``, ``out_valid``, ``out_p0``, ``out_p1``, ``dither_p0a`` and ``dither_p1a``, in hex.
Active edges are counted from the first one after reset, as the Resets section of the Midleton-CAL specification says.

Start edge
----------

Every case starts its samples at active edge 18,000. The start is a property of the ``.vec`` files and not of the
testbench, because the dither generators and the input signal run from the first active edge, so a case's codes
and dither depend on it. A case's configuration takes a fixed number of ring cycles (20 ns each) at the bench's
write spacing, which is 8 ring cycles for a sample period under 2 ns and 12 above. The faster the sample clock, the
more active edges the configuration spans. We require every configuration to land by ``START - 16`` with at least
10% of its own time (from its first frame to its landing) to spare.

The ``vectors`` run prints the edges at which each configuration started and by which it had landed. On the RTL
with these files, at the three levels' periods (sign-off's bench check on each level), they were as follows. The
figures move by a few edges when an earlier case changes, because each case's reset then falls at another phase of
the ring clock.

.. list-table::
   :header-rows: 1

   * - Case
     - 0.800 ns, from / landed
     - 0.889 ns, from / landed
     - 5.46 ns, from / landed
   * - ``converge``
     - 106 / 565
     - 95 / 508
     - 16 / 95
   * - ``ranges``
     - 224 / 14,462
     - 221 / 13,034
     - 32 / 2,169
   * - ``clip_offset``
     - 246 / 909
     - 203 / 799
     - 32 / 158
   * - ``bursts``
     - 243 / 5,481
     - 206 / 4,920
     - 32 / 851
   * - ``frozen``
     - 240 / 14,078
     - 210 / 12,662
     - 32 / 2,082

``ranges`` binds at every period. At 0.8 ns it needs ``START - 16`` of at least 14,462 + 0.1 x 14,238, so ``START``
of at least 15,902. At 18,000 it has 3,522 edges to spare at 0.8 ns (25% of its own time), 4,950 at 0.889 ns (39%)
and 15,815 at 5.46 ns. Its configuration lands about 11,580 ns after reset and starts about 190 ns after it, so at a
period P under 2 ns it needs ``(1.1 x 11,580 - 0.1 x 190) / P + 16`` edges, and a start at 18,000 serves periods down
to 0.71 ns.

The earlier start at 14,000 left the configurations of ``ranges`` and ``frozen`` landing after ``START - 16`` at
0.8 ns. Moving the start changed the codes and dither of every case, while the traffic, the configurations and the
converters stayed the same. Of the figures below, only the count of pairs clipped by a neighbour in ``clip_offset``
moved (614 before, 582 now), because the sine's phase and the dither near the rails differ.

Cases
-----

The column of pairs clipped by a neighbour only counts the valid pairs whose own codes are inside the rails while a
valid neighbour that a tap reads is at a rail. The clip rule in the Output stage section of the Midleton-CAL
specification keeps them from the learner.

.. list-table::
   :header-rows: 1

   * - Case
     - Edges
     - Valid input cycles
     - Valid output cycles
     - Pairs clipped by a neighbour only
     - Settings
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('directory')
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    rows = []
    for case in cases():
        count, valid, shown, clipped_by_neighbour, active = write_case(arguments.directory, case)
        rows.append('   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %d\n     - %s\n'
                    % (case['name'], count, valid, shown, clipped_by_neighbour, case['summary']))
        print('%-12s %6d edges, %6d valid inputs, %6d valid outputs, %5d pairs clipped by a neighbour only, '
              'active set at the end %d' % (case['name'], count, valid, shown, clipped_by_neighbour, active))
    with open(os.path.join(arguments.directory, 'README.rst'), 'w') as handle:
        handle.write(README + ''.join(rows))


if __name__ == '__main__':
    main()
