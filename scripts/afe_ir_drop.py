#!/usr/bin/env python3
"""Static IR drop at the AFE's interface supply pins, from the sign-off voltage files."""
import argparse
import csv
import math
import os
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": "power", "VSS": "ground"}
# Points are written at grid nodes, which can sit just off a drawn shape.
TOLERANCE_UM = 0.5


class CheckError(Exception):
    pass


def read_lef_pins(path, macro):
    """Supply pin shapes of one macro: (size, {pin: [(layer, x0, y0, x1, y1)]})."""
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}\b", text, re.S | re.M)
    if not found:
        raise CheckError(f"{path} has no macro {macro}")
    body = found.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise CheckError(f"macro {macro} in {path} has no SIZE")
    pins = {}
    for pin in RAILS:
        block = re.search(rf"^\s*PIN\s+{pin}\b(.*?)^\s*END\s+{pin}\b", body, re.S | re.M)
        if not block:
            raise CheckError(f"macro {macro} has no pin {pin}")
        shapes, layer = [], None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not shapes:
            raise CheckError(f"pin {pin} of {macro} has no shapes")
        pins[pin] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def read_def_placement(path, instance):
    """Master, origin in um and orientation of one instance."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if words[:2] != ["-", instance]:
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not placed:
            raise CheckError(f"{instance} is not placed in {path}")
        scale = float(units.group(1))
        return words[2], float(placed.group(2)) / scale, float(placed.group(3)) / scale, placed.group(4)
    raise CheckError(f"{path} has no instance {instance}")


def orient(shape, size, origin, orientation):
    """A macro shape in die coordinates, by the DEF orientation rules."""
    layer, x0, y0, x1, y1 = shape
    width, height = size
    moves = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in moves:
        raise CheckError(f"unknown orientation {orientation}")
    corners = [moves[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return layer, min(xs), min(ys), max(xs), max(ys)


def read_voltages(path, instance, pin):
    """Rows of the voltage file for one pin of one instance: [(layer, x, y, volts)].

    The solver may split a macro's pin into nodes and name each one after the instance with a number added.
    """
    if not os.path.isfile(path):
        raise CheckError(f"no voltage file {path}: run the whole sign-off first")
    own = re.compile(rf"{re.escape(instance)}(_\d+)?")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            raise CheckError(f"{path}: header is {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            name = row[0].strip().replace("\\", "")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable numbers in {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise CheckError(f"{path}:{number}: a number is not finite")
            if own.fullmatch(name) and row[1].strip() == pin:
                rows.append((row[2].strip(), x, y, volts))
    if not rows:
        raise CheckError(f"{path} has no row for {instance}/{pin}")
    return rows


def inside(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instance", default="u_afe")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.lef):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        master, x, y, orientation = read_def_placement(args.def_file, args.instance)
        size, pins = read_lef_pins(args.lef, master)
        limit_mv = args.supply * args.limit_pct * 10
        outline = orient(("", 0.0, 0.0, size[0], size[1]), size, (x, y), orientation)[1:]
        results = []
        for pin, kind in RAILS.items():
            shapes = [orient(shape, size, (x, y), orientation) for shape in pins[pin]]
            rows = read_voltages(os.path.join(args.ir, f"{pin}.voltage.csv"), args.instance, pin)

            # Each point goes to the pin shape it lies on. The solver writes some at a node inside the macro's
            # outline but off the drawn pins, and those are kept under the outline.
            places = {index: [] for index in range(len(shapes) + 1)}
            for _, px, py, volts in rows:
                on = [index for index, shape in enumerate(shapes) if inside((px, py), shape[1:])]
                if on:
                    places[on[0]].append((px, py, volts))
                elif inside((px, py), outline):
                    places[len(shapes)].append((px, py, volts))
                else:
                    raise CheckError(f"{args.instance}/{pin} point ({px:g}, {py:g}) lies outside the macro")
            for index, points in places.items():
                if not points:
                    continue
                where = shapes[index] if index < len(shapes) else ("outline", *outline)
                drops = [1000 * (args.supply - volts if kind == "power" else volts) for _, _, volts in points]
                worst = max(range(len(points)), key=lambda item: drops[item])
                results.append((pin, where, len(points), points[worst], drops[worst]))
    except (CheckError, OSError) as error:
        print(f"AFE IR drop: {error}", file=sys.stderr)
        return 1

    print(f"AFE IR drop at {args.instance} ({master}, {orientation} at {x:g} {y:g} um), "
          f"limit {limit_mv:.1f} mV ({args.limit_pct:g}% of {args.supply:g} V)")
    print(f"{'pin':4} {'where':10} {'shape (um)':34} {'points':>6} {'worst at (um)':>22} {'drop mV':>8} {'%':>6}")
    failed = False
    for pin, (layer, x0, y0, x1, y1), count, worst, drop_mv in results:
        share = drop_mv / (10 * args.supply)
        failed |= drop_mv > limit_mv
        print(f"{pin:4} {layer:10} {f'{x0:g} {y0:g} {x1:g} {y1:g}':34} {count:6} "
              f"{f'{worst[0]:g} {worst[1]:g}':>22} {drop_mv:8.2f} {share:6.2f}"
              f"{'  over the limit' if drop_mv > limit_mv else ''}")
    print("AFE IR drop: FAIL" if failed else "AFE IR drop: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
