#!/usr/bin/env python3
"""Self-test of the reference model."""

import random
import sys

import channel
import host
import linecode

failures = 0


def check(name, condition):
    global failures
    print("%-40s %s" % (name, "ok" if condition else "FAIL"))
    if not condition:
        failures += 1


def random_bits(rng, count):
    return [rng.randrange(2) for _ in range(count)]


def scrambler_round_trip(rng):
    for role in (linecode.STU_C, linecode.STU_R):
        bits = random_bits(rng, 2000)
        line = linecode.Scrambler(role).run(bits)
        back = linecode.Descrambler(role).run(line)
        check("scrambler role %d round trip" % role, back == bits)
        other = linecode.Descrambler(1 - role).run(line)
        check("scrambler role %d other polynomial" % role, other != bits)

    # self-synchronization: a receiver started 100 bits late is right after 23
    bits = random_bits(rng, 500)
    line = linecode.Scrambler(linecode.STU_C).run(bits)
    late = linecode.Descrambler(linecode.STU_C).run(line[100:])
    check("descrambler synchronizes in 23 bits", late[23:] == bits[123:])

    ones = linecode.Scrambler(linecode.STU_C).run([1] * 64)
    check("scrambled ones start with ones", ones[:18] == [1] * 18 and ones[18] == 0)


def trellis_round_trip(rng):
    for pam in (32, 16):
        width = linecode.bits_per_symbol(pam)
        bits = random_bits(rng, width * 600)
        symbol_levels = linecode.TrellisMapper(pam).run(bits)
        n = linecode.levels(pam)
        check("PAM%d levels odd and in range" % pam,
              all(abs(v) <= n - 1 and v % 2 != 0 for v in symbol_levels))
        decoder = linecode.Viterbi(pam)
        out = []
        for level in symbol_levels:
            noisy = level + rng.gauss(0.0, 0.35)
            decided = decoder.step(noisy)
            if decided:
                out += decided
        out += decoder.flush()
        check("PAM%d Viterbi with noise" % pam, out == bits)


def trellis_first_symbols():
    # state 0, b = 1: y0 = 1, y1 = 1, q = 3; u = 0 gives point 3, level 2*3 - 31
    mapper = linecode.TrellisMapper(32)
    check("first PAM32 symbol of bits 1000", mapper.symbol([1, 0, 0, 0]) == -25)
    # state 0001 now: b = 0 gives y0 = 0, y1 = 1, q = 2; u = 7 gives point 30
    check("second PAM32 symbol of bits 0111", mapper.symbol([0, 1, 1, 1]) == 29)


def precoder_round_trip(rng):
    taps = [linecode.quantize_tap(t) << 6 for t in channel.dfe_taps(0)]
    for pam in (32, 16):
        n = linecode.levels(pam)
        unit = linecode.level_unit(pam)
        precoder = linecode.Precoder(taps)
        inverse = linecode.PrecoderInverse(taps, pam)
        sent = [2 * rng.randrange(n) - (n - 1) for _ in range(800)]
        words = [precoder.word(level * unit) for level in sent]
        check("PAM%d precoder words in 12 bits" % pam, all(-2048 <= w < 2048 for w in words))
        back = [inverse.word(w) for w in words]
        check("PAM%d precoder inverse" % pam, back == sent)

    # through the line taps the precoded signal folds back onto the levels
    precoder = linecode.Precoder(taps)
    line = channel.LINE[0]["channel"]
    words = []
    worst = 0.0
    for n in range(600):
        level = 2 * rng.randrange(32) - 31
        words.append(precoder.word(level * 64))
        received = sum(c * words[-1 - k] for k, c in enumerate(line) if k < len(words))
        folded = ((received + 2048) % 4096) - 2048
        worst = max(worst, abs(folded - level * 64))
    check("precoded line folds to levels (%.1f)" % worst, worst < 16)


def exchange_round_trip():
    taps = channel.dfe_taps(0)
    frame = linecode.exchange_frame(taps)
    check("exchange frame length", len(frame) == linecode.EXCHANGE_BITS)
    check("exchange sync word", frame[:16] == [0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1, 1])
    back = linecode.parse_exchange(frame)
    check("exchange taps", back == [linecode.quantize_tap(t) << 6 for t in taps])
    check("exchange saturation", linecode.quantize_tap(40000) == 511 and linecode.quantize_tap(-40000) == -512)
    check("exchange rounding", linecode.quantize_tap(95) == 1 and linecode.quantize_tap(96) == 2)


def host_packets():
    check("register write packet", host.reg_write(0x49, 0xBEEF) == [2, 4, 9, 0xB, 0xE, 0xE, 0xF])
    check("memory read packet", host.mem_read(1, 2, 0x7F) == [5, 0xA, 7, 0xF])
    check("payload length field", host.payload(0, [1] * 256)[:3] == [0, 0xF, 0xF])
    stream = [(1, 0xA), (0, 0), (0, 0xC), (0, 1), (0, 2), (0, 5), (1, 0xC), (0, 2)]
    packets = host.decode(stream)
    check("reply decode", packets == [(0xA, [0, 0xC, 1, 2, 5]), (0xC, [2])])
    try:
        host.decode([(1, 0xA), (0, 0), (1, 0xC), (0, 0)])
        check("cut outbound packet rejected", False)
    except ValueError:
        check("cut outbound packet rejected", True)


def channel_taps():
    check("pulse is Nyquist", all(abs(channel.raised_cosine(k)) < 1e-12 for k in range(1, 6)))
    dfe = channel.dfe_taps(0)
    check("DFE tap 0 is the first postcursor", dfe[0] == channel.q14(0.45))


def main():
    rng = random.Random(1)
    scrambler_round_trip(rng)
    trellis_first_symbols()
    trellis_round_trip(rng)
    precoder_round_trip(rng)
    exchange_round_trip()
    host_packets()
    channel_taps()
    print("selftest %s" % ("passed" if failures == 0 else "failed, %d checks" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
