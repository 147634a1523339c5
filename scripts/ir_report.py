#!/usr/bin/env python3
"""Static IR drop of each rail, worst point and where, from the sign-off run's voltage files."""
import argparse
import csv
import json
import math
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class ReportError(Exception):
    pass


def worst_point(path, supply):
    """(points, drop in mV, row) of the worst point of one rail; a ground rail's drop is its rise."""
    if not os.path.isfile(path):
        raise ReportError(f"no voltage file {path}: the ir output of sign-off is missing")
    worst, count = None, 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            raise ReportError(f"{path}: header is {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(HEADER):
                raise ReportError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ReportError(f"{path}:{number}: unreadable numbers in {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ReportError(f"{path}:{number}: a number is not finite")
            drop = 1000 * (supply - volts if supply > 0 else volts)
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, [field.strip().replace("\\", "") for field in row[:3]] + [x, y, volts])
    if count == 0:
        raise ReportError(f"{path} holds no point")
    return count, worst[0], worst[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.voltage.csv for each rail")
    parser.add_argument("--rail", action="append", required=True, help="NET=VOLTS, 0 for a ground rail")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--report", help="sign-off's report.json, for its own ir figures")
    parser.add_argument("--run", default="", help="run that made the ir output")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.ir):
            raise ReportError(f"no folder {args.ir}: the ir output of sign-off is missing")
        rails = []
        for item in args.rail:
            name, _, volts = item.partition("=")
            try:
                rails.append((name, float(volts)))
            except ValueError:
                raise ReportError(f"unreadable rail {item!r}")
        nominal = max(volts for _, volts in rails if volts > 0)
        rows = []
        for name, volts in rails:
            count, drop_mv, where = worst_point(os.path.join(args.ir, f"{name}.voltage.csv"), volts)
            share = 100 * drop_mv / 1000 / (volts if volts > 0 else nominal)
            rows.append((name, volts, count, drop_mv, share, where))
        figures = {}
        if args.report:
            with open(args.report) as stream:
                figures = json.load(stream).get("figures", {})
    except (ReportError, OSError, ValueError) as error:
        print(f"IR report: {error}", file=sys.stderr)
        return 2

    print(f"Static IR drop of cierzo_chip{' in run ' + args.run if args.run else ''}, from {args.ir}")
    print(f"Limit {args.limit_pct:g}% of each rail's supply; a ground rail's drop is its rise over 0 V, "
          f"counted against {nominal:g} V.\n")
    print(f"{'rail':6} {'supply V':>8} {'points':>8} {'worst mV':>9} {'%':>6}  where (instance, pin, layer, x um, y um)")
    for name, volts, count, drop_mv, share, where in rows:
        mark = "  over the limit" if share > args.limit_pct else ""
        print(f"{name:6} {volts:8.2f} {count:8d} {drop_mv:9.2f} {share:6.2f}  "
              f"{where[0]} {where[1]} {where[2]} {where[3]:g} {where[4]:g}{mark}")
    if "ir_drop_pct" in figures:
        print(f"\nSign-off's own figures: ir_drop_pct {figures['ir_drop_pct']:.3f}, "
              f"ir_drop_mv {figures.get('ir_drop_mv', float('nan')):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
