"""Line and echo channel of the testbench, and the coefficient sets a converged pair would hold."""

import math

# symbol period of the far end and AFE sample period, ns
SYMBOL_NS = 98 * 7.142
SAMPLE_NS = 12 * 1e3 / 36.864

ROLLOFF = 0.5
PULSE_SPAN = 6

# per pair: symbol-spaced line taps, echo taps (AFE units a transmit unit), far end's precoder taps
LINE = [
    {"channel": [1.0, 0.45, -0.2, 0.1], "echo": [0.12, 0.06, -0.03], "far_taps": [0.25, -0.125, 0.0625]},
    {"channel": [1.0, 0.3, 0.15, -0.05], "echo": [0.1, -0.05, 0.02], "far_taps": [-0.1875, 0.0625]},
]


def raised_cosine(x):
    """Pulse at x symbol periods from its centre."""
    if abs(x) > PULSE_SPAN:
        return 0.0
    if abs(x) < 1e-9:
        return 1.0
    edge = 1.0 / (2.0 * ROLLOFF)
    if abs(abs(x) - edge) < 1e-9:
        return (math.pi / 4.0) * math.sin(math.pi * x) / (math.pi * x)
    sinc = math.sin(math.pi * x) / (math.pi * x)
    return sinc * math.cos(math.pi * ROLLOFF * x) / (1.0 - (2.0 * ROLLOFF * x) ** 2)


def response(taps, x):
    """Symbol-spaced taps through the pulse, at x symbol periods after the main tap."""
    return sum(c * raised_cosine(x - j) for j, c in enumerate(taps))


def q14(value):
    return int(round(value * 16384))


def dfe_taps(pair):
    """DFE coefficients, tap t for the decision t+1 symbols back, Q1.14."""
    channel = LINE[pair]["channel"]
    taps = [0] * 128
    for t in range(len(channel) - 1):
        taps[t] = q14(channel[t + 1] / channel[0])
    return taps


def far_taps(pair):
    """Precoder taps the far end sends, already on the 10-bit exchange grid."""
    taps = [0] * 128
    for t, value in enumerate(LINE[pair]["far_taps"]):
        taps[t] = (q14(value) >> 6) << 6
    return taps


# echo canceller span a phase, and the taps of it ahead of the main one, which the half-symbol phase hears from
# the next two words
ECHO_TAPS = 48
ECHO_PRECURSORS = 2


def echo_taps(pair, phase, count=ECHO_TAPS):
    """Echo coefficients at the sample scale times 4, receive phase 0 on the symbol, phase 1 half a symbol later.

    Tap k multiplies the word sent k - ECHO_PRECURSORS symbols before the one whose echo peaks on phase 0.
    """
    echo = LINE[pair]["echo"]
    return [q14(4.0 * response(echo, k - ECHO_PRECURSORS + 0.5 * phase)) for k in range(count)]
