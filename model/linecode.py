"""Line code of the cierzo pair: scrambler, trellis code, mappers, precoder and exchange frame."""

import numpy as np

STU_C = 0
STU_R = 1

# scrambler feedback taps by transmitting role
SCRAMBLER_TAPS = {STU_C: (18, 23), STU_R: (5, 23)}

SYNC_WORD = 0x1ACF
EXCHANGE_TAPS = 128
EXCHANGE_BITS = 16 + 10 * EXCHANGE_TAPS

PAM2_LEVEL = 1024


class Scrambler:
    """Self-synchronizing scrambler, out(n) = in(n) ^ out(n-a) ^ out(n-b)."""

    def __init__(self, role):
        self.short, self.long = SCRAMBLER_TAPS[role]
        self.history = [0] * self.long

    def bit(self, value):
        out = value ^ self.history[self.short - 1] ^ self.history[self.long - 1]
        self.history = [out] + self.history[:-1]
        return out

    def run(self, bits):
        return [self.bit(b) for b in bits]


class Descrambler:
    """Inverse of Scrambler, fed with the received scrambled bits."""

    def __init__(self, role):
        self.short, self.long = SCRAMBLER_TAPS[role]
        self.history = [0] * self.long

    def bit(self, value):
        out = value ^ self.history[self.short - 1] ^ self.history[self.long - 1]
        self.history = [value] + self.history[:-1]
        return out

    def run(self, bits):
        return [self.bit(b) for b in bits]


def levels(pam):
    return 32 if pam == 32 else 16


def uncoded_bits(pam):
    return 3 if pam == 32 else 2


def bits_per_symbol(pam):
    return 1 + uncoded_bits(pam)


def level_unit(pam):
    """Transmit units of one level step."""
    return 64 if pam == 32 else 128


def trellis_step(state, b):
    """Returns (subset q, next state) for coded bit b, state bit 0 being the newest."""
    s = [(state >> k) & 1 for k in range(4)]
    y0 = b ^ s[2] ^ s[3]
    y1 = b ^ s[0] ^ s[1] ^ s[3]
    return 2 * y1 + y0, ((state << 1) & 0xE) | b


class TrellisMapper:
    """Trellis encoder and TC-PAM mapper, from scrambled bits to levels."""

    def __init__(self, pam):
        self.pam = pam
        self.state = 0

    def symbol(self, bits):
        b = bits[0]
        u = 0
        for bit in bits[1:]:
            u = (u << 1) | bit
        q, self.state = trellis_step(self.state, b)
        point = 4 * u + q
        return 2 * point - (levels(self.pam) - 1)

    def run(self, bits):
        width = bits_per_symbol(self.pam)
        count = len(bits) // width
        return [self.symbol(bits[width * n:width * (n + 1)]) for n in range(count)]


def point_bits(point, pam):
    """Uncoded bits of a point index, MSB first."""
    u = point >> 2
    width = uncoded_bits(pam)
    return [(u >> (width - 1 - k)) & 1 for k in range(width)]


class Viterbi:
    """16-state decoder of the TC-PAM trellis on received levels (level units, folded)."""

    def __init__(self, pam, depth=32):
        self.pam = pam
        self.depth = depth
        self.metric = np.zeros(16)
        self.metric[1:] = 1e9
        self.paths = []

    def _nearest(self, z, q):
        n = levels(self.pam)
        points = np.arange(q, n, 4)
        values = 2 * points - (n - 1)
        best = int(np.argmin(np.abs(values - z)))
        return int(points[best]), float(values[best] - z) ** 2

    def step(self, z):
        best_point = [self._nearest(z, q) for q in range(4)]
        new_metric = np.full(16, np.inf)
        back = [None] * 16
        for state in range(16):
            for b in (0, 1):
                q, nxt = trellis_step(state, b)
                point, cost = best_point[q]
                total = self.metric[state] + cost
                if total < new_metric[nxt]:
                    new_metric[nxt] = total
                    back[nxt] = (state, b, point)
        self.metric = new_metric - new_metric.min()
        self.paths.append(back)
        if len(self.paths) > self.depth:
            return self._decide(len(self.paths) - self.depth - 1)
        return None

    def _decide(self, index):
        state = int(np.argmin(self.metric))
        for k in range(len(self.paths) - 1, index, -1):
            state = self.paths[k][state][0]
        _, b, point = self.paths[index][state]
        self.paths = self.paths[index + 1:]
        return [b] + point_bits(point, self.pam)

    def flush(self):
        out = []
        state = int(np.argmin(self.metric))
        chain = []
        for k in range(len(self.paths) - 1, -1, -1):
            prev, b, point = self.paths[k][state]
            chain.append([b] + point_bits(point, self.pam))
            state = prev
        for bits in reversed(chain):
            out += bits
        self.paths = []
        return out


def wrap12(value):
    return ((int(value) + 2048) & 0xFFF) - 2048


def thp_round(acc):
    """Precoder sum in Q1.14 to transmit units, rounding half up."""
    return (acc + (1 << 13)) >> 14


class Precoder:
    """Tomlinson-Harashima precoder, taps[k] multiplies v(n-1-k), Q1.14."""

    def __init__(self, taps):
        self.taps = [int(t) for t in taps]
        self.history = [0] * len(self.taps)

    def word(self, x):
        acc = sum(p * v for p, v in zip(self.taps, self.history))
        v = wrap12(x - thp_round(acc))
        self.history = [v] + self.history[:-1]
        return v


class PrecoderInverse:
    """Recovers x from v received over an ideal channel, with the taps the receiver sent."""

    def __init__(self, taps, pam):
        self.taps = [int(t) for t in taps]
        self.history = [0] * len(self.taps)
        self.pam = pam

    def word(self, v):
        acc = sum(p * h for p, h in zip(self.taps, self.history))
        x = wrap12(v + thp_round(acc))
        self.history = [v] + self.history[:-1]
        unit = level_unit(self.pam)
        n = levels(self.pam)
        level = int(np.clip(2 * np.floor(x / (2 * unit)) + 1, -(n - 1), n - 1))
        return level


def quantize_tap(coefficient):
    """DFE coefficient (Q1.14) to the 10-bit exchange value."""
    value = (int(coefficient) + 32) >> 6
    return max(-512, min(511, value))


def exchange_frame(dfe_taps):
    bits = [(SYNC_WORD >> (15 - k)) & 1 for k in range(16)]
    for coefficient in dfe_taps:
        tap = quantize_tap(coefficient) & 0x3FF
        bits += [(tap >> (9 - k)) & 1 for k in range(10)]
    return bits


def parse_exchange(bits):
    """Taps (Q1.14, as written to the precoder words) from one frame after its sync word."""
    taps = []
    for k in range(EXCHANGE_TAPS):
        value = 0
        for bit in bits[16 + 10 * k:16 + 10 * (k + 1)]:
            value = (value << 1) | bit
        if value & 0x200:
            value -= 0x400
        taps.append(value << 6)
    return taps


def pack_words(taps):
    """Pairs of 16-bit taps into 32-bit words, tap 2k low and 2k+1 high."""
    words = []
    for k in range(0, len(taps), 2):
        words.append(((int(taps[k + 1]) & 0xFFFF) << 16) | (int(taps[k]) & 0xFFFF))
    return words


def bits_to_nibbles(bits):
    return [(bits[k] << 3) | (bits[k + 1] << 2) | (bits[k + 2] << 1) | bits[k + 3]
            for k in range(0, len(bits) - 3, 4)]


def nibbles_to_bits(nibbles):
    bits = []
    for nibble in nibbles:
        bits += [(nibble >> (3 - k)) & 1 for k in range(4)]
    return bits
