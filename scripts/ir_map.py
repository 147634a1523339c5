#!/usr/bin/env python3
"""Drop map of one rail from sign-off's voltage file, as a PPM picture for ImageMagick."""

import argparse
import csv
import sys

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir output")
    parser.add_argument("--supply", type=float, required=True, help="the rail's voltage, 0 for a ground rail")
    parser.add_argument("--die", type=float, required=True, help="die side in um")
    parser.add_argument("--tile", type=float, default=10.0, help="map pixel in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    side = int(args.die / args.tile) + 1
    worst = numpy.full((side, side), numpy.nan)
    with open(args.voltages, newline="") as stream:
        reader = csv.reader(stream)
        if [field.strip() for field in next(reader, [])] != HEADER:
            sys.exit(f"ir_map: {args.voltages} has no voltage header")
        points = 0
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = 1000 * (args.supply - volts if args.supply > 0 else volts)
            column, line = int(x / args.tile), side - 1 - int(y / args.tile)
            if numpy.isnan(worst[line, column]) or drop > worst[line, column]:
                worst[line, column] = drop
            points += 1
    if points == 0:
        sys.exit(f"ir_map: {args.voltages} holds no point")

    # blue through green to red over 0 to the worst drop, grey where no cell is
    top = numpy.nanmax(worst)
    share = numpy.nan_to_num(worst / top if top > 0 else worst * 0, nan=-1.0)
    red = numpy.clip(2 * share - 1, 0, 1)
    green = 1 - numpy.abs(2 * share - 1)
    blue = numpy.clip(1 - 2 * share, 0, 1)
    picture = (numpy.stack([red, green, blue], axis=2) * 255).astype(numpy.uint8)
    picture[share < 0] = (64, 64, 64)
    with open(args.out, "wb") as stream:
        stream.write(f"P6 {side} {side} 255\n".encode())
        stream.write(picture.tobytes())
    print(f"ir map: {points} points, worst drop {top:.1f} mV, {side} x {side} pixels of {args.tile:g} um")


if __name__ == "__main__":
    main()
