# density windows of the kit's deck below their minimum, split into the AFE, its keep-out, pads, seal ring and rest
import math
import re
import sys

import pya

THREADS = 3
WINDOW = 800.0
STEP = 400.0
TILE = 200.0
FILLER = 22
NO_FILL = 23
EDGE_SEAL = 39
TRANS = 26
NO_METAL_FILL = 160
METAL_KEEPOUT = 0.42

# Window minimum and the smallest space between fillers. Fillers grown by half that space never overlap and stay
# within the free area grown as much, and none is wider than 5 um, so no fill covers more than the share that a
# 5 um square keeps of itself grown by half the space. No filler is narrower than 1 um, the narrowest of the kit's
# fill script, so free area narrower than that is not counted.
MAX_FILLER = 5.0
MIN_FILLER = 1.0
LAYERS = {
    "Activ": (1, 0.25, 1.0),
    "Metal1": (8, 0.25, 0.6),
    "Metal2": (10, 0.25, 0.6),
    "Metal3": (30, 0.25, 0.6),
    "Metal4": (50, 0.25, 0.6),
    "Metal5": (67, 0.25, 0.6),
}

PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")
VIA_CELLS = re.compile(r"^(VIA|via)", re.I)
FILL_CELLS = re.compile(r"^cierzo_fill_")

# Activ:filler spacing to the front-end layers drawn in the top cell (AFil.c, c1, e), and to the NWell and
# PWell:block edges on both sides (AFil.d, i)
ACTIV_SPACING = [((5, 0), 1.1), ((6, 0), 1.1), ((1, 0), 0.42), ((26, 0), 1.0)]
ACTIV_EDGES = [((31, 0), 1.0), ((46, 21), 1.5)]


class InputError(Exception):
    pass


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value


def read_def(path, cell):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    place = re.search(r"-\s+\S+\s+" + re.escape(cell) + r"\s[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                      text)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    if not place:
        raise InputError(f"{path} places no {cell}")
    units = int(units.group(1))
    blockages = [pya.DBox(*[int(value) / units for value in match.groups()]) for match in re.finditer(
        r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    return (pya.DBox(*[int(value) / units for value in die.groups()]),
            (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)), blockages)


def lef_size(path, cell):
    size = re.search(r"MACRO\s+" + re.escape(cell) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S)
    if not size:
        raise InputError(f"{path} gives no size of {cell}")
    return float(size.group(1)), float(size.group(2))


def window_starts(length):
    count = max(1, 1 + int((length - WINDOW) // STEP))
    starts = [index * STEP for index in range(count)]
    if length > WINDOW + (count - 1) * STEP:
        starts.append(length - WINDOW)
    return starts


def tile_areas(layout, top, die, offset):
    """Area of each layer, drawn and filler, in tiles of 200 um from the die corner moved by the offset."""
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left + offset[0] - TILE, die.bottom + offset[1] - TILE)
    processor.frame = die
    receivers = {}
    for name, (number, _, _) in LAYERS.items():
        terms = []
        for datatype in (0, FILLER):
            index = layout.find_layer(number, datatype)
            if index is not None:
                processor.input(f"{name}_{datatype}", pya.RecursiveShapeIterator(layout, top, index))
                terms.append(f"{name}_{datatype}")
        receivers[name] = Areas()
        processor.output(f"area_{name}", receivers[name])
        processor.queue(f"_output(area_{name}, (({' + '.join(terms)}) & _tile).area)")
    processor.execute("windows")
    return receivers


def window_densities(layout, top, die):
    """Density of every window of the kit's deck, from the tiles that make it up."""
    dbu = layout.dbu
    maps = {}
    densities = {}
    for y in window_starts(die.height()):
        for x in window_starts(die.width()):
            offset = (round(x % TILE, 3), round(y % TILE, 3))
            if offset not in maps:
                maps[offset] = tile_areas(layout, top, die, offset)
            window = pya.DBox(die.left + x, die.bottom + y, die.left + x + WINDOW, die.bottom + y + WINDOW)
            column = int(round((x - offset[0]) / TILE)) + 1
            row = int(round((y - offset[1]) / TILE)) + 1
            count = int(round(WINDOW / TILE))
            for name, receiver in maps[offset].items():
                area = sum(receiver.values.get((column + i, row + j), 0) for i in range(count) for j in range(count))
                densities[(window, name)] = area * dbu * dbu / window.area()
    return densities


def main():
    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    um = 1.0 / dbu

    die, (x, y, orient), blockages = read_def(def_file, afe_cell)
    if top.dbbox() != die:
        raise InputError(f"GDS extent {top.dbbox()} is not the die {die} of the DEF")
    for name, (number, _, _) in LAYERS.items():
        if layout.find_layer(number, 0) is None:
            raise InputError(f"the GDS has no {name} ({number}/0)")

    # AFE outline, from the DEF and LEF, and its instance in the GDS
    width, height = lef_size(lef, afe_cell)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    afe = pya.DBox(x, y, x + width, y + height)
    cell = layout.cell(afe_cell)
    if cell is None or not any(instance.cell_index == cell.cell_index() and instance.dcplx_trans.disp == pya.DVector(x, y)
                               for instance in top.each_inst()):
        raise InputError(f"the GDS has no instance of {afe_cell} at ({x}, {y})")
    around = [box for box in blockages if box.contains(afe.p1) and box.contains(afe.p2)]
    if not around:
        raise InputError(f"the DEF has no placement blockage around {afe_cell}")
    afe_region = pya.Region(afe.to_itype(dbu))
    keepout = pya.Region(around[0].to_itype(dbu)) - afe_region

    # pads, seal ring, SRAMs and the cells that front-end fill must stay out of
    pads, srams, cells = pya.Region(), pya.Region(), pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if VIA_CELLS.match(name) or FILL_CELLS.match(name) or instance.bbox().empty():
            continue
        cells.insert(instance.bbox())
        if PAD_CELLS.match(name):
            pads.insert(instance.bbox())
        elif SRAM_CELLS.match(name):
            srams.insert(instance.bbox())
    if pads.is_empty():
        raise InputError("the GDS has no pad cells")
    seal_index = layout.find_layer(EDGE_SEAL, 0)
    inside = pya.Region() if seal_index is None else pya.Region(top.begin_shapes_rec(seal_index)).merged().holes()
    if inside.is_empty():
        raise InputError("the GDS has no seal ring")
    seal = pya.Region(die.to_itype(dbu)) - inside.merged()
    pads = pads.merged() - afe_region - keepout - seal

    def shapes(number, datatype, box):
        index = layout.find_layer(number, datatype)
        if index is None:
            return pya.Region()
        return pya.Region(top.begin_shapes_rec_overlapping(index, box.to_itype(dbu))) & pya.Region(box.to_itype(dbu))

    densities = window_densities(layout, top, die)
    print(f"AFE {afe}, with keep-out {around[0]}, {len(densities) // len(LAYERS)} windows of {WINDOW:.0f} um")
    print(f"{'windows over the AFE':<24} " + " ".join(f"{name:>7}" for name in LAYERS))
    for window in sorted({window for window, _ in densities}, key=lambda box: (box.left, box.bottom)):
        if window.overlaps(afe):
            print(f"{str(window):<24} " + " ".join(f"{100 * densities[(window, name)]:6.1f}%" for name in LAYERS))

    columns = ("AFE", "keep-out", "pads", "seal", "rest", "density", "needs", "now", "at most", "verdict")
    print(f"{'window':<24} {'layer':<7} " + " ".join(f"{text:>8}" for text in columns))
    rows = []

    failing = []
    for (window, name), density in sorted(densities.items(), key=lambda item: (item[0][0].left, item[0][0].bottom)):
        number, limit, space = LAYERS[name]
        if density >= limit:
            continue
        box = pya.Region(window.to_itype(dbu))
        area = window.area()
        zones = {"afe": afe_region & box, "keepout": keepout & box, "pads": pads & box, "seal": seal & box}
        rest = box - zones["afe"] - zones["keepout"] - zones["pads"] - zones["seal"]
        rest_area = rest.area() * dbu * dbu
        drawn = shapes(number, 0, window).merged()
        total = (drawn + shapes(number, FILLER, window)).merged()
        fixed = sum((drawn & region).area() for region in zones.values()) * dbu * dbu
        needs = (limit * area - fixed) / rest_area
        now = (total & rest).area() * dbu * dbu / rest_area

        # free area of the rest, before any fill pattern
        if name == "Activ":
            blocked = cells + shapes(1, NO_FILL, window)
            for (layer, datatype), distance in ACTIV_SPACING:
                blocked += shapes(layer, datatype, window).sized(int(round(distance * um)))
            for (layer, datatype), distance in ACTIV_EDGES:
                region = shapes(layer, datatype, window).merged()
                blocked += region.sized(int(round(distance * um))) - region.sized(-int(round(distance * um)))
        else:
            blocked = shapes(NO_METAL_FILL, 0, window) + shapes(TRANS, 0, window).sized(int(round(1.0 * um)))
            for datatype in (0, 2, NO_FILL):
                blocked += shapes(number, datatype, window).sized(int(round(METAL_KEEPOUT * um)))
            if name != "Metal5":
                blocked += srams
        half = int(round(MIN_FILLER / 2 * um))
        grown = (rest - blocked).sized(-half).sized(half).sized(int(round(space / 2 * um))).area() * dbu * dbu
        share = MAX_FILLER ** 2 / (MAX_FILLER ** 2 + 2 * MAX_FILLER * space + math.pi * space ** 2 / 4)
        most = ((drawn & rest).area() * dbu * dbu + share * grown) / rest_area
        verdict = "reach" if most >= needs else "beyond"
        shares = [zones[key].area() * dbu * dbu / area for key in ("afe", "keepout", "pads", "seal")]
        values = [f"{100 * value:.2f}%" for value in shares + [rest_area / area, density, needs, now, most]]
        rows.append([f"{window.left:.0f}, {window.bottom:.0f} to {window.right:.0f}, {window.top:.0f}", name] +
                    values + [verdict])
        print(f"{str(window):<24} {name:<7} " + " ".join(f"{value:>8}" for value in values) + f" {verdict:>8}")
        failing.append((window, name, limit, area, total.area() * dbu * dbu, zones["afe"].area() * dbu * dbu))

    print(f"{len(failing)} windows below their minimum")
    if "table" in globals():
        with open(table, "w") as stream:
            stream.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [["window (um)", "layer"] + list(columns)] + rows:
                stream.write("\n".join(f"   {'*' if index == 0 else ' '} - {text}" for index, text in enumerate(row)))
                stream.write("\n")
    # The AFE's own layout must lift the worst window to its minimum by itself, with the keep-out as it is now.
    for name in LAYERS:
        needs = [((limit * area - total) / afe_area, window) for window, layer, limit, area, total, afe_area in failing
                 if layer == name and afe_area > 0]
        if needs:
            value, window = max(needs, key=lambda item: item[0])
            print(f"AFE needs {name} {100 * value:.1f}% of its own area, from window {window}")
        else:
            print(f"AFE needs {name} nothing, no window below its minimum")


try:
    main()
except (InputError, OSError, RuntimeError) as error:
    print(f"density_windows: {error}", file=sys.stderr)
    sys.exit(1)
