#!/usr/bin/env python3
"""Echo impulse response of the testbench's line model at the canceller's tap instants, and its tail."""

import channel

# the testbench's AFE model keeps the last 16 transmit words of each pair
RING = 16
SHOWN = 12


def tap_response(pair, phase, k):
    """Echo at tap k of a phase, Q1.14 at the residual scale, zero for words the AFE model no longer holds."""
    x = k - channel.ECHO_PRECURSORS + 0.5 * phase
    if x + channel.ECHO_PRECURSORS > RING:
        return 0.0
    return 4.0 * 16384 * channel.response(channel.LINE[pair]["echo"], x)


def main():
    reach = channel.ECHO_TAPS - channel.ECHO_PRECURSORS - 1
    print("span %d taps a phase, %d ahead of the main tap and %d behind it" %
          (channel.ECHO_TAPS, channel.ECHO_PRECURSORS, reach))
    print("pair phase " + " ".join("%6d" % k for k in range(SHOWN)) + "    ahead   inside   beyond  last")
    for pair in (0, 1):
        for phase in (0, 1):
            taps = {k: tap_response(pair, phase, k) for k in range(-channel.PULSE_SPAN - 2, RING + 2)}
            total = sum(v * v for v in taps.values())
            ahead = sum(v * v for k, v in taps.items() if k < 0) / total
            beyond = sum(v * v for k, v in taps.items() if k >= channel.ECHO_TAPS) / total
            last = max(k for k, v in taps.items() if abs(v) >= 0.5)
            print("%4d %5d " % (pair, phase) + " ".join("%6d" % round(taps[k]) for k in range(SHOWN)) +
                  "  %6.3f%%  %6.3f%%  %6.3f%%  %4d" % (100 * ahead, 100 * (1 - ahead - beyond), 100 * beyond, last))


if __name__ == "__main__":
    main()
