#!/usr/bin/env python3
"""Derive the die and core boxes from a synthesized netlist, for 53% starting utilization of the digital L."""
import math
import re
import sys

UTILIZATION = 0.53
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_AREA = 702.83 * 136.97
AFE_WITH_KEEPOUT = (650.0 + 30.0) ** 2
SCAN_FLOP = "sg13g2_sdfrbpq_1"
# seal ring and bond pad (140 um), pad (180 um) and the core ring with its offsets (35 um)
RING = 140.0 + 180.0 + 35.0
CORE_STEP = 30.24  # 63 sites and 8 rows


def cell_areas(liberty):
    areas, name = {}, None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name:
            areas[name] = float(match.group(1))
            name = None
    return areas


def main(netlist, liberty, output):
    areas = cell_areas(liberty)
    cells = 0
    logic = 0.0
    srams = 0
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(netlist).read(), re.M):
        master = match.group(1)
        if master == SRAM:
            srams += 1
        elif master in areas:
            cells += 1
            area = areas[master]
            # Every flop becomes a scan flop after the floorplan.
            if master.startswith("sg13g2_dfrbp"):
                area = max(area, areas[SCAN_FLOP])
            logic += area
    if srams != 6:
        sys.exit(f"outline: expected 6 SRAMs in {netlist}, found {srams}")
    core = math.sqrt((logic + srams * SRAM_AREA) / UTILIZATION + AFE_WITH_KEEPOUT)
    side = math.ceil(core / CORE_STEP) * CORE_STEP
    x0 = math.ceil(RING / 0.48) * 0.48
    y0 = math.ceil(RING / 0.42) * 0.42
    die = math.ceil(max(x0, y0) + side + RING)
    with open(output, "w") as out:
        out.write(f"# {cells} cells, {logic:.0f} um2 of logic after scan, core side {side:.2f} um\n")
        out.write(f"export DIE_AREA = 0 0 {die} {die}\n")
        out.write(f"export CORE_AREA = {x0:.2f} {y0:.2f} {x0 + side:.2f} {y0 + side:.2f}\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
