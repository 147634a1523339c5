#!/usr/bin/env python3
"""Writes the AFE's abstract: pins as the floorplan places them, an obstruction on every layer."""

import argparse
import pathlib

WIDTH = HEIGHT = 650.0
PIN_DEPTH = 1.2
PIN_HALF_WIDTH = 0.13
NORTH_PITCH = 2.88
WEST_PITCH = 2.94
ANALOG_PITCH = 80.0
ANALOG_FIRST = 45.0
ANALOG_HALF_WIDTH = 5.0
ANALOG_DEPTH = 2.0
OBSTRUCTION_GAP = 0.3

# The reference pad is a digital input pad in the seventh east slot. Its p2c pin reaches the core edge at 524.41
# to 524.91 um above the AFE's origin, and afe_ref faces it on the Metal3 track at 524.58 um (1249 x 0.42).
REFERENCE_Y = 524.58

SOUTH = ["line_txp_p1", "line_txn_p1", "line_rxp_p1", "line_rxn_p1", "avdd_p1", "avss_p1", "avdd_com", "avss_com"]
EAST = ["line_txp_p0", "line_txn_p0", "line_rxp_p0", "line_rxn_p0", "avdd_p0", "avss_p0", "afe_ref", "afe_rbias"]
REFERENCE = "afe_ref"

# 1.2 V interface supply: TopMetal2 bars along the north edge, TopMetal1 bars along the west edge
SUPPLY = {
    "VDD": [("TopMetal2", (20.0, 636.0, WIDTH, 642.0)), ("TopMetal1", (12.0, 0.0, 18.0, 630.0))],
    "VSS": [("TopMetal2", (20.0, 644.0, WIDTH, 650.0)), ("TopMetal1", (2.0, 0.0, 8.0, 630.0))],
}


def pair_pins(pair):
    return ([f"afe_rx_data_p{pair}[{bit}]" for bit in range(14)] + [f"afe_rx_strobe_p{pair}"]
            + [f"afe_tx_data_p{pair}[{bit}]" for bit in range(12)] + [f"afe_tx_strobe_p{pair}"]
            + [f"afe_pga_gain_p{pair}[{bit}]" for bit in range(4)] + [f"afe_en_p{pair}"])


def direction(name):
    if name == "afe_clk":
        return "INOUT"
    return "OUTPUT" if name.startswith("afe_rx") else "INPUT"


def signal_pins():
    pins = []

    # north edge, Metal2: afe_clk at the corner, then pair 0
    x = NORTH_PITCH
    for name in ["afe_clk"] + pair_pins(0):
        use = "CLOCK" if name == "afe_clk" else "SIGNAL"
        rect = (x - PIN_HALF_WIDTH, HEIGHT - PIN_DEPTH, x + PIN_HALF_WIDTH, HEIGHT)
        pins.append((name, direction(name), use, "Metal2", rect))
        x += NORTH_PITCH

    # west edge, Metal3: pair 1, from the corner down
    y = HEIGHT - WEST_PITCH
    for name in pair_pins(1):
        rect = (0.0, y - PIN_HALF_WIDTH, PIN_DEPTH, y + PIN_HALF_WIDTH)
        pins.append((name, direction(name), "SIGNAL", "Metal3", rect))
        y -= WEST_PITCH

    # analog pins facing their pads
    for index, name in enumerate(SOUTH):
        centre = ANALOG_FIRST + ANALOG_PITCH * index
        rect = (centre - ANALOG_HALF_WIDTH, 0.0, centre + ANALOG_HALF_WIDTH, ANALOG_DEPTH)
        pins.append((name, "INOUT", "ANALOG", "Metal2", rect))
    for index, name in enumerate(EAST):
        if name == REFERENCE:
            rect = (WIDTH - PIN_DEPTH, REFERENCE_Y - PIN_HALF_WIDTH, WIDTH, REFERENCE_Y + PIN_HALF_WIDTH)
            pins.append((name, "INPUT", "CLOCK", "Metal3", rect))
            continue
        centre = ANALOG_FIRST + ANALOG_PITCH * index
        rect = (WIDTH - ANALOG_DEPTH, centre - ANALOG_HALF_WIDTH, WIDTH, centre + ANALOG_HALF_WIDTH)
        pins.append((name, "INOUT", "ANALOG", "Metal3", rect))
    return pins


def edge_openings(edge, fixed_low, fixed_high, along):
    """Obstruction pieces along one edge strip, leaving a gap around each pin."""
    pieces = []
    start = 0.0
    for rect in edge:
        low, high = (rect[0], rect[2]) if along == "x" else (rect[1], rect[3])
        pieces.append((start, low - OBSTRUCTION_GAP))
        start = high + OBSTRUCTION_GAP
    pieces.append((start, WIDTH if along == "x" else HEIGHT))
    if along == "x":
        return [(a, fixed_low, b, fixed_high) for a, b in pieces]
    return [(fixed_low, a, fixed_high, b) for a, b in pieces]


def obstructions(layer, pins):
    own = [pin[4] for pin in pins if pin[3] == layer]
    if layer == "Metal2":
        north = sorted(rect for rect in own if rect[3] == HEIGHT)
        south = sorted(rect for rect in own if rect[1] == 0.0)
        rects = [(0.0, ANALOG_DEPTH + OBSTRUCTION_GAP, WIDTH, HEIGHT - PIN_DEPTH - OBSTRUCTION_GAP)]
        rects += edge_openings(north, HEIGHT - PIN_DEPTH - OBSTRUCTION_GAP, HEIGHT, "x")
        rects += edge_openings(south, 0.0, ANALOG_DEPTH + OBSTRUCTION_GAP, "x")
    elif layer == "Metal3":
        west = sorted((rect for rect in own if rect[0] == 0.0), key=lambda rect: rect[1])
        east = sorted((rect for rect in own if rect[2] == WIDTH), key=lambda rect: rect[1])
        rects = [(PIN_DEPTH + OBSTRUCTION_GAP, 0.0, WIDTH - ANALOG_DEPTH - OBSTRUCTION_GAP, HEIGHT)]
        rects += edge_openings(west, 0.0, PIN_DEPTH + OBSTRUCTION_GAP, "y")
        rects += edge_openings(east, WIDTH - ANALOG_DEPTH - OBSTRUCTION_GAP, WIDTH, "y")
    elif layer == "TopMetal1":
        # open over the west supply bars, where the core straps land
        rects = [(22.0, 0.0, WIDTH, 634.0)]
    elif layer == "TopMetal2":
        # open over the north supply bars
        rects = [(20.0, 0.0, WIDTH, 634.0)]
    else:
        rects = [(0.0, 0.0, WIDTH, HEIGHT)]
    return [rect for rect in rects if rect[2] - rect[0] > 0.01 and rect[3] - rect[1] > 0.01]


def coordinates(rect):
    return " ".join(f"{value:.3f}" for value in rect)


def abstract():
    pins = signal_pins()
    lines = ["# Generated by views/afe/make_lef.py; edit the generator, not this file.",
             "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "MACRO cierzo_afe", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN cierzo_afe 0 0 ;",
             f"  SIZE {WIDTH:.2f} BY {HEIGHT:.2f} ;", "  SYMMETRY X Y ;"]
    for name, pin_direction, use, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {pin_direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {coordinates(rect)} ;", "    END", f"  END {name}"]
    for name, shapes in SUPPLY.items():
        use = "POWER" if name == "VDD" else "GROUND"
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, rect in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT {coordinates(rect)} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {coordinates(rect)} ;" for rect in obstructions(layer, pins)]
    for cut_layer in ["Via1", "Via2", "Via3", "Via4"]:
        lines += [f"    LAYER {cut_layer} ;", f"      RECT {coordinates((0.0, 0.0, WIDTH, HEIGHT))} ;"]
    lines += ["  END", "END cierzo_afe", "", "END LIBRARY", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).parent / "cierzo_afe.lef"))
    args = parser.parse_args()
    pathlib.Path(args.out).write_text(abstract())


if __name__ == "__main__":
    main()
