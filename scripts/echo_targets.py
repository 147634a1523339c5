#!/usr/bin/env python3
"""ECO 1's echo probe targets, from the probe's logs of release 1.1 and of the patched copy.

Each log is RUN-POINT.log, where POINT is the probe's settling time in ms. Exit 1 names every target missed and
every log, line, run, pair or phase that is missing or can't be read.
"""
import argparse
import math
import pathlib
import re
import sys

RUNS = ("cold_c", "cold_r", "workload")
ROLES = {"cold_c": ("STU-C", "STU-R"), "cold_r": ("STU-R", "STU-C"), "workload": ("STU-C", "STU-R")}
WARM_LIMIT = 30.0
PHASE0_MARGIN_DB = 1.0

ECHO_LINE = re.compile(
    r"ECHO pair (?P<pair>[01]) (?P<role>STU-[CR]) window (?P<window>\d+) phase (?P<phase>[01]): "
    r"interpolant (?P<interpolant>[\d.]+), estimate (?P<estimate>[\d.]+), residual (?P<residual>[\d.]+) rms, "
    r"(?P<below>-?[\d.]+) dB below the interpolant, (?P<count>\d+) interpolants$")


class Problems:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)


def read_log(path, run, problems):
    """Residuals of the silent window, {(pair, phase): rms}, or None when the log can't be used."""
    if not path.is_file():
        problems.add("missing log %s" % path)
        return None
    lines = [line.rstrip("\n") for line in path.read_text(errors="replace").splitlines()]
    content = [line for line in lines if line.strip()]
    if not content or content[-1] != "BENCH PASS":
        problems.add("%s: run did not end in BENCH PASS (last line %r)" % (path, content[-1] if content else ""))
        return None
    residual = {}
    for line in lines:
        if not line.startswith("ECHO"):
            continue
        match = ECHO_LINE.match(line)
        if not match:
            problems.add("%s: unparsed line %r" % (path, line))
            return None
        if match["window"] != "2":
            continue
        pair = int(match["pair"])
        phase = int(match["phase"])
        if match["role"] != ROLES[run][pair]:
            problems.add("%s: pair %d is %s, expected %s" % (path, pair, match["role"], ROLES[run][pair]))
            return None
        if (pair, phase) in residual:
            problems.add("%s: pair %d phase %d reported twice" % (path, pair, phase))
            return None
        residual[(pair, phase)] = float(match["residual"])
    for pair in (0, 1):
        for phase in (0, 1):
            if (pair, phase) not in residual:
                problems.add("%s: no silent-window line for pair %d phase %d" % (path, pair, phase))
                return None
    return residual


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, type=pathlib.Path, help="probe logs of release 1.1")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="probe logs of the patched copy")
    parser.add_argument("--early", type=int, default=20, help="settling of the early point, ms")
    parser.add_argument("--late", type=int, default=60, help="settling of release 1.1's reference point, ms")
    parser.add_argument("--end", type=int, required=True, help="settling of the end of the window, ms")
    parser.add_argument("--pending", type=pathlib.Path,
                        help="open items: rows 'ROW TARGET: figure and cause' for targets missed after three schedules")
    parser.add_argument("--row", default="eco1_echo_target", help="the key of the level's rows in the open items")
    args = parser.parse_args()

    points = (args.early, args.late, args.end)
    problems = Problems()
    figures = {}
    for tree, folder in (("release", args.release), ("eco", args.eco)):
        for run in RUNS:
            for point in points:
                figures[tree, run, point] = read_log(folder / ("%s-%d.log" % (run, point)), run, problems)

    results = []

    def judge(name, value, limit, passed, unit="rms"):
        results.append((passed, "%s: %.1f %s against %.1f" % (name, value, unit, limit)))

    def have(*keys):
        return all(figures.get(key) is not None for key in keys)

    # warm STU-R at the end of the window
    if have(("eco", "workload", args.end)):
        value = figures["eco", "workload", args.end][(1, 1)]
        judge("warm STU-R phase 1 at %d ms at most 30 rms" % args.end, value, WARM_LIMIT, value <= WARM_LIMIT)

    # cold pairs against release 1.1 at the reference point
    for run in ("cold_c", "cold_r"):
        if not have(("release", run, args.late)):
            continue
        reference = figures["release", run, args.late]
        for pair in (0, 1):
            label = "%s pair %d %s phase 1" % (run, pair, ROLES[run][pair])
            limit = reference[(pair, 1)]
            if have(("eco", run, args.early)):
                value = figures["eco", run, args.early][(pair, 1)]
                judge("%s at %d ms no higher than release 1.1 at %d ms" % (label, args.early, args.late),
                      value, limit, value <= limit)
            if have(("eco", run, args.end)):
                value = figures["eco", run, args.end][(pair, 1)]
                judge("%s at %d ms lower than release 1.1 at %d ms" % (label, args.end, args.late),
                      value, limit, value < limit)

    # phase 0 at the same time
    for run in RUNS:
        for point in points:
            if not have(("release", run, point), ("eco", run, point)):
                continue
            for pair in (0, 1):
                value = figures["eco", run, point][(pair, 0)]
                limit = figures["release", run, point][(pair, 0)]
                worse = 20.0 * math.log10(value / limit) if value > 0.0 and limit > 0.0 else math.inf
                judge("%s pair %d %s phase 0 at %d ms within 1 dB of release 1.1 (%.1f rms)"
                      % (run, pair, ROLES[run][pair], point, limit), worse, PHASE0_MARGIN_DB,
                      worse <= PHASE0_MARGIN_DB, unit="dB worse")

    # A target listed as open stays printed, and a listed target that is met fails, so the list stays true.
    listed = set()
    if args.pending:
        for line in args.pending.read_text().splitlines():
            key, _, reason = line.partition(" ")
            if key == args.row:
                listed.add(reason.strip().partition(":")[0].strip())
    names = {text.partition(":")[0] for _, text in results}
    for passed, text in results:
        name = text.partition(":")[0]
        if name in listed:
            print("%s %s" % ("FAIL listed but met:" if passed else "OPEN", text))
        else:
            print("%s %s" % ("PASS" if passed else "FAIL", text))
    for name in sorted(listed - names):
        problems.add("listed target not judged: %s" % name)
    for text in problems.lines:
        print("FAIL %s" % text)
    missed = [text for passed, text in results if not passed and text.partition(":")[0] not in listed]
    stale = [text for passed, text in results if passed and text.partition(":")[0] in listed]
    if missed or stale or problems.lines:
        print("echo targets: %d of %d missed, %d listed but met, %d input problems"
              % (len(missed), len(results), len(stale), len(problems.lines)))
        return 1
    opened = len([text for passed, text in results if not passed])
    print("echo targets: %d of %d met, %d open as listed" % (len(results) - opened, len(results), opened))
    return 0


if __name__ == "__main__":
    sys.exit(main())
