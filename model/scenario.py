import numpy as np

from converter import HISTORY_EDGES
from fast.fast_model import FastModel
from midleton_cal_model import ADDR_CTRL, DITHER_EN, MidletonCal, dither_ports


# TRAFFIC

def full_load(range_tag=0):
    def traffic(first_edge, count):
        return np.ones(count, dtype=np.uint8), np.full(count, range_tag, dtype=np.uint8)
    return traffic


def recorded(valid, ranges, first_edge=1):
    """Traffic from arrays whose element 0 belongs to first_edge; idle outside them."""
    valid = np.asarray(valid, dtype=np.uint8)
    ranges = np.asarray(ranges, dtype=np.uint8)

    def traffic(edge, count):
        out_valid = np.zeros(count, dtype=np.uint8)
        out_ranges = np.zeros(count, dtype=np.uint8)
        start = max(edge, first_edge)
        stop = min(edge + count, first_edge + len(valid))
        if start < stop:
            out_valid[start - edge:stop - edge] = valid[start - first_edge:stop - first_edge]
            out_ranges[start - edge:stop - edge] = ranges[start - first_edge:stop - first_edge]
        return out_valid, out_ranges
    return traffic


def bursts(count, seed, lengths=(1, 40), gaps=(0, 6), ranges=(0,), range_hold=(1, 4), switch_inside=0.0):
    """Valid bursts with idle gaps; each burst keeps one range unless a switch inside it is drawn."""
    rng = np.random.default_rng(seed)
    valid = np.zeros(count, dtype=np.uint8)
    tags = np.zeros(count, dtype=np.uint8)
    position = 0
    tag = ranges[0]
    bursts_left = int(rng.integers(*range_hold))
    while position < count:
        length = int(rng.integers(*lengths))
        end = min(position + length, count)
        valid[position:end] = 1
        tags[position:end] = tag
        if switch_inside and length > 2 and rng.random() < switch_inside:
            middle = position + int(rng.integers(1, length))
            tags[middle:end] = ranges[int(rng.integers(len(ranges)))]
        gap = int(rng.integers(*gaps))
        tags[end:end + gap] = int(rng.integers(4))
        position = end + gap
        bursts_left -= 1
        if bursts_left <= 0:
            tag = ranges[int(rng.integers(len(ranges)))]
            bursts_left = int(rng.integers(*range_hold))
    return valid, tags


# CLOSED LOOP

class Scenario:
    """A configuration, a converter and traffic; the converter sees the dither that the block drives."""

    def __init__(self, config, converter, traffic=None, taps=3):
        self.config = list(config)
        self.converter = converter
        self.traffic = traffic or full_load()
        self.taps = taps
        ctrl = [value for address, value in self.config if address == ADDR_CTRL]
        self.dither_enabled = bool(ctrl and ctrl[-1] & DITHER_EN)

    def dither(self, first_edge, count):
        """D_p(t) for t from first_edge - 8 to the last of count edges."""
        return [dither_ports(p, first_edge - HISTORY_EDGES, count + HISTORY_EDGES, self.dither_enabled)
                for p in range(2)]

    def inputs(self, first_edge, count):
        valid, ranges = self.traffic(first_edge, count)
        dither = self.dither(first_edge, count)
        codes = self.converter.codes(first_edge, ranges, dither)
        return valid, ranges, codes, dither

    def python_model(self):
        model = MidletonCal(self.taps)
        for address, value in self.config:
            assert model.configure(address, value)
        return model

    def fast_model(self, floor_increment=False):
        model = FastModel(self.taps, floor_increment)
        for address, value in self.config:
            assert model.configure(address, value)
        return model

    def run_python(self, count, hashes=False, model=None, first_edge=1):
        """Runs the Python model; returns per-edge arrays in the layout of FastModel.run and the model."""
        model = model or self.python_model()
        assert model.edge == first_edge - 1
        if first_edge == 1:
            self.converter.restart()
        valid, ranges, codes, dither = self.inputs(first_edge, count)
        result = {
            'out_valid': np.zeros(count, dtype=np.uint8),
            'out': np.zeros((count, 2), dtype=np.int16),
            'dither': np.zeros((count, 2), dtype=np.int8),
            'pair_flags': np.zeros(count, dtype=np.uint8),
            'error': np.zeros((count, 2), dtype=np.int32),
            'hash': np.zeros(count, dtype=np.int64) if hashes else None,
        }
        code_rows = codes.tolist()
        valid_list = valid.tolist()
        range_list = ranges.tolist()
        for e in range(count):
            out_valid, out_p0, out_p1, dither_p0, dither_p1 = model.step(valid_list[e], range_list[e], code_rows[e])
            result['out_valid'][e] = out_valid
            result['out'][e] = (out_p0, out_p1)
            result['dither'][e] = (dither_p0, dither_p1)
            valid0, clip0, error0, valid1, clip1, error1 = model.report
            result['pair_flags'][e] = valid0 | clip0 << 1 | valid1 << 2 | clip1 << 3
            result['error'][e] = (error0, error1)
            if hashes:
                result['hash'][e] = model.state_hash()
        self._check_dither(result, dither)
        return result, model, (valid, ranges, codes)

    def run_fast(self, count, chunk=1 << 20, observe=None, model=None, hashes=False):
        """Runs the compiled loop in chunks; observe(first_edge, result, model) sees each chunk."""
        model = model or self.fast_model()
        self.converter.restart()
        first_edge = 1
        while first_edge <= count:
            length = min(chunk, count - first_edge + 1)
            valid, ranges, codes, dither = self.inputs(first_edge, length)
            result = model.run(valid, ranges, codes, hashes)
            self._check_dither(result, dither)
            if observe:
                observe(first_edge, result, model)
            first_edge += length
        return model

    @staticmethod
    def _check_dither(result, dither):
        for p in range(2):
            if not np.array_equal(result['dither'][:, p], dither[p][HISTORY_EDGES:]):
                raise AssertionError('the converter was given a dither that the block did not drive')


def pair_errors(result):
    """Errors of the valid, unclipped pairs of a run, in code LSB, per phase."""
    flags = result['pair_flags']
    errors = []
    for p in range(2):
        usable = ((flags >> (2 * p)) & 3) == 1
        errors.append(result['error'][usable, p] / 8.0)
    return errors

