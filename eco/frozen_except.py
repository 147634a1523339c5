#!/usr/bin/env python3
"""Prints the [frozen] except list of an ECO level from the ECO's own reports, for its sign-off configuration."""

import argparse
import re


def toml_list(names, width=116):
    lines = []
    line = " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > width:
            lines.append(line)
            line = " "
        line += item
    lines.append(line.rstrip(","))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True, help="the cones report of the ECO")
    parser.add_argument("--swept", required=True, help="the dead cells that the layout change removed")
    parser.add_argument("--lockups", help="the scan lockup latches that the layout change added")
    args = parser.parse_args()

    added = []
    removed = []
    for line in open(args.cones):
        match = re.match(r"  (new|removed) (\S+)", line)
        if match:
            (added if match.group(1) == "new" else removed).append(match.group(2))
    swept = sorted(line.strip() for line in open(args.swept) if line.strip())
    lockups = sorted(line.strip() for line in open(args.lockups) if line.strip()) if args.lockups else []
    if not (added or removed or swept):
        raise SystemExit(f"{args.cones} and {args.swept} name no changed cell")
    print(f"  # {len(added)} new registers and {len(lockups)} scan lockup latches, on the clock tree's existing leaves")
    print(toml_list(sorted(added) + lockups) + ",")
    print(f"  # {len(removed)} registers that the change removes")
    print(toml_list(sorted(removed)) + ",")
    print(f"  # {len(swept)} gates and repair buffers of the old cones, which drive nothing once the new cones are in")
    print(toml_list(swept))


if __name__ == "__main__":
    main()
