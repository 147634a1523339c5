#!/usr/bin/env python3
"""Six-point Farrow interpolator of the receive front end: coefficient design and fixed-point reference.

The interpolant lies between the samples two and one before the newest, at fraction mu, and uses the six
samples from five before the newest up to the newest. Each sample's weight is a cubic in mu. The coefficients
are a least-squares fit over the receive band (1.43 Mbaud, roll-off 0.5, 3.072 MS/s) rather than Lagrange
values, which at 2.15 samples a symbol leave four times the error.
"""

import math
import sys

import numpy as np

import channel

SAMPLE_NS = channel.SAMPLE_NS
SYMBOL_NS = channel.SYMBOL_NS

# sample offsets from the interval start, oldest first; the interval runs from offset 0 to 1
NODES = (-3, -2, -1, 0, 1, 2)
ORDER = 3

# slow tones in the fit, up to this fraction of the sample rate
LOW_TONE = 0.08

# fixed point: coefficients carry COEF_BITS fraction bits, powers of mu 10
COEF_BITS = 12
POWER_BITS = 10


def design(symbols=6000, points=20000, seed=5):
    """Least-squares coefficients c[j][m], weight of node j = sum of c[j][m] mu^m."""
    rng = np.random.default_rng(seed)
    levels = rng.uniform(-1.0, 1.0, symbols)
    span = channel.PULSE_SPAN

    def signal(t_ns):
        x = t_ns / SYMBOL_NS
        centre = np.floor(x).astype(int)
        total = np.zeros_like(x)
        for k in range(-span, span + 1):
            index = centre + k
            total += levels[index] * np.vectorize(channel.raised_cosine)(x - index)
        return total

    low = 2 * span * SYMBOL_NS
    high = (symbols - 2 * span) * SYMBOL_NS
    base = rng.uniform(low, high, points)
    mu = rng.uniform(0.0, 1.0, points)
    target = signal(base + mu * SAMPLE_NS)
    columns = []
    for node in NODES:
        sample = signal(base + node * SAMPLE_NS)
        for m in range(ORDER + 1):
            columns.append(sample * mu ** m)
    matrix = np.array(columns).T

    # Slow tones join the fit, so that the band's low end, where little of the line signal lies, stays as
    # exact as a plain cubic.
    frequency = rng.uniform(0.0, LOW_TONE, points // 5)
    phase = rng.uniform(0.0, 2.0 * math.pi, points // 5)
    tone_mu = rng.uniform(0.0, 1.0, points // 5)
    columns = []
    for node in NODES:
        sample = np.sin(2.0 * math.pi * frequency * node + phase)
        for m in range(ORDER + 1):
            columns.append(sample * tone_mu ** m)
    matrix = np.vstack([matrix, np.array(columns).T])
    target = np.concatenate([target, np.sin(2.0 * math.pi * frequency * tone_mu + phase)])

    solution, _, _, _ = np.linalg.lstsq(matrix, target, rcond=None)
    return solution.reshape(len(NODES), ORDER + 1)


def quantize(coefficients):
    return [[int(round(c * (1 << COEF_BITS))) for c in row] for row in coefficients]


def powers(mu_code):
    """mu, mu^2 and mu^3 as the timing loop forms them, 10 fraction bits, truncated."""
    square = (mu_code * mu_code) >> POWER_BITS
    cube = (square * mu_code) >> POWER_BITS
    return [1 << POWER_BITS, mu_code, square, cube]


def interpolate(samples, mu_code, table):
    """Interpolant at four times the sample scale from six samples (oldest first) and a 10-bit mu.

    The older five samples go through one FIR a power of mu, whose sums are cut to V_SHIFT fewer bits
    before the power products, as the datapath does.
    """
    power = powers(mu_code)
    older = 0
    for m in range(ORDER + 1):
        v = sum(table[j][m] * samples[j] for j in range(len(NODES) - 1))
        v >>= V_SHIFT
        older += v * power[m]
    newest_weight = sum(table[-1][m] * power[m] for m in range(ORDER + 1)) >> WEIGHT_SHIFT
    newest = samples[-1] * newest_weight
    return (older >> OLDER_SHIFT) + (newest >> NEWEST_SHIFT)


# FIR sums lose V_SHIFT bits; a product of a cut sum and a power then carries
# COEF_BITS - V_SHIFT + POWER_BITS fraction bits, and the interpolant needs two fewer (times four).
V_SHIFT = 8
OLDER_SHIFT = COEF_BITS - V_SHIFT + POWER_BITS - 2
# newest weight with 11 fraction bits, product shifted to four times the sample scale
WEIGHT_SHIFT = COEF_BITS + POWER_BITS - 11
NEWEST_SHIFT = 11 - 2


def check(table, trials=4000, seed=9):
    """rms error of the fixed-point interpolant on a band-limited signal at the 14-bit scale."""
    rng = np.random.default_rng(seed)
    symbols = 3000
    levels = rng.uniform(-5000.0, 5000.0, symbols)
    span = channel.PULSE_SPAN

    def signal(t_ns):
        x = t_ns / SYMBOL_NS
        centre = int(math.floor(x))
        return sum(levels[centre + k] * channel.raised_cosine(x - centre - k) for k in range(-span, span + 1))

    errors = []
    for _ in range(trials):
        base = rng.uniform(2 * span * SYMBOL_NS, (symbols - 2 * span) * SYMBOL_NS)
        mu_code = int(rng.integers(0, 1 << POWER_BITS))
        samples = [int(round(signal(base + node * SAMPLE_NS))) for node in NODES]
        value = interpolate(samples, mu_code, table)
        ideal = 4.0 * signal(base + mu_code / (1 << POWER_BITS) * SAMPLE_NS)
        errors.append(value - ideal)
    return float(np.sqrt(np.mean(np.square(errors))))


def main():
    table = quantize(design())
    for j, row in enumerate(table):
        print("node %+d: %s" % (NODES[j], " ".join("%6d" % c for c in row)))
    print("rms error %.1f at four times the sample scale" % check(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
