import os
import re

import numpy as np


def _package_taps():
    # TAPS is read from the RTL package, so that model and RTL cannot differ in size.
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'cal_pkg.sv')
    with open(package) as text:
        match = re.search(r'localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;', text.read())
    if match is None:
        raise RuntimeError('TAPS not found in %s' % package)
    return int(match.group(1))


TAPS = _package_taps()
OFFSETS = (-1, 1, -2, 2)
CODE_MIN = -8192
CODE_MAX = 8191

LFSR_RESET = (0x000001, 0x2AAAAA)
LFSR_BITS = 23
LFSR_MASK = (1 << LFSR_BITS) - 1
STEPS_PER_EDGE = 6

ADDR_CTRL = 0x10
ADDR_DELAY = 0x11
ADDR_DLAT = 0x12
ADDR_MU = 0x13
ADDR_STATE = 0x14
ADDR_COEFFICIENT = 0x80
SAT_BIT = 5
CENTRE_ENTRY = 20
CONFIG_MASK = {ADDR_CTRL: 0x0F, ADDR_DELAY: 0x07, ADDR_DLAT: 0x77, ADDR_MU: 0x0F}
CONFIG_RESET = {ADDR_CTRL: 0x00, ADDR_DELAY: 0x00, ADDR_DLAT: 0x00, ADDR_MU: 0x08}

CORR_EN = 1
LEARN_EN = 2
DITHER_EN = 4
SAT_HOLD = 8


# NUMBER FORMATS

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def entry_number(half, phase, coefficient):
    return 5 * (2 * half + phase) + coefficient


def entry_is_used(entry, taps=TAPS):
    if entry >= CENTRE_ENTRY:
        return entry < CENTRE_ENTRY + 2
    return entry % 5 <= taps


def delay_shifts(delay_register):
    k = max(-2, min(2, to_signed(delay_register, 3)))
    return max(-k, 0), max(k, 0)


def latencies(dlat_register):
    return (dlat_register & 7) + 1, ((dlat_register >> 4) & 7) + 1


# DITHER GENERATOR

def lfsr_step(state):
    feedback = ((state >> 22) ^ (state >> 17)) & 1
    return ((state << 1) & LFSR_MASK) | feedback


def dither_code(state):
    code = to_signed(state, 6)
    return 0 if code == -32 else code


def _compose(outer, inner):
    result = []
    for column in inner:
        image = 0
        bit = 0
        while column:
            if column & 1:
                image ^= outer[bit]
            column >>= 1
            bit += 1
        result.append(image)
    return result


def _apply(matrix, state):
    image = 0
    bit = 0
    while state:
        if state & 1:
            image ^= matrix[bit]
        state >>= 1
        bit += 1
    return image


_step_powers = []


def lfsr_state(phase, steps):
    """State of a phase's LFSR after the given number of steps from its reset state."""
    if not _step_powers:
        power = [lfsr_step(1 << bit) for bit in range(LFSR_BITS)]
        for _ in range(64):
            _step_powers.append(power)
            power = _compose(power, power)
    state = LFSR_RESET[phase]
    for bit in range(64):
        if steps >> bit & 1:
            state = _apply(_step_powers[bit], state)
    return state


def lfsr_bits(state, count):
    """The state's 23 bits, oldest first, followed by the next count inserted bits."""
    bits = np.empty(LFSR_BITS + count, dtype=np.uint8)
    bits[:LFSR_BITS] = [(state >> (LFSR_BITS - 1 - i)) & 1 for i in range(LFSR_BITS)]

    # The sequence obeys b[j] = b[j-23] ^ b[j-18], and so also b[j] = b[j-23M] ^ b[j-18M] for every power of two M,
    # which fills 18M bits per vector operation.
    total = LFSR_BITS + count
    position = LFSR_BITS
    stride = 1
    while position < total:
        while 46 * stride <= position:
            stride *= 2
        length = min(18 * stride, total - position)
        older = position - 23 * stride
        newer = position - 18 * stride
        bits[position:position + length] = bits[older:older + length] ^ bits[newer:newer + length]
        position += length
    return bits


def dither_ports(phase, first_edge, count, enabled=True):
    """D_p(t) for count edges from first_edge, with the dither enable constant from edge 0 on."""
    codes = np.zeros(count, dtype=np.int64)
    start = max(first_edge, 1)
    if not enabled or first_edge + count <= start:
        return codes
    edges = first_edge + count - start
    state = lfsr_state(phase, STEPS_PER_EDGE * start)
    bits = lfsr_bits(state, STEPS_PER_EDGE * (edges - 1))
    values = np.zeros(edges, dtype=np.int16)
    for i in range(6):
        newest = LFSR_BITS - 1 - i
        values |= bits[newest:newest + STEPS_PER_EDGE * (edges - 1) + 1:STEPS_PER_EDGE].astype(np.int16) << i
    values = np.where(values >= 32, values - 64, values)
    values[values == -32] = 0
    codes[start - first_edge:] = values
    return codes


# BLOCK MODEL

class MidletonCal:
    """The sample domain of the calibrator, one active clock edge per step."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.edge = 0
        self.config = dict(CONFIG_RESET)
        self.run = 0
        self.run_count = 0

        # dither
        self.lfsr = list(LFSR_RESET)
        self.dither = [0, 0]
        self.dither_history = [[0] * 16, [0] * 16]

        # input and alignment, stream samples by m & 3 and aligned samples by n & 31
        self.stream = [[(0, 0, 0, 0)] * 4 for _ in range(2)]
        self.code = [[0] * 32 for _ in range(2)]
        self.dith = [[0] * 32 for _ in range(2)]
        self.valid = [[0] * 32 for _ in range(2)]
        self.tag = [[0] * 32 for _ in range(2)]

        # pairs by n & 31, cycle settings by u & 15
        self.pair_valid = [0] * 32
        self.pair_tag = [0] * 32
        self.error = [0] * 32
        self.clipped = [0] * 32
        self.average = [0] * 32
        self.sign = [0] * 32
        self.corr_history = [0] * 16
        self.mu_history = [CONFIG_RESET[ADDR_MU]] * 16

        # coefficients
        self.working = [0] * 32
        self.banks = [[0] * 32 for _ in range(3)]
        self.slot_of_set = [None, 0, 1, 2]
        self.active = 0
        self.coefficient = [0] * 20
        self.pending = []
        self.switched = False
        self.sat = 0

        # outputs
        self.out_valid = 0
        self.out_sample = [0, 0]
        self.report = (0, 0, 0, 0, 0, 0)

    def reset(self):
        """A sample reset: every register of the sample domain returns to its reset value."""
        self.__init__(self.taps)

    # REGISTER MAP

    def _coefficient_address(self, address):
        entry = address & 31
        if address < ADDR_COEFFICIENT or address > 0xFF or not entry_is_used(entry, self.taps):
            return None
        return (address >> 5) & 3, entry

    def configure(self, address, value):
        """A write applied before the first active edge."""
        assert self.edge == 0
        if address in CONFIG_MASK:
            self.config[address] = value & CONFIG_MASK[address]
            self.mu_history = [self.config[ADDR_MU]] * 16
            return True
        # SAT is clear before the first edge, so a clearing write has nothing to act on.
        if address == ADDR_STATE:
            return True
        target = self._coefficient_address(address)
        if target is None:
            return False
        self._store(target[0], target[1], to_signed(value, 24))
        return True

    def read(self, address):
        """The value that a fetch before the next edge captures, or None for ERROR."""
        if address in CONFIG_MASK:
            return self.config[address]
        if address == ADDR_STATE:
            return self.active | (self.run << 4) | (self.sat << SAT_BIT)
        target = self._coefficient_address(address)
        if target is None:
            return None
        return self.word(*target) & 0xFFFFFF

    def word(self, range_set, entry):
        if range_set == self.active:
            return self.working[entry]
        return self.banks[self.slot_of_set[range_set]][entry]

    def _store(self, range_set, entry, value):
        if range_set == self.active:
            self.working[entry] = value
        else:
            self.banks[self.slot_of_set[range_set]][entry] = value

    # ONE ACTIVE EDGE

    def step(self, valid, range_tag, codes, writes=()):
        """Drive the ports before the next edge; codes in the order p0a, p0b, p1a, p1b."""
        t = self.edge + 1
        self.edge = t
        taps = self.taps
        ctrl = self.config[ADDR_CTRL]

        # dither and run
        # SAT is the flag of the last edge, clamps included, so a held learner stops one edge after its clamp.
        enables = CORR_EN | LEARN_EN | DITHER_EN
        held = ctrl & SAT_HOLD and self.sat
        self.run = 1 if ctrl & enables == enables and not held else 0
        for p in range(2):
            state = self.lfsr[p]
            for _ in range(STEPS_PER_EDGE):
                state = ((state << 1) & LFSR_MASK) | (((state >> 22) ^ (state >> 17)) & 1)
            self.lfsr[p] = state
            self.dither[p] = dither_code(state) if ctrl & DITHER_EN else 0
            self.dither_history[p][t & 15] = self.dither[p]

        # register writes
        sat_clear = False
        for address, value in writes:
            if address in CONFIG_MASK:
                self.config[address] = value & CONFIG_MASK[address]
            elif address == ADDR_STATE:
                sat_clear = sat_clear or bool(value >> SAT_BIT & 1)
            else:
                target = self._coefficient_address(address)
                if target is not None:
                    self.pending.append((target[0], target[1], to_signed(value, 24)))
        config = self.config
        ctrl = config[ADDR_CTRL]
        self.corr_history[t & 15] = ctrl & CORR_EN
        self.mu_history[t & 15] = config[ADDR_MU]

        # input registers
        latency = latencies(config[ADDR_DLAT])
        for h in range(2):
            for p in range(2):
                d = self.dither_history[p][(t - latency[h]) & 15]
                self.stream[h][(2 * t + p) & 3] = (codes[2 * p + h], -d if h else d, 1 if valid else 0, range_tag)

        # alignment
        shifts = delay_shifts(config[ADDR_DELAY])
        for h in range(2):
            stream = self.stream[h]
            for p in range(2):
                n = 2 * t + p
                c, d, v, tag = stream[(n - shifts[h]) & 3]
                i = n & 31
                self.code[h][i] = c
                self.dith[h][i] = d
                self.valid[h][i] = v
                self.tag[h][i] = tag
        for p in range(2):
            i = (2 * t + p) & 31
            self.pair_valid[i] = self.valid[0][i] & self.valid[1][i] & (self.tag[0][i] == self.tag[1][i])
            self.pair_tag[i] = self.tag[0][i]

        # range switch for cycle t - 2
        n0 = (2 * t - 4) & 31
        switch_to = None
        for i in (n0, n0 + 1):
            if self.pair_valid[i] and self.pair_tag[i] != self.active:
                switch_to = self.pair_tag[i]
        self.switched = switch_to is not None

        # learner updates for cycle t - 10
        updates = []
        if not self.switched and self.run_count >= 11:
            mu = self.mu_history[(t - 2) & 15]
            for p in range(2):
                n = 2 * (t - 10) + p
                i = n & 31
                s = self.sign[i]
                if not (self.pair_valid[i] and not self.clipped[i] and self.pair_tag[i] == self.active and s):
                    continue
                range_tag_n = self.pair_tag[i]
                for h in range(2):
                    direction = -s if h == 0 else s
                    valid_h = self.valid[h]
                    tag_h = self.tag[h]
                    code_h = self.code[h]
                    dith_h = self.dith[h]
                    base = 5 * (2 * h + p)
                    updates.append((base, direction * rnd(code_h[i], mu)))
                    for j in range(taps):
                        m = (n + OFFSETS[j]) & 31
                        if valid_h[m] and tag_h[m] == range_tag_n:
                            updates.append((base + 1 + j, direction * rnd(code_h[m] - dith_h[m], mu)))
                updates.append((CENTRE_ENTRY + p, 16 * s))

        # working set, banks and tap registers
        working = self.working
        clamped = False
        if self.switched:
            slot = self.slot_of_set[switch_to]
            self.working, self.banks[slot] = self.banks[slot], working
            self.slot_of_set[self.active] = slot
            self.slot_of_set[switch_to] = None
            self.active = switch_to
            working = self.working
            self.coefficient = [w >> 12 for w in working[:20]]
        else:
            self.coefficient = [w >> 12 for w in working[:20]]

            # A ring write lands after the updates, so it wins over an update of the same entry, and that dropped
            # update does not set SAT.
            written = {entry for range_set, entry, _ in self.pending if range_set == self.active}
            for entry, change in updates:
                total = working[entry] + change
                working[entry] = saturate(total, 24)
                clamped = clamped or (working[entry] != total and entry not in written)
            for range_set, entry, value in self.pending:
                self._store(range_set, entry, value)
            self.pending = []

        # saturation flag
        # A clamp wins over a clearing write at the same edge. The compiled loop takes no writes and never clears SAT.
        self.sat = 1 if clamped or (self.sat and not sat_clear) else 0

        # kernels and pair stage for cycle t - 2
        u = t - 2
        corr = self.corr_history[u & 15]
        coefficient = self.coefficient
        y = [[0, 0], [0, 0]]
        saturated = [[0, 0], [0, 0]]
        for h in range(2):
            code_h = self.code[h]
            dith_h = self.dith[h]
            valid_h = self.valid[h]
            for p in range(2):
                n = 2 * u + p
                i = n & 31
                c = code_h[i]
                d = dith_h[i]
                total = 8 * c - 8 * d
                if corr:
                    base = 5 * (2 * h + p)
                    total += rnd(coefficient[base] * c, 12)
                    for j in range(taps):
                        m = (n + OFFSETS[j]) & 31
                        if valid_h[m]:
                            total += rnd(coefficient[base + 1 + j] * (code_h[m] - dith_h[m]), 12)
                value = saturate(total, 17)
                y[h][p] = value
                saturated[h][p] = value != total
        for p in range(2):
            n = 2 * u + p
            i = n & 31
            self.error[i] = y[0][p] - y[1][p]
            self.average[i] = saturate(rnd(y[0][p] + y[1][p], 2), 16)
            clipped = saturated[0][p] or saturated[1][p]
            for h in range(2):
                code_h = self.code[h]
                valid_h = self.valid[h]
                clipped = clipped or code_h[i] in (CODE_MIN, CODE_MAX)

                # Only a valid neighbour counts, whatever its tag, as in the kernel sum.
                for j in range(taps):
                    m = (n + OFFSETS[j]) & 31
                    clipped = clipped or (valid_h[m] and code_h[m] in (CODE_MIN, CODE_MAX))
            self.clipped[i] = 1 if clipped else 0

        # error sign for cycle t - 6
        # A pair of another set than the active one has no centre here, so it gets no sign and no update.
        for p in range(2):
            i = (2 * t - 12 + p) & 31
            difference = 64 * self.error[i] - working[CENTRE_ENTRY + p]
            own_centre = self.pair_tag[i] == self.active
            self.sign[i] = (difference > 0) - (difference < 0) if own_centre else 0

        # output registers for cycle t - 8
        i0 = (2 * t - 16) & 31
        self.out_valid = self.pair_valid[i0] & self.pair_valid[i0 + 1]
        if self.out_valid:
            self.out_sample = [self.average[i0], self.average[i0 + 1]]
        self.report = (self.pair_valid[i0], self.clipped[i0], self.error[i0],
                       self.pair_valid[i0 + 1], self.clipped[i0 + 1], self.error[i0 + 1])

        self.run_count = self.run_count + 1 if self.run else 0
        return self.out_valid, self.out_sample[0], self.out_sample[1], self.dither[0], self.dither[1]

    # OBSERVATION

    def state_hash(self):
        """A checksum of every coefficient word, the map and the active set."""
        total = self.active
        for entry, value in enumerate(self.working):
            total += (entry + 1) * value
        for slot, bank in enumerate(self.banks):
            for entry, value in enumerate(bank):
                total += (33 + 32 * slot + entry) * value
        for range_set, slot in enumerate(self.slot_of_set):
            total += 1000 * (range_set + 1) * (3 if slot is None else slot)
        return total
