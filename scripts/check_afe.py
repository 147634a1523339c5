"""AFE placement, keep-out and analog isolation on a placed or routed DEF.

Run inside OpenROAD's Python: openroad -python -exit scripts/check_afe.py -- --def D --lef L [--lef L ...]
Exits 1 on any violation and 2 when the inputs cannot be read.
"""

import argparse
import sys

import odb

KEEPOUT_UM = 30.0
INNER_MARGIN_UM = 2.0
ANALOG_PINS = [
    "line_txp_p0", "line_txn_p0", "line_rxp_p0", "line_rxn_p0",
    "line_txp_p1", "line_txn_p1", "line_rxp_p1", "line_rxn_p1",
    "afe_rbias",
    "avdd_p0", "avss_p0", "avdd_p1", "avss_p1", "avdd_com", "avss_com",
]


def parse_args():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    return parser.parse_args(argv)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    for index, lef in enumerate(args.lef):
        if index == 0:
            odb.read_lef(db, lef)
        else:
            odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        print("check_afe: cannot read", args.def_file)
        return 2
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    errors = []

    # AFE at the south-east corner of the core
    afe = block.findInst("u_afe")
    if afe is None:
        print("check_afe: no instance u_afe")
        return 2
    if not afe.isPlaced():
        errors.append("u_afe is not placed")
    box = afe.getBBox()
    afe_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    core = block.getCoreArea()
    tolerance = int(5 * dbu)
    if abs(afe_box[2] - core.xMax()) > tolerance or abs(afe_box[1] - core.yMin()) > tolerance:
        errors.append(
            f"u_afe at ({afe_box[0] / dbu:.1f}, {afe_box[1] / dbu:.1f}) is not in the core's south-east corner "
            f"(core box ends at x {core.xMax() / dbu:.1f}, starts at y {core.yMin() / dbu:.1f})")
    print(f"afe_box_um {afe_box[0] / dbu:.2f} {afe_box[1] / dbu:.2f} {afe_box[2] / dbu:.2f} {afe_box[3] / dbu:.2f}")

    # keep-out on the core-facing edges, fill and taps included
    keepout = int(KEEPOUT_UM * dbu)
    zone = (afe_box[0] - keepout, afe_box[1], afe_box[2], afe_box[3] + keepout)
    intruders = []
    for inst in block.getInsts():
        if inst.getName() == "u_afe":
            continue
        if inst.getMaster().getType().startswith("PAD") or inst.getMaster().getType() == "RING":
            continue
        ibox = inst.getBBox()
        if overlaps((ibox.xMin(), ibox.yMin(), ibox.xMax(), ibox.yMax()), zone):
            intruders.append(inst.getName())
    if intruders:
        errors.append(f"{len(intruders)} instances in the AFE or its keep-out, first {intruders[:5]}")
    print(f"keepout_instances {len(intruders)}")

    # Nothing of the grid is drawn over the AFE. Signal wires over it would cross its obstruction on every layer,
    # which the sign-off routing check counts as shorts, so they are not traced here.
    inner = int(INNER_MARGIN_UM * dbu)
    afe_inner = (afe_box[0] + inner, afe_box[1] + inner, afe_box[2] - inner, afe_box[3] - inner)
    # The grid may land on the AFE's own supply pins, which lie inside its outline: the part of a supply
    # shape that lies within the AFE must then lie on such a pin.
    supply_pins = []
    origin_x, origin_y = afe.getOrigin()
    if afe.getOrient() != "R0":
        errors.append(f"u_afe is placed {afe.getOrient()}, the plan keeps it R0")
    # The supply pins of one layer form one landing area, since a strap crosses the other rail's bar on its
    # way to its own.
    landing = {}
    for mterm in afe.getMaster().getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer().getName()
                box = (origin_x + geometry.xMin(), origin_y + geometry.yMin(),
                       origin_x + geometry.xMax(), origin_y + geometry.yMax())
                if layer in landing:
                    old = landing[layer]
                    box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                landing[layer] = box
    for box in landing.values():
        supply_pins.append((box[0] - inner, box[1] - inner, box[2] + inner, box[3] + inner))
    over = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if not overlaps(box, afe_inner):
                    continue
                inside = (max(box[0], afe_box[0]), max(box[1], afe_box[1]),
                          min(box[2], afe_box[2]), min(box[3], afe_box[3]))
                if net.getSigType() in ("POWER", "GROUND") and any(
                        inside[0] >= pin[0] and inside[1] >= pin[1] and inside[2] <= pin[2] and inside[3] <= pin[3]
                        for pin in supply_pins):
                    continue
                over.append(net.getName())
                print(f"over_afe {net.getName()} {box[0] / dbu:.2f} {box[1] / dbu:.2f} {box[2] / dbu:.2f} {box[3] / dbu:.2f}")
                break
    if over:
        errors.append(f"{len(over)} nets drawn over the AFE, first {sorted(set(over))[:5]}")
    print(f"nets_over_afe {len(set(over))}")

    # analog rails join only the AFE and their own pads
    for pin in ANALOG_PINS:
        iterm = afe.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            errors.append(f"AFE pin {pin} is not connected")
            continue
        net = iterm.getNet()
        if net.getSigType() in ("POWER", "GROUND"):
            errors.append(f"AFE pin {pin} is on the supply net {net.getName()}")
        others = []
        for other in net.getITerms():
            inst = other.getInst()
            if inst.getName() == "u_afe" and other.getMTerm().getName() == pin:
                continue
            if inst.getMaster().getName() == "sg13g2_IOPadAnalog" and other.getMTerm().getName() == "pad" \
                    and inst.getName() == f"u_pad_{pin}":
                continue
            if inst.getMaster().getName().startswith("bondpad") and inst.getName() == f"IO_BOND_u_pad_{pin}":
                continue
            others.append(f"{inst.getName()}/{other.getMTerm().getName()}")
        if others:
            errors.append(f"AFE pin {pin} net {net.getName()} also reaches {others[:5]}")
        pads = [other for other in net.getITerms() if other.getInst().getName() == f"u_pad_{pin}"]
        if not pads:
            errors.append(f"AFE pin {pin} does not reach its pad u_pad_{pin}")
    print(f"analog_pins_checked {len(ANALOG_PINS)}")

    for error in errors:
        print("FAIL", error)
    print("check_afe:", "FAIL" if errors else "PASS")
    return 1 if errors else 0


sys.exit(main())
