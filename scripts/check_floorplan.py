#!/usr/bin/env python3
"""Hold a placed cierzo DEF and the flow settings to the floorplan and scan targets."""
import argparse
import math
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_WINDOW = 0.05
KEEPOUT = 30.0
CHANNEL = 40.0
AFE = "u_afe"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna)|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad")
PAD_SIDES = {
    "west": ["clk_core", "rst_n", "test_mode", "scan_en", "irq", "led_link0", "led_link1"],
    "north": ["hclk", "hi_data0", "hi_data1", "hi_data2", "hi_data3", "hi_valid", "hi_start",
              "ho_data0", "ho_data1", "ho_data2", "ho_data3", "ho_valid", "ho_start", "hi_ready"],
    "east": ["line_txp_p0", "line_txn_p0", "line_rxp_p0", "line_rxn_p0", "avdd_p0", "avss_p0",
             "afe_ref", "afe_rbias"],
    "south": ["line_txp_p1", "line_txn_p1", "line_rxp_p1", "line_rxn_p1", "avdd_p1", "avss_p1",
              "avdd_com", "avss_com"],
}
ANALOG_PADS = {"line_txp_p0", "line_txn_p0", "line_rxp_p0", "line_rxn_p0", "line_txp_p1", "line_txn_p1",
               "line_rxp_p1", "line_rxn_p1", "afe_rbias", "avdd_p0", "avss_p0", "avdd_p1", "avss_p1",
               "avdd_com", "avss_com"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.ports = {}


def read_def(path):
    design = Design()
    section = None
    text = open(path).read()
    statements = text.split(";")
    for raw in statements:
        statement = " ".join(raw.split())
        if not statement or statement.startswith("#"):
            continue
        words = statement.split()
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS",
                                                              "PINS", "REGIONS", "GROUPS", "VIAS",
                                                              "NONDEFAULTRULES", "SCANCHAINS"):
            words = words[2:]
            section = None
            if not words:
                continue
            statement = " ".join(words)
            head = words[0]
        if head in ("COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS", "PINS", "REGIONS", "GROUPS", "VIAS",
                    "NONDEFAULTRULES", "SCANCHAINS") and len(words) == 2:
            section = head
            continue
        if section is None:
            if head == "UNITS":
                design.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*", statement)]
                design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                count = int(words[7]) if len(words) > 7 else 1
                step = float(words[11]) if len(words) > 11 else 0.0
                design.rows.append((float(words[3]), float(words[4]), count * step))
            continue
        if section == "COMPONENTS" and head == "-":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name = match.group(1).replace("\\", "")
                design.components[name] = (match.group(2), float(match.group(4)), float(match.group(5)),
                                           match.group(6), match.group(3))
            else:
                name = words[1].replace("\\", "")
                design.components[name] = (words[2], None, None, None, "UNPLACED")
        elif section == "BLOCKAGES" and head == "-" and words[1] == "PLACEMENT":
            numbers = [float(v) for v in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for v in v]
            design.blockages.append(tuple(numbers[:4]))
        elif section == "PINS" and head == "-":
            use = re.search(r"\+ USE (\w+)", statement)
            design.ports[words[1]] = (use.group(1) if use else "SIGNAL",
                                      set(re.findall(r"\+ LAYER (\S+)", statement)))
        elif section == "NETS" and head == "-":
            # Net names keep their escapes: a hierarchical name and a bus bit can read alike without them.
            name = words[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if design.units is None or design.die is None or not design.rows or not design.components:
        raise ValueError(f"{path}: no units, die area, rows or components")
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def box(design, sizes, name):
    master, x, y, orient, _ = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design.units
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sizes = lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                       os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
                       os.path.join(kit, "sg13g2_sram", "lef", SRAM + ".lef"),
                       os.path.join(root, "views", "afe", "cierzo_afe.lef"),
                       os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                                    "bondpad_70x70.lef")])
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    failures = []
    scale = design.units

    # core box from the rows
    core = (min(x for x, _, _ in design.rows) / scale, min(y for _, y, _ in design.rows) / scale,
            max((x + width) / scale for x, _, width in design.rows), max(y for _, y, _ in design.rows) / scale + 3.78)

    unplaced = [name for name, item in design.components.items() if item[4] == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    # AFE in the south-east corner, R0, and its keep-out empty
    if AFE not in design.components:
        failures.append("no AFE instance")
        afe = None
    else:
        afe = box(design, sizes, AFE)
        if design.components[AFE][3] != "N":
            failures.append(f"AFE is {design.components[AFE][3]}, its pins need R0")
        if abs(afe[2] - core[2]) > 1.0 or abs(afe[1] - core[1]) > 1.0:
            failures.append(f"AFE at {afe[:2]} is not in the south-east corner of the core {core}")
        keepout = (afe[0] - KEEPOUT, afe[1], afe[2], afe[3] + KEEPOUT)

    # macros: R0 or MX, apart by a channel
    srams = sorted(name for name, item in design.components.items() if item[0] == SRAM)
    if len(srams) != 6:
        failures.append(f"{len(srams)} SRAMs, expected 6")
    for name in srams:
        if design.components[name][3] not in ("N", "FS"):
            failures.append(f"{name} is {design.components[name][3]}, only R0 and MX are allowed")
        if not design.components[name][4] == "FIXED":
            failures.append(f"{name} is not fixed")
    boxes = {name: box(design, sizes, name) for name in srams if design.components[name][1] is not None}
    for index, first in enumerate(srams):
        for second in srams[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < CHANNEL - 1e-3:
                failures.append(f"{first} and {second} are {gap:.1f} um apart, under {CHANNEL} um")
        if afe and overlaps(boxes[first], keepout):
            failures.append(f"{first} is in the AFE keep-out")
    for pair, arm in (("u_pair0", "north"), ("u_pair1", "west")):
        for name in srams:
            if f".{pair}." not in name or afe is None:
                continue
            sram = boxes[name]
            if arm == "north" and sram[1] < afe[3] + KEEPOUT - 1e-3:
                failures.append(f"{name} is not in the north arm above the AFE")
            if arm == "west" and sram[2] > afe[0] - KEEPOUT + 1e-3:
                failures.append(f"{name} is not in the west arm")

    # utilization by the plan: cells and SRAMs over the core less the AFE and its keep-out
    logic = 0.0
    in_keepout = []
    for name, (master, x, y, orient, status) in design.components.items():
        if master not in sizes:
            failures.append(f"no size for {master}")
            continue
        if master in (SRAM, "cierzo_afe") or NOT_LOGIC.match(master) or x is None:
            continue
        width, height = sizes[master]
        logic += width * height
        if afe and overlaps((x / scale, y / scale, x / scale + width, y / scale + height), keepout):
            in_keepout.append(name)
    if in_keepout:
        failures.append(f"{len(in_keepout)} cells in the AFE keep-out, such as {in_keepout[0]}")
    sram_area = sum(sizes[SRAM][0] * sizes[SRAM][1] for _ in srams)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    afe_area = (sizes["cierzo_afe"][0] + KEEPOUT) * (sizes["cierzo_afe"][1] + KEEPOUT)
    plan = (logic + sram_area) / (core_area - afe_area)
    signoff = (logic + sram_area + sizes["cierzo_afe"][0] * sizes["cierzo_afe"][1]) / core_area
    print(f"utilization: plan {100 * plan:.1f}% (target {100 * UTILIZATION:.0f}%), whole core {100 * signoff:.1f}%")
    if abs(plan - UTILIZATION) > UTILIZATION_WINDOW:
        failures.append(f"utilization {100 * plan:.1f}% is off the {100 * UTILIZATION:.0f}% target")

    # pads on their sides
    die = [v / scale for v in design.die]
    for side, pads in PAD_SIDES.items():
        for pad in pads:
            name = f"u_pad_{pad}"
            if name not in design.components or design.components[name][1] is None:
                failures.append(f"pad {name} missing or unplaced")
                continue
            x, y = design.components[name][1] / scale, design.components[name][2] / scale
            found = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                        key=lambda item: item[1])[0]
            if found != side:
                failures.append(f"pad {name} is on the {found} side, not {side}")
            analog = design.components[name][0] == "sg13g2_IOPadAnalog"
            if analog != (pad in ANALOG_PADS):
                failures.append(f"pad {name} is {design.components[name][0]}")

    # signal ports at or below Metal5
    signal_ports = {name: layers for name, (use, layers) in design.ports.items() if use not in ("POWER", "GROUND")}
    if not signal_ports:
        failures.append("no signal ports in the DEF")
    high = sorted(name for name, layers in signal_ports.items() if not layers or layers - SIGNAL_LAYERS)
    if high:
        failures.append(f"{len(high)} signal ports above Metal5 or without a layer, such as {high[:3]}")
    print(f"ports: {len(signal_ports)} signal ports, {len(high)} above Metal5")

    # scan chains
    driver_of = {}
    readers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            readers.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    flops = {name for name, item in design.components.items() if SCAN_FLOP.match(item[0])}

    # Placement repair may put buffers or inverter pairs between a flop and the next scan input. A scan input
    # behind an odd number of inverters would take the complement, and counts as a break.
    def scan_readers(net, depth=0, inverted=False):
        found = [inst for inst, pin in readers.get(net, [])
                 if not inverted and ((pin == "SCD" and inst in flops)
                                      or (pin == "D" and design.components[inst][0].startswith("sg13g2_dllrq")))]
        if found or depth > 16:
            return found
        for inst, pin in readers.get(net, []):
            if pin != "A":
                continue
            if re.match(r"sg13g2_(buf|dlygate)", design.components[inst][0]):
                found += scan_readers(net_of.get((inst, "X")), depth + 1, inverted)
            elif re.match(r"sg13g2_inv_", design.components[inst][0]):
                found += scan_readers(net_of.get((inst, "Y")), depth + 1, not inverted)
        return found
    seen = set()
    lengths = []
    for chain in range(4):
        net = net_of.get((f"u_pad_hi_data{chain}", "p2c"))
        members = []
        for _ in range(len(flops) + 10):
            follow = scan_readers(net)
            if not follow:
                break
            # A lockup latch passes the chain on to the next clock tree.
            if len(follow) == 1 and follow[0] not in flops:
                net = net_of.get((follow[0], "Q"))
                continue
            if len(follow) > 1:
                failures.append(f"chain {chain}: {net} feeds {len(follow)} scan inputs")
            flop = follow[0]
            if flop in seen:
                failures.append(f"chain {chain}: {flop} is in two chains")
                break
            seen.add(flop)
            members.append(flop)
            net = net_of.get((flop, "Q"))
        lengths.append(len(members))
        mux = f"u_core.g_scan_out[{chain}].u_scan_mux.u_mux"
        if not members:
            failures.append(f"chain {chain} has no flops")
            continue
        end = net_of.get((mux, "A1"))
        tail = net_of.get((members[-1], "Q"))
        inverted = False
        for _ in range(16):
            if (end == tail and not inverted) or end is None:
                break
            drivers = [(inst, pin) for inst, pin in design.nets.get(end, []) if pin in ("X", "Y")]
            if not drivers:
                end = None
                break
            inst, pin = drivers[0]
            inverted ^= pin == "Y"
            end = net_of.get((inst, "A"))
        if end != tail or inverted:
            failures.append(f"chain {chain} does not end on {mux}/A1")
        if "stage1" in members[-1]:
            failures.append(f"chain {chain} ends on the first synchronizer stage {members[-1]}")
    if flops - seen:
        failures.append(f"{len(flops - seen)} scan flops in no chain, such as {sorted(flops - seen)[0]}")
    if lengths and max(lengths) - min(lengths) > 0.01 * max(lengths) + 2:
        failures.append(f"chains are not balanced: {lengths}")
    print(f"scan: {len(flops)} flops, chains {lengths}")

    # routing layers
    for key, value in (("MIN_ROUTING_LAYER", "Metal2"), ("MAX_ROUTING_LAYER", "Metal5")):
        if settings.get(key) != value:
            failures.append(f"{key} is {settings.get(key)}, not {value}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
