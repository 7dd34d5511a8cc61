#!/usr/bin/env python3
import argparse
import os
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from converter import HalfConverter, Converter, PORT_ORDER, first_order_response, sine, spread_multitone  # noqa: E402
from midleton_cal_model import (ADDR_STATE, CENTRE_ENTRY, OFFSETS, SAT_BIT, SAT_HOLD, TAPS, MidletonCal,  # noqa: E402
                                entry_number)
from scenario import Scenario, bursts, full_load, pair_errors, recorded  # noqa: E402

GAIN_LSB = 2.0 ** -15
CHUNK = 1 << 18
DITHER_POWER = 2 * sum(k * k for k in range(1, 32)) / 64     # E[d^2], with -32 mapped to 0
QUANTIZATION_POWER = 1.0 / 12

CTRL_ALL = 0x07
CTRL_FROZEN = 0x05
CTRL_HOLD = 0x0F

results = []


def record(name, passed, reason=''):
    results.append((name, passed))
    print(('PASS ' if passed else 'FAIL ') + name + ('' if passed else ': ' + reason), flush=True)


def ideal_halves(noise):
    return {name: HalfConverter(noise=noise) for name in PORT_ORDER}


def noise_equilibrium(noise):
    """First-order gain offset, in coefficient LSB, at which the dither term balances the converter noise.

    The noise of each half converter is in the error and in the gain regressor alike, so the learner settles where
    4 g E[d^2] = -(sigma_a^2 + sigma_b^2), the point of least error power.
    """
    sigma_squared = 2 * (noise ** 2 + QUANTIZATION_POWER)
    return sigma_squared / (4 * DITHER_POWER) / GAIN_LSB


def format_coefficients(values):
    lines = []
    for h, half in enumerate('ab'):
        for p in range(2):
            entries = [entry_number(h, p, j) for j in range(TAPS + 1)]
            text = ' '.join('%7.1f' % values[e] for e in entries)
            lines.append('    lane p%d%s  gain, taps: %s' % (p, half, text))
    return '\n'.join(lines)


# LONG RUN MONITOR

class Monitor:
    """Snapshots of the compiled loop at every chunk: coefficients, centres, extremes and error power."""

    def __init__(self):
        self.edges = []
        self.coefficients = []
        self.words = []
        self.centres = []
        self.low = []
        self.high = []
        self.error_power = []
        self.error_count = []
        self.clipped_pairs = []

    def __call__(self, first_edge, result, model):
        self.edges.append(first_edge + len(result['out_valid']) - 1)
        self.coefficients.append([model.coefficient(e) for e in range(20)])
        active = model.active()
        self.words.append([model.word(active, e) / 4096.0 for e in range(20)])
        self.centres.append([model.word(active, CENTRE_ENTRY + p) / 512.0 for p in range(2)])
        extremes = [model.extremes(e) for e in range(20)]
        self.low.append([low for low, _ in extremes])
        self.high.append([high for _, high in extremes])
        model.clear_extremes()
        errors = pair_errors(result)
        self.error_power.append([float(np.sum(e ** 2)) for e in errors])
        self.error_count.append([len(e) for e in errors])
        flags = result['pair_flags']
        self.clipped_pairs.append(int(np.sum((flags & 3) == 3) + np.sum((flags & 12) == 12)))

    def window(self, fraction):
        """Index range of the snapshots in the last fraction of the run."""
        count = len(self.edges)
        return range(count - max(1, int(round(count * fraction))), count)

    def mean_coefficients(self, fraction):
        return np.mean([self.coefficients[i] for i in self.window(fraction)], axis=0)

    def segment_mean(self, begin, end):
        """Mean coefficients over the snapshots between two fractions of the run."""
        count = len(self.edges)
        first = min(int(round(count * begin)), count - 1)
        last = max(int(round(count * end)), first + 1)
        return np.mean(self.coefficients[first:last], axis=0)

    def mean_words(self, fraction):
        """Mean working words in coefficient LSB, fraction bits included."""
        return np.mean([self.words[i] for i in self.window(fraction)], axis=0)

    def mean_centres(self, fraction):
        return np.mean([self.centres[i] for i in self.window(fraction)], axis=0)

    def extremes(self, fraction=1.0):
        window = self.window(fraction)
        return np.min([self.low[i] for i in window], axis=0), np.max([self.high[i] for i in window], axis=0)

    def error_rms(self, fraction):
        window = self.window(fraction)
        power = np.sum([self.error_power[i] for i in window], axis=0)
        count = np.sum([self.error_count[i] for i in window], axis=0)
        return np.sqrt(power / count)


def run_monitored(scenario, cycles, floor_increment=False):
    model = scenario.fast_model(floor_increment)
    model.clear_extremes()
    monitor = Monitor()
    scenario.run_fast(cycles, chunk=CHUNK, observe=monitor, model=model)
    return monitor


def error_without_learning(config, converter, cycles=CHUNK):
    """Error rms per phase with the learner stopped and every coefficient at zero."""
    frozen = [(address, CTRL_FROZEN if address == 0x10 else value) for address, value in config]
    monitor = run_monitored(Scenario(frozen, converter), cycles)
    return monitor.error_rms(1.0)


# RESPONSE OF THE CORRECTED HALVES

def corrected_responses(coefficients, converter, phase):
    """First-order response of each corrected half of one phase at lags 0, -1 and +1, in coefficient LSB.

    The gain acts on the half's own converter; a tap at offset -1 or +1 acts on the other phase's converter of the
    same half, and the bandwidth FIR of a converter spreads its signal into lag -1.
    """
    responses = []
    for h, half in enumerate('ab'):
        own = converter.halves['p%d%s' % (phase, half)]
        other = converter.halves['p%d%s' % (1 - phase, half)]
        gain = coefficients[entry_number(h, phase, 0)] * GAIN_LSB
        before = coefficients[entry_number(h, phase, 1)] * GAIN_LSB
        after = coefficients[entry_number(h, phase, 2)] * GAIN_LSB
        own_fir = np.append(own.response, [0.0, 0.0])
        other_fir = np.append(other.response, [0.0, 0.0])
        lag0 = (1 + gain) * own.gain[0] * own_fir[0]
        lag_before = (1 + gain) * own.gain[0] * own_fir[1] + before * other.gain[0] * other_fir[0]
        lag_after = after * other.gain[0] * other_fir[0]
        dither_path = (1 + gain) * own.gain[0]
        responses.append((np.array([lag0, lag_before, lag_after]) / GAIN_LSB, dither_path))
    return responses


def check_matched_halves(name, monitor, converter, limit):
    """The corrected halves of each phase agree at every lag; returns the failures."""
    failures = []
    coefficients = monitor.mean_coefficients(0.25)
    for phase in range(2):
        (response_a, dither_a), (response_b, dither_b) = corrected_responses(coefficients, converter, phase)
        difference = response_a - response_b
        print('    phase %d: corrected halves differ by %s LSB at lags 0, -1, +1; dither-path gains %.5f, %.5f'
              % (phase, np.array2string(difference, precision=2), dither_a, dither_b))
        if np.max(np.abs(difference)) > limit:
            failures.append('%s phase %d halves differ by %.2f LSB' % (name, phase, np.max(np.abs(difference))))
    return failures


# CHECK 1: CONVERGENCE

def mismatched_halves(noise=0.5, bandwidth=0.01):
    return {
        'p0a': HalfConverter(gain=1.008, noise=noise),
        'p0b': HalfConverter(response=first_order_response(bandwidth), noise=noise),
        'p1a': HalfConverter(noise=noise),
        'p1b': HalfConverter(gain=0.995, response=first_order_response(bandwidth), noise=noise),
    }


def convergence_run(name, config, converter, cycles):
    floor = np.sqrt(2 * (0.5 ** 2 + QUANTIZATION_POWER))
    before = error_without_learning(config, converter)
    monitor = run_monitored(Scenario(config, converter), cycles)
    after = monitor.error_rms(0.1)
    low, high = monitor.extremes(1.0 / 3)
    print('    error rms before %s LSB, after %s LSB (noise floor %.3f LSB)'
          % (np.array2string(before, precision=3), np.array2string(after, precision=3), floor))
    print('    coefficients, mean over the last quarter:')
    print(format_coefficients(monitor.mean_coefficients(0.25)))
    failures = check_matched_halves(name, monitor, converter, 4.0)
    if np.any(after > 1.1 * floor):
        failures.append('error rms %s above 1.1 times the noise floor' % np.array2string(after, precision=3))
    if np.any(before < 2 * after):
        failures.append('error power did not fall')
    gains = [entry_number(h, p, 0) for h in range(2) for p in range(2)]
    drift = monitor.segment_mean(5.0 / 6, 1.0) - monitor.segment_mean(4.0 / 6, 5.0 / 6)
    print('    mean gain change from the fifth to the last sixth of the run: %s LSB'
          % np.array2string(drift[gains], precision=1))
    if np.max(np.abs(drift[gains])) > 4:
        failures.append('a gain still drifts by %.1f LSB a sixth of the run' % np.max(np.abs(drift[gains])))
    return failures


# Seen to fail with half b's increment given half a's sign.
def check_convergence(cycles):
    name = 'convergence'
    print('%s: p0a +0.8%%, p1b -0.5%%, half b bandwidth FIR (0.99, 0.01), 0.5 LSB noise, MU 2, %d cycles'
          % (name, cycles))
    converter = Converter(spread_multitone(1800), mismatched_halves(), seed=11)
    failures = convergence_run(name, [(0x10, CTRL_ALL), (0x13, 2)], converter, cycles)
    record(name, not failures, '; '.join(failures))


# CHECK 2: DR-1

def dr1_bound(noise):
    return int(np.ceil(noise_equilibrium(noise))) + 4


# Seen to fail with the gain term and its regressor taken on the dither-removed code.
def check_dr1(cycles):
    name = 'dr1_gain_reference'
    noise = 0.5
    bound = dr1_bound(noise)
    print('%s: ideal halves, %.1f LSB noise, MU 4, %d samples per lane, bound +-%d LSB'
          % (name, noise, cycles, bound))
    print('    bound: first-order noise equilibrium %.1f LSB below unity gain plus 4 LSB of jitter'
          % noise_equilibrium(noise))
    converter = Converter(spread_multitone(1800), ideal_halves(noise), seed=21)
    monitor = run_monitored(Scenario([(0x10, CTRL_ALL), (0x13, 4)], converter), cycles)
    low, high = monitor.extremes()
    failures = []
    for h, half in enumerate('ab'):
        for p in range(2):
            e = entry_number(h, p, 0)
            print('    gain p%d%s: range %d to %d LSB, mean over the last quarter %.1f LSB'
                  % (p, half, low[e], high[e], monitor.mean_coefficients(0.25)[e]))
            if max(abs(low[e]), abs(high[e])) > bound:
                failures.append('gain p%d%s reached %d LSB' % (p, half, low[e] if abs(low[e]) > high[e] else high[e]))
    taps_low = min(low[e] for e in range(20) if 0 < e % 5 <= TAPS)
    taps_high = max(high[e] for e in range(20) if 0 < e % 5 <= TAPS)
    print('    taps: range %d to %d LSB' % (taps_low, taps_high))
    record(name, not failures, '; '.join(failures))


# CHECK 3: DR-10

def dr10_scenario():
    halves = ideal_halves(0.5)
    halves['p0a'] = HalfConverter(offset=3.0, noise=0.5)
    halves['p1b'] = HalfConverter(offset=-2.0, noise=0.5)
    converter = Converter(spread_multitone(100), halves, seed=31)
    return Scenario([(0x10, CTRL_ALL), (0x13, 8)], converter)


# Seen to fail with the increment taken by floor shift and the centres held at zero.
def check_dr10(cycles):
    name = 'dr10_rounded_increment'
    bound = dr1_bound(0.5)
    print('%s: p0a +3 LSB and p1b -2 LSB offset, 100 LSB rms input, 0.5 LSB noise, MU 8, %d cycles, bound +-%d LSB'
          % (name, cycles, bound))
    gains = [entry_number(h, p, 0) for h in range(2) for p in range(2)]
    failures = []
    for floor_increment in (False, True):
        monitor = run_monitored(dr10_scenario(), cycles, floor_increment)
        low, high = monitor.extremes()
        mean = monitor.mean_words(0.25)
        label = 'floor shift (contrast, not asserted)' if floor_increment else 'rounded increment'
        print('    %s: gain words p0a p1a p0b p1b mean %s LSB, gains from %d to %d LSB, centres %s LSB'
              % (label, np.array2string(mean[gains], precision=2), min(low[gains]), max(high[gains]),
                 np.array2string(monitor.mean_centres(0.25), precision=2)))
        if not floor_increment and max(abs(min(low[gains])), abs(max(high[gains]))) > bound:
            failures.append('a gain left +-%d LSB' % bound)
    record(name, not failures, '; '.join(failures))


# CHECK 4: CENTRES

# Seen to fail with the centre update removed.
def check_centres(cycles):
    name = 'half_offset_centres'
    noise = 1.0
    print('%s: p0a and p0b 1%% high, p0a 8 LSB above p0b, 3000 LSB sine, %.0f LSB noise, MU 1, %d cycles'
          % (name, noise, cycles))
    halves = ideal_halves(noise)
    halves['p0a'] = HalfConverter(gain=1.01, offset=8.0, noise=noise)
    halves['p0b'] = HalfConverter(gain=1.01, noise=noise)
    converter = Converter(sine(3000, 0.0612), halves, seed=41)
    monitor = run_monitored(Scenario([(0x10, CTRL_ALL), (0x13, 1)], converter), cycles)
    mean = monitor.mean_coefficients(0.5)
    centres = monitor.mean_centres(0.5)
    failures = []

    # Phase 1 has ideal halves and the same noise, so it carries the noise equilibrium alone.
    reference = [(1 + mean[entry_number(h, 1, 0)] * GAIN_LSB) for h in range(2)]
    equilibrium = noise_equilibrium(noise)
    for h, half in enumerate('ab'):
        corrected = (1 + mean[entry_number(h, 0, 0)] * GAIN_LSB) * 1.01
        relative = (corrected - reference[h]) / GAIN_LSB
        absolute = (corrected - 1) / GAIN_LSB
        print('    p0%s: gain %.1f LSB, corrected gain %.5f, %.1f LSB from phase 1, %.1f LSB from one'
              % (half, mean[entry_number(h, 0, 0)], corrected, relative, absolute))
        if abs(relative) > 16:
            failures.append('p0%s corrected gain %.1f LSB away from phase 1' % (half, relative))
        if not -equilibrium - 8 <= absolute <= 8:
            failures.append('p0%s corrected gain %.1f LSB away from one' % (half, absolute))
    expected_centre = 8.0 * (1 + mean[entry_number(0, 0, 0)] * GAIN_LSB)
    print('    phase 1 gains %.1f and %.1f LSB; first-order noise equilibrium %.1f LSB'
          % (mean[entry_number(0, 1, 0)], mean[entry_number(1, 1, 0)], -equilibrium))
    print('    centres %.3f and %.3f LSB; p0a offset after correction %.3f LSB' % (centres[0], centres[1], expected_centre))
    if abs(centres[0] - expected_centre) > 0.5 or abs(centres[1]) > 0.5:
        failures.append('centres %s LSB' % np.array2string(centres, precision=3))
    record(name, not failures, '; '.join(failures))


# CHECK 5: CLIPPING

# Seen to fail with the raw-code test removed from the clip flag.
def check_clipping(cycles):
    name = 'clipped_pairs'
    print('%s: exact converters, 8185 LSB sine, MU 4, %d cycles' % (name, cycles))
    converter = Converter(sine(8185, 0.0173), ideal_halves(0.0), seed=51)
    scenario = Scenario([(0x10, CTRL_ALL), (0x13, 4)], converter)
    result, model, _ = scenario.run_python(cycles)
    clipped = int(np.sum((result['pair_flags'] & 0x3) == 0x3) + np.sum((result['pair_flags'] & 0xC) == 0xC))
    moved = [(e, model.working[e]) for e in range(32) if model.working[e]]
    print('    clipped pairs %d of %d, coefficient words away from zero %d' % (clipped, 2 * cycles, len(moved)))
    failures = []
    if clipped < cycles // 100:
        failures.append('only %d clipped pairs' % clipped)
    if moved:
        failures.append('words moved: %s' % moved[:4])
    record(name, not failures, '; '.join(failures))


# CHECK 6: DITHER LATENCIES WITH A DELAY OF TWO

DELAY_TWO_CONFIG = [(0x10, CTRL_ALL), (0x11, 0x02), (0x12, 0x62), (0x13, 2)]     # L_a 3, L_b 7


# Seen to fail with DLAT giving half b a latency of 6.
def check_dither_latency(cycles, converge_cycles):
    name = 'dither_latency_delay2'
    print('%s: DELAY +2, L_a 3, L_b 7, exact converters, %d cycles' % (name, cycles))
    signal = spread_multitone(1500)
    converter = Converter(signal, ideal_halves(0.0), latency=(3, 7), delay=2, seed=61)
    scenario = Scenario(DELAY_TWO_CONFIG, converter)
    result, model, _ = scenario.run_python(cycles)

    # Output of edge t belongs to aligned cycle t - 8, whose samples convert input samples 2(t - 8) + p.
    edges = np.arange(1, cycles + 1)
    shown = result['out_valid'] == 1
    expected = np.stack([4 * np.floor(signal.values(2 * (edges - 8) + p) + 0.5) for p in range(2)], axis=1)
    residue = result['out'][shown] - expected[shown]
    wrong = int(np.count_nonzero(residue))
    moved = sum(1 for value in model.working if value)
    print('    outputs compared %d, outputs with a dither residue %d, largest %s quarter LSB, words moved %d'
          % (2 * int(np.sum(shown)), wrong, int(np.max(np.abs(residue))) if wrong else 0, moved))
    failures = []
    if np.sum(shown) < cycles - 16:
        failures.append('only %d valid outputs' % np.sum(shown))
    if wrong or moved:
        failures.append('%d outputs kept a dither residue, %d words moved' % (wrong, moved))

    print('  convergence with the same settings: mismatched converters as in the convergence check, %d cycles'
          % converge_cycles)
    converter = Converter(spread_multitone(1800), mismatched_halves(), latency=(3, 7), delay=2, seed=62)
    failures += convergence_run(name, DELAY_TWO_CONFIG, converter, converge_cycles)
    record(name, not failures, '; '.join(failures))


# CHECK 7: COMPILED LOOP AGAINST THE PYTHON MODEL

def equivalence_scenarios(cycles):
    halves = {
        'p0a': HalfConverter(gain=(1.008, 1.012, 0.991, 1.0), offset=3.0, noise=0.7),
        'p0b': HalfConverter(gain=1.0, response=first_order_response(0.02), noise=0.7),
        'p1a': HalfConverter(gain=1.0, offset=-2.0, noise=0.7),
        'p1b': HalfConverter(gain=(0.995, 1.0, 1.004, 0.99), response=first_order_response(0.02), noise=0.7),
    }
    valid, ranges = bursts(cycles, seed=71, lengths=(1, 60), gaps=(0, 5), ranges=(0, 1, 2, 3), switch_inside=0.3)
    preload = [(0x80 | 1 << 5 | 0, 0x123456), (0x80 | 2 << 5 | 6, 0xF00000), (0x80 | 3 << 5 | 13, 0x0ABCDE),
               (0x80 | 3 << 5 | 21, 0xFF0000), (0x80 | 0 << 5 | 17, 0x7FFFFF)]
    signal = spread_multitone(6000)
    yield ('bursts, four ranges, delay -1, L_a 2, L_b 5, MU 3, near full scale',
           Scenario([(0x10, CTRL_ALL), (0x11, 0x7), (0x12, 0x41), (0x13, 3)] + preload,
                    Converter(signal, halves, latency=(2, 5), delay=-1, seed=72), recorded(valid, ranges)),
           cycles)
    yield ('full load in range 2, DELAY 0x5 (acts as -2), L_a 1, L_b 8, MU 0',
           Scenario([(0x10, CTRL_ALL), (0x11, 0x5), (0x12, 0x70), (0x13, 0)] + preload,
                    Converter(signal, halves, latency=(1, 8), delay=-2, seed=73), full_load(2)),
           cycles // 5)
    yield ('learner stopped by dither off, bursts, delay +1',
           Scenario([(0x10, 0x03), (0x11, 0x1), (0x13, 2)] + preload,
                    Converter(signal, halves, delay=1, seed=74), recorded(valid, ranges)),
           cycles // 10)

    # The p0a gain's optimum lies beyond its rail, so the learner clamps it and stops after about 1,700 edges.
    halves = dict(halves, p0a=HalfConverter(gain=1.10, offset=3.0, noise=0.7))
    yield ('SAT_HOLD set, p0a 10% high, full load in range 0, MU 0',
           Scenario([(0x10, CTRL_HOLD), (0x13, 0), (0x80, 0xC00000)],
                    Converter(spread_multitone(3000), halves, seed=75), full_load(0)),
           cycles // 10)


# Seen to fail with the compiled tap registers copied after the update instead of before.
def check_fast_equivalence(cycles):
    name = 'fast_equals_python'
    failures = []
    for label, scenario, count in equivalence_scenarios(cycles):
        started = time.time()
        expected, model, _ = scenario.run_python(count, hashes=True)
        python_seconds = time.time() - started
        pieces = []
        fast = scenario.run_fast(count, chunk=9973, observe=lambda first, result, m: pieces.append(result),
                                 hashes=True)
        mismatched = []
        for key in expected:
            actual = np.concatenate([piece[key] for piece in pieces])
            differs = np.nonzero(np.any((actual != expected[key]).reshape(count, -1), axis=1))[0]
            if len(differs):
                mismatched.append('%s from edge %d' % (key, differs[0] + 1))
        words = all(model.word(s, e) == fast.word(s, e) for s in range(4) for e in range(32))
        if not words:
            mismatched.append('final words')
        if (model.sat, model.run) != (fast.sat(), fast.run_flag()):
            mismatched.append('final SAT and RUN %d %d against %d %d'
                              % (model.sat, model.run, fast.sat(), fast.run_flag()))
        held = any(address == 0x10 and value & SAT_HOLD for address, value in scenario.config)
        if held and model.run:
            mismatched.append('a learner that never stopped')
        switches = int(np.count_nonzero(np.diff(expected['hash']) != 0))
        print('    %s: %d edges, %d valid outputs, %d clipped pairs, %d edges that changed a word, SAT %d, RUN %d, '
              'python %.1f s: %s'
              % (label, count, int(np.sum(expected['out_valid'])),
                 int(np.sum((expected['pair_flags'] & 3) == 3) + np.sum((expected['pair_flags'] & 12) == 12)),
                 switches, model.sat, model.run, python_seconds, 'equal' if not mismatched else ', '.join(mismatched)))
        if mismatched:
            failures.append(label)
    record(name, not failures, 'differs in ' + '; '.join(failures))


# CHECK 8: REGISTER WRITES AND READS

def word_address(range_set, entry):
    return 0x80 | range_set << 5 | entry


# Seen to fail with a ring write applied before the learner update of the same edge.
def check_register_writes():
    name = 'register_writes'
    print('%s: writes at given edges against the rules of the register map' % name)
    rng = np.random.default_rng(81)
    codes = rng.integers(-3000, 3000, size=(400, 4)).tolist()
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    def fresh():
        model = MidletonCal()
        for address, value in ((0x10, CTRL_ALL), (0x13, 4)):
            model.configure(address, value)
        return model

    # A write and a learner update on one entry at one edge: the write wins.
    twin = fresh()
    edge = None
    for i in range(200):
        before = twin.working[0]
        twin.step(1, 0, codes[i])
        if i > 20 and twin.working[0] != before:
            edge = i
            break
    expect(edge is not None, 'no learner update on the p0a gain')
    model = fresh()
    for i in range(edge):
        model.step(1, 0, codes[i])
    model.step(1, 0, codes[edge], writes=[(word_address(0, 0), 0x012345)])
    expect(model.read(word_address(0, 0)) == 0x012345, 'write lost against an update: %06X'
           % model.read(word_address(0, 0)))
    model.step(1, 0, codes[edge + 1])
    expect(model.coefficient[0] == 0x012, 'tap register %d one edge after the write' % model.coefficient[0])

    # A write that lands on a switch edge is held for one edge and lands in its set's new place.
    model = fresh()
    for i in range(30):
        model.step(1, 0, codes[i])
    model.step(1, 1, codes[30])
    model.step(0, 0, codes[31])
    stored = model.read(word_address(1, 5))
    old_active = model.read(word_address(0, 6))
    model.step(0, 0, codes[32], writes=[(word_address(1, 5), 0x0ABCDE), (word_address(0, 6), 0x054321)])
    expect(model.switched and model.active == 1, 'no switch two edges after a valid cycle in range 1')
    expect(model.read(word_address(1, 5)) == stored, 'held write visible at the switch edge')
    expect(model.read(word_address(0, 6)) == old_active, 'held write to the old set visible at the switch edge')
    model.step(0, 0, codes[33])
    expect(model.working[5] == 0x0ABCDE, 'held write did not reach the working set')
    expect(model.banks[model.slot_of_set[0]][6] == 0x054321, 'held write did not reach the bank slot of set 0')

    # Configuration fields, unmapped entries and the state register.
    model = fresh()
    model.step(0, 0, codes[0], writes=[(0x10, 0xFF), (0x11, 0xFF), (0x12, 0xFF), (0x13, 0xFF)])
    expect([model.read(a) for a in (0x10, 0x11, 0x12, 0x13)] == [0x0F, 0x07, 0x77, 0x0F],
           'configuration read-back %s' % [model.read(a) for a in (0x10, 0x11, 0x12, 0x13)])
    expect(model.read(word_address(0, 4)) is None and model.read(word_address(2, 25)) is None,
           'unused entries answer')
    model.step(0, 0, codes[1], writes=[(0x10, CTRL_FROZEN)])
    expect(model.read(0x14) == 0x10, 'STATE %02X one edge after LEARN_EN fell' % model.read(0x14))
    model.step(0, 0, codes[2])
    expect(model.read(0x14) == 0x00, 'STATE %02X two edges after LEARN_EN fell' % model.read(0x14))

    for failure in failures:
        print('    ' + failure)
    record(name, not failures, '; '.join(failures))


# CHECK 9: TAP SUMS WITH CLIPPED NEIGHBOURS

# Seen to fail with the neighbour codes left out of the clip flag.
def check_tap_sums(cycles, bound):
    name = 'tap_sums_clipped_peaks'
    print('%s: mismatched converters as in the convergence check, 2600 LSB rms multitone whose peaks clip, MU 2, '
          '%d cycles, bound +-%d LSB' % (name, cycles, bound))
    converter = Converter(spread_multitone(2600), mismatched_halves(), seed=91)
    monitor = run_monitored(Scenario([(0x10, CTRL_ALL), (0x13, 2)], converter), cycles)
    clipped = sum(monitor.clipped_pairs)
    print('    clipped pairs %d of %d (%.3f%%)' % (clipped, 2 * cycles, 100.0 * clipped / (2 * cycles)))

    # A common change of both halves' taps barely moves the error, so a clipped neighbour that the clip rule lets
    # through drags their sum unchecked.
    words = np.array(monitor.words)
    failures = []
    for p in range(2):
        for j in range(TAPS):
            sums = words[:, entry_number(0, p, 1 + j)] + words[:, entry_number(1, p, 1 + j)]
            largest = sums[np.argmax(np.abs(sums))]
            print('    lane p%d, tap at offset %+d: sum of halves a and b %.1f LSB at the end, %.1f LSB at most'
                  % (p, OFFSETS[j], sums[-1], largest))
            if abs(largest) > bound:
                failures.append('p%d offset %+d tap sum reached %.1f LSB' % (p, OFFSETS[j], largest))
    record(name, not failures, '; '.join(failures))


# CHECK 10: SATURATION FLAG

RAIL_HIGH = (1 << 23) - 1
RAIL_LOW = -(1 << 23)


def sat_flag(model):
    return model.read(ADDR_STATE) >> SAT_BIT & 1


# Seen to fail with the clearing write winning over a clamp at the same edge.
def check_saturation_flag():
    name = 'saturation_flag'
    print('%s: learner updates driven over and onto each rail, SAT writes, ring writes, a switch and a reset' % name)
    rng = np.random.default_rng(101)
    codes = rng.integers(-3000, 3000, size=(200, 4)).tolist()
    entries = {0: 'gain p0a', entry_number(1, 1, 2): 'tap p1b offset %+d' % OFFSETS[1], CENTRE_ENTRY + 1: 'centre p1'}
    other_entry = entry_number(1, 0, 0)
    failures = []

    def expect(condition, text):
        print('    %s %s' % ('ok  ' if condition else 'MISS', text))
        if not condition:
            failures.append(text)

    def fresh(config=()):
        model = MidletonCal()
        for address, value in [(0x10, CTRL_ALL), (0x13, 4)] + list(config):
            assert model.configure(address, value)
        return model

    def advance(model, last, writes=None, ranges=None):
        while model.edge < last:
            t = model.edge + 1
            model.step(1, (ranges or {}).get(t, 0), codes[t - 1], writes=(writes or {}).get(t, ()))
        return model

    # Edges of the first learner step of each entry in each direction, on a run without writes
    twin = fresh()
    first_step = {}
    for t in range(1, len(codes) + 1):
        before = list(twin.working)
        advance(twin, t)
        for entry in entries:
            change = twin.working[entry] - before[entry]
            key = (entry, 1 if change > 0 else -1)
            if t >= 20 and change and key not in first_step:
                first_step[key] = (t, change)
    missing = [(entries[e], d) for e in entries for d in (1, -1) if (e, d) not in first_step]
    if missing:
        raise RuntimeError('no learner step found for %s' % missing)

    def approach(entry, direction, overshoot, writes=(), ranges=None, config=()):
        """Runs to the update edge with the word written one edge before, so that the update lands beyond the rail
        by overshoot. writes holds (edge offset from the update edge, address, value)."""
        edge, change = first_step[entry, direction]
        rail = RAIL_HIGH if direction > 0 else RAIL_LOW
        start = rail - change + direction * overshoot
        schedule = {edge - 1: [(word_address(0, entry), start & 0xFFFFFF)]}
        for offset, address, value in writes:
            schedule.setdefault(edge + offset, []).append((address, value))
        model = advance(fresh(config), edge - 1, schedule, ranges)
        before = sat_flag(model)
        advance(model, edge, schedule, ranges)
        text = '%s, word %d plus step %+d at edge %d' % (entries[entry], start, change, edge)
        if before:
            expect(False, '%s: SAT already set one edge before' % text)
        return model, edge, rail, start, before, text

    # Over and onto each rail
    for entry in entries:
        for direction in (1, -1):
            for overshoot, expected in ((1, 1), (0, 0)):
                model, edge, rail, start, before, text = approach(entry, direction, overshoot)
                expect(before == 0 and model.working[entry] == rail and sat_flag(model) == expected,
                       '%s %s: word %d, SAT %d before and %d after (expected 0 and %d)'
                       % (text, 'over the rail' if overshoot else 'exactly onto the rail', model.working[entry],
                          before, sat_flag(model), expected))

    # Collisions at the clamping edge
    for entry in entries:
        model, edge, rail, start, before, text = approach(entry, 1, 1, writes=[(0, ADDR_STATE, 0x20)])
        expect(model.working[entry] == rail and sat_flag(model) == 1,
               '%s, SAT write of 0x20 at that edge: SAT %d (expected 1, the clamp wins)' % (text, sat_flag(model)))

        model, edge, rail, start, before, text = approach(entry, 1, 1, writes=[(0, word_address(0, entry), 0x7FFFFF)])
        expect(model.working[entry] == RAIL_HIGH and sat_flag(model) == 0,
               '%s, ring write of 0x7FFFFF to the entry at that edge: word %d, SAT %d (expected %d and 0)'
               % (text, model.working[entry], sat_flag(model), RAIL_HIGH))

        model, edge, rail, start, before, text = approach(entry, 1, 1, writes=[(0, word_address(0, other_entry), 0)])
        expect(model.working[entry] == rail and sat_flag(model) == 1,
               '%s, ring write to %s at that edge: SAT %d (expected 1)' % (text, 'gain p0b', sat_flag(model)))

        model, edge, rail, start, before, text = approach(entry, 1, 1, writes=[(0, word_address(2, entry), 0)])
        expect(model.working[entry] == rail and sat_flag(model) == 1,
               '%s, ring write to the same entry of stored set 2 at that edge: SAT %d (expected 1)'
               % (text, sat_flag(model)))

        edge = first_step[entry, 1][0]
        model, edge, rail, start, before, text = approach(entry, 1, 1, ranges={edge - 2: 1},
                                                          config=[(word_address(1, entry), 0x800000)])
        stored = model.word(0, entry)
        expect(model.switched and model.active == 1 and stored == start and model.working[entry] == RAIL_LOW
               and sat_flag(model) == 0,
               '%s, switch to set 1 (word 0x800000) at that edge: set 0 keeps %d, W loads %d, SAT %d '
               '(expected %d, %d, 0)' % (text, stored, model.working[entry], sat_flag(model), start, RAIL_LOW))

        model, edge, rail, start, before, text = approach(entry, 1, 1, writes=[(-2, 0x10, CTRL_FROZEN)])
        expect(model.working[entry] == start and sat_flag(model) == 0,
               '%s, LEARN_EN cleared two edges before: word %d, SAT %d (expected %d and 0)'
               % (text, model.working[entry], sat_flag(model), start))

    # Clear, hold and reset after a clamp
    entry = 0
    model, edge, rail, start, before, text = approach(entry, 1, 1)
    sequence = [
        ('ring write of 0 to the entry', [(word_address(0, entry), 0)], 1, 0x30),
        ('SAT write of 0x00', [(ADDR_STATE, 0x00)], 1, 0x30),
        ('SAT write of 0xFF', [(ADDR_STATE, 0xFF)], 0, 0x10),
        ('no write', [], 0, 0x10),
    ]
    for offset, (label, writes, expected, state) in enumerate(sequence, 1):
        advance(model, edge + offset, {edge + offset: writes})
        expect(sat_flag(model) == expected and model.read(ADDR_STATE) == state,
               '%s, then %s at edge %d: STATE 0x%02X (expected 0x%02X)'
               % (text, label, edge + offset, model.read(ADDR_STATE), state))
    advance(model, edge + 40)
    expect(sat_flag(model) == 0, 'no clamp for 36 more edges: SAT %d (expected 0)' % sat_flag(model))

    model, edge, rail, start, before, text = approach(entry, 1, 1)
    model.reset()
    expect(model.read(ADDR_STATE) == 0, '%s, then a sample reset: STATE 0x%02X (expected 0x00)'
           % (text, model.read(ADDR_STATE)))

    record(name, not failures, '; '.join(failures))


# CHECK 11: SATURATION HOLD

def state_flags(model):
    state = model.read(ADDR_STATE)
    return state >> 4 & 1, state >> SAT_BIT & 1


# Seen to fail with RUN loaded without SAT_HOLD, with SAT_HOLD taken one edge late, and with CTRL read back with three
# bits.
def check_saturation_hold():
    name = 'saturation_hold'
    print('%s: a clamp with SAT_HOLD set and clear, the clearing write, a CTRL write of each value of bit 3, also at '
          'the clamp\'s edge, and the read-back of CTRL' % name)
    rng = np.random.default_rng(111)
    codes = rng.integers(-3000, 3000, size=(260, 4)).tolist()
    entry = 0
    failures = []

    def expect(condition, text):
        print('    %s %s' % ('ok  ' if condition else 'MISS', text))
        if not condition:
            failures.append(text)

    def fresh(ctrl):
        model = MidletonCal()
        for address, value in ((0x10, ctrl), (0x13, 4)):
            assert model.configure(address, value)
        return model

    def advance(model, last, writes=None):
        """Runs to edge last; returns the working words after each edge, keyed by edge."""
        words = {}
        while model.edge < last:
            t = model.edge + 1
            model.step(1, 0, codes[t - 1], writes=(writes or {}).get(t, ()))
            words[t] = list(model.working)
        return words

    def still(words, first, last):
        """The first edge from first to last at which a word changed, or None."""
        for t in range(first, last + 1):
            if words[t] != words[t - 1]:
                return t
        return None

    # CTRL read-back
    model = fresh(CTRL_HOLD)
    expect(model.read(0x10) == 0x0F, 'CTRL 0x%02X after a configuration write of 0x0F (expected 0x0F)'
           % model.read(0x10))
    readings = []
    for value in (0xFF, 0x08, 0x07):
        advance(model, model.edge + 1, {model.edge + 1: [(0x10, value)]})
        readings.append(model.read(0x10))
    expect(readings == [0x0F, 0x08, 0x07], 'CTRL after writes of 0xFF, 0x08 and 0x07: %s (expected 0x0F, 0x08, 0x07)'
           % ', '.join('0x%02X' % value for value in readings))
    model.reset()
    expect(model.read(0x10) == 0x00, 'CTRL 0x%02X after a sample reset (expected 0x00)' % model.read(0x10))

    # Positive steps of the p0a gain on a run without writes, one followed by a step down and one by a step up
    twin = fresh(CTRL_HOLD)
    words = advance(twin, 200)
    steps = {t: words[t][entry] - words[t - 1][entry] for t in range(21, 201)}
    down = [t for t in range(21, 200) if steps[t] > 0 and steps[t + 1] < 0]
    up = [t for t in range(21, 200) if steps[t] > 0 and steps[t + 1] > 0]
    if not down or not up:
        raise RuntimeError('no pair of p0a gain steps of the needed signs')

    def arming(edge):
        """A ring write one edge before edge, so that the p0a gain update of edge clamps by one."""
        return {edge - 1: [(word_address(0, entry), RAIL_HIGH - steps[edge] + 1)]}

    clamp = down[0]
    setup = arming(clamp)
    text = 'gain p0a at %d plus step %+d at edge %d' % (RAIL_HIGH - steps[clamp] + 1, steps[clamp], clamp)

    # Held at the clamp
    held = fresh(CTRL_HOLD)
    free = fresh(CTRL_ALL)
    held_words = advance(held, clamp - 1, setup)
    advance(free, clamp - 1, setup)
    flags = {}
    for t in range(clamp, clamp + 3):
        held_words.update(advance(held, t))
        flags[t] = state_flags(held)
    free_words = advance(free, clamp + 1)
    expect(held_words[clamp][entry] == RAIL_HIGH and flags[clamp] == (1, 1),
           '%s, SAT_HOLD set: word %d, RUN and SAT %s after the clamp (expected %d and (1, 1))'
           % (text, held_words[clamp][entry], flags[clamp], RAIL_HIGH))
    expect(flags[clamp + 1] == (0, 1) and flags[clamp + 2] == (0, 1),
           'RUN and SAT %s one edge and %s two edges after the clamp (expected (0, 1) twice)'
           % (flags[clamp + 1], flags[clamp + 2]))
    expect(held_words[clamp + 1] != held_words[clamp] and held_words[clamp + 1] == free_words[clamp + 1],
           'the updates due one edge after the clamp land as with SAT_HOLD clear: %s'
           % ('yes' if held_words[clamp + 1] == free_words[clamp + 1] else 'no')
           + ('' if held_words[clamp + 1] != held_words[clamp] else ', but none changed a word'))
    tap_registers = list(held.coefficient)
    written = clamp + 20
    cleared = clamp + 30
    held_words.update(advance(held, written - 1))
    moved = still(held_words, clamp + 2, written - 1)
    expect(moved is None and held.coefficient == tap_registers,
           'no word or tap register changes from edge %d to %d: %s'
           % (clamp + 2, written - 1, 'first change at edge %d' % moved if moved else
              'tap registers %s' % ('equal' if held.coefficient == tap_registers else 'changed')))

    # Clearing write
    flags_cleared = []
    schedule = {written: [(word_address(0, entry), 0)], cleared: [(ADDR_STATE, 1 << SAT_BIT)]}
    for t in (cleared, cleared + 1):
        held_words.update(advance(held, t, schedule))
        flags_cleared.append(state_flags(held))
    expect(held_words[written][entry] == 0 and
           all(held_words[written][e] == held_words[clamp + 1][e] for e in range(32) if e != entry),
           'ring write of 0 to the gain at edge %d lands while held, and no other word moves' % written)
    held_words.update(advance(held, cleared + 40))
    moved = still(held_words, written + 1, cleared + 40)
    expect(flags_cleared == [(0, 0), (1, 0)] and moved == cleared + 12 and state_flags(held) == (1, 0),
           'SAT write of 0x20 at edge %d: RUN and SAT %s and %s at that edge and the next, first word change at edge '
           '%s, %s 40 edges later (expected (0, 0), (1, 0), edge %d, (1, 0))'
           % (cleared, flags_cleared[0], flags_cleared[1], moved, state_flags(held), cleared + 12))

    # CTRL write with bit 3 clear
    landed = clamp + 10
    model = fresh(CTRL_HOLD)
    model_words = advance(model, landed - 1, setup)
    flags_landed = []
    for t in (landed, landed + 1):
        model_words.update(advance(model, t, {landed: [(0x10, CTRL_ALL)]}))
        flags_landed.append(state_flags(model))
    model_words.update(advance(model, landed + 20))
    moved = still(model_words, clamp + 2, landed + 20)
    expect(flags_landed == [(0, 1), (1, 1)] and moved == landed + 12,
           'CTRL write of 0x07 at edge %d while held: RUN and SAT %s and %s at that edge and the next, first word '
           'change at edge %s (expected (0, 1), (1, 1) and edge %d)'
           % (landed, flags_landed[0], flags_landed[1], moved, landed + 12))

    # Clearing writes at the clamp's edge and the next
    cases = [
        (clamp, 0, 'step down', [(1, 1), (0, 1), (0, 1)]),
        (clamp, 1, 'step down', [(1, 1), (0, 0), (1, 0)]),
        (up[0], 1, 'step up that clamps again', [(1, 1), (0, 1), (0, 1)]),
    ]
    for edge, offset, label, expected in cases:
        model = fresh(CTRL_HOLD)
        schedule = arming(edge)
        schedule[edge + offset] = [(ADDR_STATE, 1 << SAT_BIT)]
        seen = []
        for t in range(edge, edge + 3):
            advance(model, t, schedule)
            seen.append(state_flags(model))
        expect(seen == expected, 'clamp at edge %d with a %s at the next, SAT write of 0x20 at edge %d: RUN and SAT '
               '%s from the clamp on (expected %s)' % (edge, label, edge + offset, seen, expected))

    # CTRL writes at the clamp's edge
    reference = fresh(CTRL_ALL)
    reference_words = advance(reference, clamp + 30, setup)

    def write_ctrl_at_clamp(start, written):
        model = fresh(start)
        schedule = dict(setup)
        schedule[clamp] = [(0x10, written)]
        model_words = advance(model, clamp - 1, schedule)
        seen = []
        for t in range(clamp, clamp + 3):
            model_words.update(advance(model, t, schedule))
            seen.append(state_flags(model))
        return model, model_words, seen

    model, model_words, seen = write_ctrl_at_clamp(CTRL_HOLD, CTRL_ALL)
    model_words.update(advance(model, clamp + 30))
    moved = still(model_words, clamp + 2, clamp + 11)
    same = all(model_words[t] == reference_words[t] for t in range(clamp, clamp + 31))
    expect(seen == [(1, 1)] * 3 and moved is not None and same,
           '%s, SAT_HOLD set, CTRL write of 0x07 at that edge: RUN and SAT %s from the clamp on, first word change '
           'from edge %d to %d %s, words %s SAT_HOLD clear to edge %d (expected (1, 1) three times, a change, the '
           'same)' % (text, seen, clamp + 2, clamp + 11, 'at %d' % moved if moved else 'none',
                      'as with' if same else 'not as with', clamp + 30))

    model, model_words, seen = write_ctrl_at_clamp(CTRL_ALL, CTRL_HOLD)
    tap_registers = list(model.coefficient)
    model_words.update(advance(model, clamp + 30))
    moved = still(model_words, clamp + 2, clamp + 30)
    expect(seen == [(1, 1), (0, 1), (0, 1)] and model_words[clamp + 1] == reference_words[clamp + 1]
           and model_words[clamp + 1] != model_words[clamp] and moved is None and model.coefficient == tap_registers,
           '%s, SAT_HOLD clear, CTRL write of 0x0F at that edge: RUN and SAT %s from the clamp on, updates of edge %d '
           '%s, word change from edge %d to %d %s, tap registers %s (expected (1, 1), (0, 1), (0, 1), landed, none, '
           'unchanged)' % (text, seen, clamp + 1,
                           'landed' if model_words[clamp + 1] == reference_words[clamp + 1] else 'not as with '
                           'SAT_HOLD clear', clamp + 2, clamp + 30, 'at %d' % moved if moved else 'none',
                           'unchanged' if model.coefficient == tap_registers else 'changed'))

    # SAT_HOLD clear through the clamp, then set while SAT stands
    free_words.update(advance(free, clamp + 20))
    running = state_flags(free) == (1, 1)
    moves = [t for t in range(clamp + 2, clamp + 21) if free_words[t] != free_words[t - 1]]
    expect(running and len(moves) > 10,
           '%s, SAT_HOLD clear: RUN and SAT %s 20 edges later, words changed at %d of the 19 edges after the clamp\'s '
           'next one (expected (1, 1) and most)' % (text, state_flags(free), len(moves)))
    armed = clamp + 20
    free_words.update(advance(free, armed + 30, {armed + 1: [(0x10, CTRL_HOLD)]}))
    moved = still(free_words, armed + 3, armed + 30)
    expect(free_words[armed + 2] != free_words[armed + 1] and moved is None and state_flags(free) == (0, 1),
           'CTRL write of 0x0F at edge %d with SAT standing: updates land one edge later, no word changes from edge '
           '%d to %d (%s), RUN and SAT %s (expected (0, 1))'
           % (armed + 1, armed + 3, armed + 30, 'first at %d' % moved if moved else 'none', state_flags(free)))

    record(name, not failures, '; '.join(failures))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=('short', 'long'))
    parser.add_argument('--only', help='comma-separated check names')
    arguments = parser.parse_args()

    if arguments.mode == 'short':
        checks = [
            ('convergence', lambda: check_convergence(10_000_000)),
            ('dr1_gain_reference', lambda: check_dr1(6_000_000)),
            ('dr10_rounded_increment', lambda: check_dr10(4_000_000)),
            ('half_offset_centres', lambda: check_centres(6_000_000)),
            ('clipped_pairs', lambda: check_clipping(20_000)),
            ('dither_latency_delay2', lambda: check_dither_latency(20_000, 12_000_000)),
            ('fast_equals_python', lambda: check_fast_equivalence(100_000)),
            ('register_writes', check_register_writes),
            ('saturation_flag', check_saturation_flag),
            ('saturation_hold', check_saturation_hold),
            ('tap_sums_clipped_peaks', lambda: check_tap_sums(4_000_000, 8)),
        ]
    else:
        checks = [
            ('dr1_gain_reference', lambda: check_dr1(100_000_000)),
            ('dr10_rounded_increment', lambda: check_dr10(100_000_000)),
            ('tap_sums_clipped_peaks', lambda: check_tap_sums(100_000_000, 8)),
        ]
    if arguments.only:
        selected = arguments.only.split(',')
        checks = [check for check in checks if check[0] in selected]

    for name, check in checks:
        started = time.time()
        try:
            check()
        except Exception:
            traceback.print_exc()
            record(name, False, 'the check did not run to its end')
        print('    (%.1f s)' % (time.time() - started), flush=True)

    failed = sum(1 for _, passed in results if not passed)
    print('%d passed, %d failed' % (len(results) - failed, failed))
    return 1 if failed or not results else 0


if __name__ == '__main__':
    sys.exit(main())
