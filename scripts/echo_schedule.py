#!/usr/bin/env python3
"""Phase-1 step schedules in data mode against the echo probe's targets, from the loop-steps law.

Prints the tables of the plan's section "Loop steps" (ECO 1). Inputs are the echo probe's figures of release 1.1
(run e1) and of the warm workload run with phase 1 at 2^-15 (run e2).
"""
import math

SYMBOL_MS = 98 * 7.142e-6
SMALL = 15

# The probe's early point, 20 ms of settling, opens its silent window 25.1 ms into a cold data mode: the
# settling starts 1 ms in, and each of its milliseconds also reads the taps of both pairs (1.19 ms in all).
EARLY_MS = 25.1

# warm STU-R of the workload run, phase 1 at two steps (rms)
WARM = {13: 50.8, 15: 29.5}

# cold pairs: release 1.1 at 60 ms (phase 1, phase 0) and the taps' phase-1 residual at 0.45 ms of data mode
COLD = [
    ("cold_c pair 0, STU-C", 42.6, 10.7, 248.4),
    ("cold_c pair 1, STU-R", 28.8, 8.9, 277.8),
    ("cold_r pair 0, STU-R", 35.7, 11.4, 446.0),
    ("cold_r pair 1, STU-C", 27.4, 12.9, 222.3),
]

SCHEDULES = [(13, 16384), (12, 8192), (12, 12288), (12, 16384), (11, 6144)]


def tau_ms(step):
    return 2 ** step * SYMBOL_MS


def residual(t_ms, large, switch_ms, floor, share13, entry):
    """Phase-1 residual at t_ms of data mode: floor, the step's excess and what is left of the entry residual.

    The excess is a power, so after the switch it decays with half the smaller step's time constant.
    """
    share = lambda step: share13 * 2 ** ((13 - step) / 2)
    if t_ms <= switch_ms:
        left = entry * math.exp(-t_ms / tau_ms(large))
        excess = share(large) ** 2
    else:
        after = t_ms - switch_ms
        left = entry * math.exp(-switch_ms / tau_ms(large) - after / tau_ms(SMALL))
        excess = share(SMALL) ** 2 + (share(large) ** 2 - share(SMALL) ** 2) * math.exp(-after / (tau_ms(SMALL) / 2))
    return math.sqrt(floor ** 2 + excess + left ** 2)


def main():
    # warm floor split into a step-independent part and the step's share, which goes as 2^(-s/2)
    share15 = math.sqrt((WARM[13] ** 2 - WARM[15] ** 2) / 3)
    floor = math.sqrt(WARM[15] ** 2 - share15 ** 2)
    print("warm STU-R: step share %.1f rms at 2^-13, %.1f at 2^-15, floor %.1f" % (2 * share15, share15, floor))
    for step in (13, 14, 15):
        print("  2^-%d: %.1f rms" % (step, math.hypot(floor, share15 * 2 ** ((15 - step) / 2))))
    print("  error noise %.0f rms" % (2 * share15 / math.sqrt(48 * 2 ** -13 / 2)))

    print()
    print("schedule, then phase 1 at %.1f ms and at the end of the window (target: release 1.1 at 60 ms)" % EARLY_MS)
    for large, switch in SCHEDULES:
        switch_ms = switch * SYMBOL_MS
        end_ms = switch_ms + 5 * tau_ms(SMALL)
        cells = []
        met = 0
        for name, at60, phase0, entry_print in COLD:
            share13 = math.sqrt(at60 ** 2 - phase0 ** 2)
            entry = entry_print * math.exp(0.45 / tau_ms(13))
            at20 = residual(EARLY_MS, large, switch_ms, phase0, share13, entry)
            at_end = residual(end_ms, large, switch_ms, phase0, share13, entry)
            met += at20 <= at60 and at_end < at60
            cells.append("%.1f / %.1f (%.1f)" % (at20, at_end, at60))
        print("2^-%d to 2^-%d at %d symbols (%.1f ms), end %.1f ms, %d of 4 met: %s"
              % (large, SMALL, switch, switch_ms, end_ms, met, ", ".join(cells)))


if __name__ == "__main__":
    main()
