import numpy as np

CODE_MIN = -8192
CODE_MAX = 8191
PORT_ORDER = ('p0a', 'p0b', 'p1a', 'p1b')
HISTORY_EDGES = 8


# INPUT SIGNALS

SIGNAL_PERIOD = 1 << 20


class Multitone:
    """Sum of sines, given as (amplitude, frequency in cycles per sample, phase) triples.

    Each frequency is moved to the nearest odd multiple of 1 / 2^20, so that the signal repeats after 2^20 samples
    and long runs read it from a table.
    """

    def __init__(self, tones):
        self.tones = []
        index = np.arange(SIGNAL_PERIOD)
        self.table = np.zeros(SIGNAL_PERIOD)
        for amplitude, frequency, phase in tones:
            cycles = 2 * int(frequency * SIGNAL_PERIOD / 2) + 1
            self.tones.append((amplitude, cycles / SIGNAL_PERIOD, phase))
            self.table += amplitude * np.sin(2 * np.pi * ((cycles * index) % SIGNAL_PERIOD) / SIGNAL_PERIOD + phase)

    def values(self, index):
        return self.table[np.asarray(index) % SIGNAL_PERIOD]


def sine(amplitude, frequency, phase=0.0):
    return Multitone([(amplitude, frequency, phase)])


def spread_multitone(rms, count=9, lowest=0.013, highest=0.41, seed=5):
    """Tones of equal amplitude spread over the band, with the given total rms."""
    rng = np.random.default_rng(seed)
    frequencies = np.linspace(lowest, highest, count) * (1 + 0.01 * rng.random(count))
    phases = 2 * np.pi * rng.random(count)
    amplitude = rms * np.sqrt(2.0 / count)
    return Multitone([(amplitude, f, ph) for f, ph in zip(frequencies, phases)])


# HALF CONVERTERS

class HalfConverter:
    """gain is one value or one per range tag; response is the track bandwidth as an FIR over the input samples."""

    def __init__(self, gain=1.0, offset=0.0, response=(1.0,), noise=0.0):
        self.gain = np.broadcast_to(np.asarray(gain, dtype=float), (4,)).copy()
        self.offset = offset
        self.response = np.asarray(response, dtype=float)
        self.noise = noise


def first_order_response(delay_fraction):
    """A slow track bandwidth seen as a fraction of the previous input sample, with unit DC gain."""
    return (1.0 - delay_fraction, delay_fraction)


class Converter:
    """The four half converters of the ADC, with the skew between the halves and each half's dither latency.

    delay is the DELAY setting that aligns the halves: half b's codes arrive delay samples ahead of half a's, or half
    a's ahead by -delay. A code on the pins of half h and phase p at edge t therefore converts input sample
    2t + p + k_h, with k_h the half's share of the delay, and carries the dither that the block drove on that
    phase's port L_h edges earlier.
    """

    def __init__(self, signal, halves=None, latency=(1, 1), delay=0, seed=1):
        self.signal = signal
        self.halves = {name: HalfConverter() for name in PORT_ORDER}
        self.halves.update(halves or {})
        self.latency = latency
        self.delay = delay
        self.seed = seed
        self.restart()

    def restart(self):
        """Starts the noise of every half converter again from its seed."""
        self.rngs = {name: np.random.default_rng([self.seed, index]) for index, name in enumerate(PORT_ORDER)}

    def codes(self, first_edge, ranges, dither):
        """Codes in port order for the edges from first_edge, one per element of ranges.

        dither[p] holds D_p(t) for t from first_edge - 8 on.
        """
        count = len(ranges)
        edges = first_edge + np.arange(count)
        shifts = (max(-self.delay, 0), max(self.delay, 0))
        longest = max(len(half.response) for half in self.halves.values())
        first_index = 2 * first_edge - (longest - 1)
        signal = self.signal.values(np.arange(first_index, 2 * (first_edge + count) + 2))
        codes = np.empty((count, 4), dtype=np.int64)
        for port, name in enumerate(PORT_ORDER):
            phase = int(name[1])
            half = 0 if name[2] == 'a' else 1
            converter = self.halves[name]

            index = 2 * edges + phase + shifts[half] - first_index
            tracked = np.zeros(count)
            for lag, weight in enumerate(converter.response):
                tracked += weight * signal[index - lag]

            latency = self.latency[half]
            applied = dither[phase][HISTORY_EDGES - latency:HISTORY_EDGES - latency + count]
            if half:
                applied = -applied

            gain = converter.gain[0] if np.all(converter.gain == converter.gain[0]) else converter.gain[ranges]
            level = gain * (tracked + applied) + converter.offset
            noise = self.rngs[name].standard_normal(count, dtype=np.float32)
            if converter.noise:
                level += converter.noise * noise
            codes[:, port] = np.clip(np.floor(level + 0.5), CODE_MIN, CODE_MAX)
        return codes
