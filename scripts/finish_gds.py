# seal ring and tiled fill on the merged GDS, in the design's top cell
import re
import sys
import time

import pya

THREADS = 3
TILE = 200.0
BORDER = 10.0
WINDOW = 800.0
WINDOW_STEP = 400.0

# Metal fill is the free area itself, cut into pieces by a grid of lines of the given pitch and width, so it also
# takes the narrow channels between routes that a fixed grid of squares misses. Each piece stays below the
# kit's 5 um maximum filler width, and the line width sets the density in open areas. The opening leaves some
# pieces with a diagonal neck or a close neighbour, which are dropped.
CUT_PITCH = 5.0
METALS = {
    "Metal1": (8, 1.0),
    "Metal2": (10, 0.6),
    "Metal3": (30, 1.0),
    "Metal4": (50, 1.0),
    "Metal5": (67, 1.2),
}
# Near a black box the windows that hold most of it can reach their minimum only from the rest, so there the cuts
# narrow to the kit's smallest filler space on a pitch that leaves 5 um pieces, and a piece is cut across only where
# it is taller than 5 um. The zone is the black box grown by half a window. Its border and the tile edges are cut
# too, so that no piece passes 5 um where the two grids meet, and none crosses a tile.
DENSE_ZONE = 400.0
DENSE_CUT_PITCH = 5.6
MAX_FILLER = 5.0
METAL_KEEPOUT = 0.42
METAL_WIDTH = 1.0
METAL_SPACE = 0.6
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
ACTIV = 1
GATPOLY = 5
TRANS = 26
EDGE_SEAL = 39
NO_METAL_FILL = 160
FILLER = 22
NO_FILL = 23

# Activ, GatPoly, Cont, nSD:block, pSD, TRANS, SalBlock, NWell, nBuLay and PWell:block, with pins and no-fill marks
FRONT_END_LAYERS = [(1, 0), (1, 2), (1, 23), (5, 0), (5, 2), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                    (31, 0), (32, 0), (46, 21)]

# The front-end fill cell is 5 x 5 um: an Activ rectangle of 3.4 x 4.0 crossed by a GatPoly bar of 4.2 x 3.0, which
# passes the Activ by 0.4 at both ends (GFil.j asks 0.18). Neighbouring cells keep GatPoly 0.8 and Activ 1.0 apart.
FRONT_END_PITCH = 5.0
ACTIV_BOX = (0.8, 0.5, 4.2, 4.5)
GATPOLY_BOX = (0.4, 1.0, 4.6, 4.0)
FRONT_END_KEEPOUT = 1.5

# In the dense zone the cell is 5.8 x 5.8 um, with an Activ rectangle of 4.6 x 4.8 and a GatPoly bar of 5.0 x 3.0 that
# passes it by 0.2 at both ends. Activ stays 1.2 and 1.0 apart, GatPoly 0.8, and neither passes the kit's 5 um.
DENSE_FRONT_END_PITCH = 5.8
DENSE_ACTIV_BOX = (0.6, 0.5, 5.2, 5.3)
DENSE_GATPOLY_BOX = (0.4, 1.4, 5.4, 4.4)

# Fill keeps out of the keep-out of a black box, and from its outline, whose layout is not known, by the fill's
# own spacing to its layer's metal.
METAL_MARGIN = 0.5
TOP_METAL_MARGIN = 3.05

# global and local density limits of the kit's density deck, as fractions
LIMITS = {
    "Activ": ((0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ((0.15, 1.0), None),
    "Metal1": ((0.35, 0.60), (0.25, 0.75)),
    "Metal2": ((0.35, 0.60), (0.25, 0.75)),
    "Metal3": ((0.35, 0.60), (0.25, 0.75)),
    "Metal4": ((0.35, 0.60), (0.25, 0.75)),
    "Metal5": ((0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ((0.25, 0.70), None),
    "TopMetal2": ((0.25, 0.70), None),
}

PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")
VIA_CELLS = re.compile(r"^(VIA|via)", re.I)


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def black_box_outline(layout, def_path, cell, lef_path):
    """Outline of a block that has no GDS, from its placement in the DEF and its size in the LEF, and the placement
    blockages of the DEF that enclose it, which are its keep-out."""
    lef = open(lef_path).read()
    size = re.search(r"MACRO\s+" + re.escape(cell) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.search(r"-\s+\S+\s+" + re.escape(cell) + r"\s[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                      text)
    if not size or not place:
        sys.exit(f"finish_gds: no placement or size for {cell}")
    x, y, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
    width, height = float(size.group(1)), float(size.group(2))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    outline = pya.DBox(x, y, x + width, y + height)
    keepout = pya.Region()
    for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        box = pya.DBox(*[int(value) / units for value in match.groups()])
        if box.contains(outline.p1) and box.contains(outline.p2):
            keepout.insert(box.to_itype(layout.dbu))
    if keepout.is_empty():
        sys.exit(f"finish_gds: no placement blockage around {cell}")
    return pya.Region(outline.to_itype(layout.dbu)), keepout


def outlines(layout, top, front_end_layers):
    """Boxes of the placed cells (routing vias aside), each grown to its own front-end layers, and the outlines of
    the pad ring and of the SRAMs."""
    names, extents = {}, {}
    cells, pads, srams = pya.Region(), pya.Region(), pya.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in names:
            cell = layout.cell(index)
            names[index] = cell.name
            extent = cell.bbox()
            for layer in front_end_layers:
                extent += cell.bbox_per_layer(layer)
            extents[index] = extent
        name = names[index]
        if VIA_CELLS.match(name) or extents[index].empty():
            continue
        outline = instance.bbox()
        for trans in instance.cell_inst.each_trans():
            cells.insert(extents[index].transformed(trans))
        if PAD_CELLS.match(name):
            pads.insert(outline)
        elif SRAM_CELLS.match(name):
            srams.insert(outline)
    return cells, pads, srams


def cut_lines(die, pitch, width, length, dbu):
    """Lines of the given width centred on a pitch grid from the origin, in pieces of the given length: the vertical
    lines and the horizontal ones."""
    vertical, horizontal = pya.Region(), pya.Region()
    half = width / 2
    die = die.to_dtype(dbu)
    steps = int(max(die.right, die.top) / pitch) + 2
    pieces = int(max(die.right, die.top) / length) + 1
    for step in range(steps):
        position = step * pitch
        for piece in range(pieces):
            start, end = piece * length - half, (piece + 1) * length + half
            vertical.insert(pya.DBox(position - half, start, position + half, end).to_itype(dbu))
            horizontal.insert(pya.DBox(start, position - half, end, position + half).to_itype(dbu))
    return vertical, horizontal


def placed(top, cell):
    return sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


class Areas(pya.TileOutputReceiver):
    """Collects one number per tile."""

    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value


def main():
    layout = pya.Layout()
    layout.read(input)
    top = layout.top_cell()
    dbu = layout.dbu
    log(f"read {input}, top cell {top.name}")

    # seal ring, flat in the top cell
    layout.read(seal)
    for wrapper in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        for index in layout.layer_indexes():
            top.shapes(index).insert(wrapper.begin_shapes_rec(index))
        layout.delete_cell_rec(wrapper.cell_index())
    log("seal ring placed")

    seal_shapes = pya.Region(top.begin_shapes_rec(layout.find_layer(EDGE_SEAL, 0))).merged()
    inside = seal_shapes.holes().merged()
    if inside.is_empty():
        sys.exit("finish_gds: the seal ring encloses nothing")
    inside = inside.sized(int(-2.0 / dbu))

    black, keepouts = pya.Region(), pya.Region()
    for item in black_box.split():
        cell, lef = item.split(":")
        outline, keepout = black_box_outline(layout, def_file, cell, lef)
        black += outline
        keepouts += keepout
    log(f"black boxes {black.bbox().to_dtype(dbu)}, with keep-out {keepouts.bbox().to_dtype(dbu)}")
    no_fill = {margin: (black.sized(int(round(margin / dbu))) + keepouts).merged()
               for margin in (METAL_MARGIN, TOP_METAL_MARGIN, FRONT_END_KEEPOUT)}
    dense = black.sized(int(round(DENSE_ZONE / dbu))) & pya.Region(top.bbox())

    # front end, clear of every cell and of the front-end layers that the kit's AFil and GFil rules name
    front_end_layers = [layout.layer(number, datatype) for number, datatype in FRONT_END_LAYERS]
    cells, pads, srams = outlines(layout, top, front_end_layers)
    log(f"outlines of {cells.count()} cells, {pads.count()} pad cells, {srams.count()} SRAMs")
    front_end = cells.dup()
    for layer in front_end_layers:
        shapes = pya.RecursiveShapeIterator(layout, top, layer)
        shapes.max_depth = 0
        front_end.insert(shapes)
    free_front_end = inside - front_end.sized(int(round(FRONT_END_KEEPOUT / dbu))) - no_fill[FRONT_END_KEEPOUT] - pads
    log(f"front-end fill area {free_front_end.area() * dbu * dbu / 1e6:.3f} mm2")

    die = top.bbox()
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0, 0)
    processor.tile_border(BORDER, BORDER)
    processor.frame = die.to_dtype(dbu)

    def layer_input(name, number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            index = layout.layer(number, datatype)
        processor.input(name, pya.RecursiveShapeIterator(layout, top, index))
        return name

    def layers(name, number, datatypes):
        return "(" + " + ".join(layer_input(f"{name}_{datatype}", number, datatype) for datatype in datatypes) + ")"

    # The processor reads its regions only when it runs, so every region handed to it is kept here till then.
    regions = {"inside": inside, "black": no_fill[METAL_MARGIN], "black_top": no_fill[TOP_METAL_MARGIN], "pads": pads,
               "srams": srams}
    for name, region in regions.items():
        processor.input(name, region)
    trans = layers("trans", TRANS, [0])
    no_metal_fill = layers("no_metal_fill", NO_METAL_FILL, [0])

    # metal fill
    results = {}
    um = 1.0 / dbu
    keepout = int(round(METAL_KEEPOUT * um))
    half_width = int(round(METAL_WIDTH / 2 * um))
    blocked = f"pads + {no_metal_fill} + {trans}.sized({int(round(1.0 * um))})"
    border = dense.sized(int(round(METAL_SPACE / 2 * um))) - dense.sized(-int(round(METAL_SPACE / 2 * um)))
    dense_vertical, dense_horizontal = cut_lines(die, DENSE_CUT_PITCH, METAL_SPACE, TILE / 10, dbu)
    tile_vertical, tile_horizontal = cut_lines(die, TILE, METAL_SPACE, TILE / 10, dbu)
    regions["dense_cuts"] = ((dense_vertical + tile_vertical + tile_horizontal) & dense) + border
    regions["dense_across"] = dense_horizontal & dense
    processor.input("dense_cuts", regions["dense_cuts"])
    processor.input("dense_across", regions["dense_across"])
    for name, (number, cut_width) in METALS.items():
        vertical, horizontal = cut_lines(die, CUT_PITCH, cut_width, TILE / 10, dbu)
        regions[f"cuts_{name}"] = (vertical + horizontal) - dense
        processor.input(f"cuts_{name}", regions[f"cuts_{name}"])
        own = layers(name, number, [0, 2, FILLER, NO_FILL])
        # The SRAMs' own layers end at Metal4, and Metal5 crosses them with the grid's straps.
        block = "black + " + blocked if name == "Metal5" else "black + " + blocked + " + srams"
        results[name] = pya.Region()
        processor.output(f"fill_{name}", results[name])
        limit = int(round(MAX_FILLER * um)) + 1
        processor.queue(f"""
            var free = inside & _tile.sized({int(BORDER * um)}) - {own}.sized({keepout}) - ({block});
            var pieces = free.sized(-{half_width}).sized({half_width}) - cuts_{name} - dense_cuts;
            pieces = pieces.with_bbox_height(0, {limit}, false) + (pieces.with_bbox_height({limit}, nil, false) - dense_across);
            pieces = pieces.sized(-{half_width}).sized({half_width}).with_bbox_max(0, {limit}, false);
            var faults = pieces.space_check({int(round(METAL_SPACE * um))}).polygons(1)
                + pieces.width_check({2 * half_width}).polygons(1);
            pieces = pieces.not_interacting(faults);
            _output(fill_{name}, pieces.inside(_tile))
        """)

    # top metals: the kit's 5 x 10 um bars, 3 um from their layer's metal
    for name, number in TOP_METALS.items():
        own = layers(name, number, [0, 2, FILLER, NO_FILL])
        results[name] = pya.Region()
        processor.output(f"free_{name}", results[name])
        processor.queue(f"""
            var free = inside - {own}.sized({int(3.05 * um)}) - black_top - ({blocked}) - {trans}.sized({int(3.9 * um)});
            _output(free_{name}, free & _tile)
        """)

    log(f"tiles of {TILE:.0f} um on {THREADS} threads")
    processor.execute("fill")
    log("free areas done")

    counts = {}
    for name, (number, _) in METALS.items():
        index = layout.layer(number, FILLER)
        top.shapes(index).insert(results[name])
        counts[name] = results[name].count()

    for name, number in TOP_METALS.items():
        bar = layout.create_cell(f"cierzo_fill_{name}")
        bar.shapes(layout.layer(number, FILLER)).insert(pya.DBox(0, 0, 5.0, 10.0))
        top.fill_region(results[name].merged(), bar.cell_index(), bar.bbox(), pya.Vector(int(8.05 * um), 0),
                        pya.Vector(0, int(13.05 * um)), pya.Point(0, 0))
        counts[name] = placed(top, bar)

    # Each polygon of the free area takes its own origin. Two polygons lie at least twice the keep-out apart, so
    # cells of different origins still keep the kit's spacing. The border of the dense zone cuts some polygons, so
    # the normal cells keep twice the keep-out from it, and dense pieces that lie closer to each other are dropped.
    spacing = int(round(2 * FRONT_END_KEEPOUT * um))
    dense_front_end = free_front_end & dense
    dense_front_end = dense_front_end.not_interacting(dense_front_end.isolated_check(spacing).polygons(1))
    counts["Activ and GatPoly"] = 0
    for name, pitch, activ_box, gatpoly_box, area in (
            ("cierzo_fill_front_end_dense", DENSE_FRONT_END_PITCH, DENSE_ACTIV_BOX, DENSE_GATPOLY_BOX, dense_front_end),
            ("cierzo_fill_front_end", FRONT_END_PITCH, ACTIV_BOX, GATPOLY_BOX, free_front_end - dense.sized(spacing))):
        tile_cell = layout.create_cell(name)
        tile_cell.shapes(layout.layer(ACTIV, FILLER)).insert(pya.DBox(*activ_box))
        tile_cell.shapes(layout.layer(GATPOLY, FILLER)).insert(pya.DBox(*gatpoly_box))
        step = int(round(pitch * um))
        top.fill_region(area, tile_cell.cell_index(), tile_cell.bbox(), pya.Vector(step, 0), pya.Vector(0, step), None)
        counts["Activ and GatPoly"] += placed(top, tile_cell)
    log("fill: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    report_density(layout, top, die)

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output, options)
    log(f"wrote {output}")


def report_density(layout, top, die):
    """Global density and the 800 um windows on a 400 um step. The kit's deck puts its last windows at the die edge,
    which is approximated here with windows that start on the 200 um tile grid."""
    dbu = layout.dbu
    numbers = {"Activ": ACTIV, "GatPoly": GATPOLY}
    numbers.update({name: values[0] for name, values in METALS.items()})
    numbers.update(TOP_METALS)
    step = WINDOW_STEP
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = dbu
    processor.tile_size(step / 2, step / 2)
    processor.tile_origin(0, 0)
    processor.frame = die.to_dtype(dbu)
    receivers = {}
    for name, number in numbers.items():
        terms = []
        for datatype in (0, FILLER):
            index = layout.find_layer(number, datatype)
            if index is not None:
                processor.input(f"{name}_{datatype}", pya.RecursiveShapeIterator(layout, top, index))
                terms.append(f"{name}_{datatype}")
        receivers[name] = Areas()
        processor.output(f"area_{name}", receivers[name])
        processor.queue(f"_output(area_{name}, (({' + '.join(terms)}) & _tile).area)")
    processor.execute("density")

    tile = int(step / 2 / dbu)
    columns = (die.width() + tile - 1) // tile
    rows = (die.height() + tile - 1) // tile
    per_window = int(WINDOW / step * 2)
    for name in numbers:
        areas = receivers[name].values
        total = sum(areas.values()) / die.area()
        windows = []
        starts = lambda count: sorted(set(list(range(0, max(1, count - per_window + 1), 2)) + [max(0, count - per_window)]))
        for row in starts(rows):
            for column in starts(columns):
                box = pya.Box(die.left + column * tile, die.bottom + row * tile,
                              min(die.right, die.left + (column + per_window) * tile),
                              min(die.top, die.bottom + (row + per_window) * tile))
                covered = sum(areas.get((column + i, row + j), 0) for i in range(per_window) for j in range(per_window))
                windows.append((covered / box.area(), box.to_dtype(dbu)))
        (low, high), local = LIMITS[name]
        verdict = "ok" if low <= total <= high else "outside"
        line = f"density {name}: global {100 * total:.1f}% ({100 * low:.0f} to {100 * high:.0f}, {verdict})"
        if local:
            worst, where = min(windows, key=lambda item: item[0])
            line += (f", windows {100 * worst:.1f}% at {where} to {100 * max(windows)[0]:.1f}%"
                     f" ({100 * local[0]:.0f} to {100 * local[1]:.0f})")
        log(line)


main()
