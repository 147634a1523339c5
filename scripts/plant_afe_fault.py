#!/usr/bin/env python3
"""Plants two AFE faults in a DEF: a standard cell in the keep-out, and a core macro's pin on an analog rail."""

import re
import sys


def main(source, target):
    lines = open(source).read().split("\n")
    units = None
    corner = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- u_afe cierzo_afe .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            corner = (int(match.group(1)), int(match.group(2)))
    if units is None or corner is None:
        sys.exit("plant_afe_fault: no units or no u_afe in the DEF")
    keepout_x = corner[0] - 10 * units
    keepout_y = corner[1] + 655 * units

    # the first inverter moves just inside the keep-out, north-west of the AFE
    inverter = None
    for index, line in enumerate(lines):
        match = re.match(r"(\s*- (\S+) sg13g2_inv_1) .*;", line)
        if match:
            inverter = match.group(2)
            lines[index] = f"{match.group(1)} + PLACED ( {keepout_x} {keepout_y} ) N ;"
            break
    if inverter is None:
        sys.exit("plant_afe_fault: no inverter to move")

    # the net of avdd_p0 also reaches an SRAM output that is otherwise left open
    sram_pin = "( u_core.u_pair0.u_ec.u_ec0_ram.u_macro B_DOUT[0] )"
    lines = [line.replace(f" {sram_pin}", "") if not line.lstrip().startswith("- avdd_p0 ") else line
             for line in lines]
    for index, line in enumerate(lines):
        if line.lstrip().startswith("- avdd_p0 ( PIN avdd_p0 )"):
            lines[index] = line.replace("( PIN avdd_p0 )", f"( PIN avdd_p0 ) {sram_pin}", 1)
            break
    else:
        sys.exit("plant_afe_fault: no net avdd_p0 with its pin first")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main(*sys.argv[1:3])
