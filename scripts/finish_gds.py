# seal ring and tiled fill on the merged GDS, in the design's top cell
import re
import sys
import time

import pya

TILE = 200.0
WINDOW_TILES = 4  # the kit's 800 um density window, stepped by half

# layer: (number, keep-out from the layer's own shapes, large square, its spacing, small square, its spacing)
# The small squares of Metal1 and Metal2 stand 1.0 um apart, closer than the kit's 1.5 but well above its
# 0.42, because these layers came out just under their global density with the kit's value.
METALS = {
    "Metal1": (8, 0.42, 3.5, 1.5, 1.0, 1.0),
    "Metal2": (10, 0.42, 3.5, 1.5, 1.0, 1.0),
    "Metal3": (30, 0.42, 4.0, 2.0, 1.0, 2.0),
    "Metal4": (50, 0.42, 4.0, 2.0, 1.0, 2.0),
    "Metal5": (67, 0.42, 4.0, 2.0, 1.0, 2.0),
}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
ACTIV = 1
GATPOLY = 5
CONT = 6
TRANS = 26
EDGE_SEAL = 39
NO_METAL_FILL = 160
FILLER = 22
NO_FILL = 23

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


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def black_box_outline(layout, def_path, cell, lef_path):
    """Outline of a block that has no GDS, from its placement in the DEF and its size in the LEF."""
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
    return pya.Region(pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu))


def grid_boxes(area, width, height, space_x, space_y, dbu):
    """Boxes of one size on a grid fixed to the origin, those that lie wholly inside the area."""
    step_x, step_y = width + space_x, height + space_y
    box = area.bbox().to_dtype(dbu)
    candidates = pya.Region()
    y = (box.bottom // step_y) * step_y
    while y < box.top:
        x = (box.left // step_x) * step_x
        while x < box.right:
            candidates.insert(pya.DBox(x, y, x + width, y + height).to_itype(dbu))
            x += step_x
        y += step_y
    return candidates.inside(area)


def layer_region(layout, top, layer_numbers, box):
    region = pya.Region()
    for number, datatype in layer_numbers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(pya.RecursiveShapeIterator(layout, top, index, box))
    return region


def main():
    layout = pya.Layout()
    layout.read(input)
    top = layout.top_cell()
    dbu = layout.dbu
    log(f"read {input}, top cell {top.name}")

    # Seal ring: the kit's shapes are copied flat into the top cell, and its own cells are dropped.
    layout.read(seal)
    for wrapper in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        for index in layout.layer_indexes():
            top.shapes(index).insert(wrapper.begin_shapes_rec(index))
        layout.delete_cell_rec(wrapper.cell_index())
    log("seal ring placed")

    seal_index = layout.find_layer(EDGE_SEAL, 0)
    seal_shapes = pya.Region(top.begin_shapes_rec(seal_index)).merged()
    inside = seal_shapes.holes().merged()
    if inside.is_empty():
        sys.exit("finish_gds: the seal ring encloses nothing")
    inside = inside.sized(int(-2.0 / dbu))

    black = pya.Region()
    for item in black_box.split():
        cell, lef = item.split(":")
        black += black_box_outline(layout, def_file, cell, lef)
    log(f"black boxes {black.bbox().to_dtype(dbu)}")

    fill_layers = {name: layout.layer(number, FILLER) for name, (number, *_) in METALS.items()}
    fill_layers.update({name: layout.layer(number, FILLER) for name, number in TOP_METALS.items()})
    fill_layers["Activ"] = layout.layer(ACTIV, FILLER)
    counts = {name: 0 for name in fill_layers}

    die = top.bbox()
    tile = int(TILE / dbu)
    columns = (die.width() + tile - 1) // tile
    rows = (die.height() + tile - 1) // tile
    margin = int(5.0 / dbu)
    edge = int(1.6 / dbu)
    for row in range(rows):
        for column in range(columns):
            box = pya.Box(die.left + column * tile, die.bottom + row * tile,
                          die.left + (column + 1) * tile, die.bottom + (row + 1) * tile)
            # Each tile keeps half the widest spacing from its edges, so fill of two tiles never comes closer.
            area = inside & pya.Region(box.enlarged(-edge, -edge))
            if area.is_empty():
                continue
            near = box.enlarged(margin, margin)
            cells, pads, srams = outlines(layout, top, near)
            # Front-end fill keeps 1.1 um from the cells, as from their poly and contacts.
            cells = (cells + (black & pya.Region(near))).merged().sized(int(1.1 / dbu))
            transistors = layer_region(layout, top, [(TRANS, 0)], near).sized(int(1.0 / dbu))
            blocked = (layer_region(layout, top, [(NO_METAL_FILL, 0)], near) + black.sized(margin)
                       + pads + transistors)

            # Activ squares only where no cell lies, clear of the seal ring's own front end
            front_end = layer_region(layout, top, [(ACTIV, 0), (GATPOLY, 0), (CONT, 0)], near).sized(int(1.1 / dbu))
            free = area - cells - pads - transistors - front_end
            for square in grid_boxes(free, 3.4, 3.4, 1.6, 1.6, dbu).each():
                top.shapes(fill_layers["Activ"]).insert(square)
                counts["Activ"] += 1

            # metals: large squares first, small ones in what is left
            for name, (number, keepout, large, large_space, small, small_space) in METALS.items():
                own = layer_region(layout, top, [(number, 0), (number, 2), (number, FILLER), (number, NO_FILL)],
                                   near)
                # The SRAMs' own layers end at Metal4, and Metal5 crosses them with the grid's straps.
                free = area - own.sized(int(keepout / dbu)) - blocked
                if name != "Metal5":
                    free -= srams
                squares = grid_boxes(free, large, large, large_space, large_space, dbu)
                rest = free - squares.sized(int(large_space / dbu))
                squares += grid_boxes(rest, small, small, small_space, small_space, dbu)
                for square in squares.each():
                    top.shapes(fill_layers[name]).insert(square)
                counts[name] += squares.count()

            # top metals: the kit's 5 x 10 um bars, 3 um from their layer's metal
            for name, number in TOP_METALS.items():
                own = layer_region(layout, top, [(number, 0), (number, 2), (number, FILLER), (number, NO_FILL)],
                                   near)
                free = area - own.sized(int(3.05 / dbu)) - blocked - transistors.sized(int(3.9 / dbu))
                for bar in grid_boxes(free, 5.0, 10.0, 3.05, 3.05, dbu).each():
                    top.shapes(fill_layers[name]).insert(bar)
                    counts[name] += 1
        log(f"row {row + 1} of {rows} filled")

    log("fill: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    report_density(layout, top, die)

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output, options)
    log(f"wrote {output}")


def outlines(layout, top, box):
    """Outlines of the instances near a tile: all of them, the pad ring's and the SRAMs'."""
    cells, pads, srams = pya.Region(), pya.Region(), pya.Region()
    for instance in top.each_overlapping_inst(box):
        outline = instance.bbox()
        if outline.empty():
            continue
        cells.insert(outline)
        name = layout.cell(instance.cell_index).name
        if PAD_CELLS.match(name):
            pads.insert(outline)
        elif SRAM_CELLS.match(name):
            srams.insert(outline)
    return cells, pads.merged(), srams.merged()


def report_density(layout, top, die):
    """Global density over the die and the worst 800 um window, layer by layer, as the kit's deck measures."""
    numbers = {"Activ": ACTIV, "GatPoly": GATPOLY}
    numbers.update({name: values[0] for name, values in METALS.items()})
    numbers.update(TOP_METALS)
    tile = int(TILE / layout.dbu)
    columns = (die.width() + tile - 1) // tile
    rows = (die.height() + tile - 1) // tile
    for name, number in numbers.items():
        areas = {}
        for row in range(rows):
            for column in range(columns):
                box = pya.Box(die.left + column * tile, die.bottom + row * tile,
                              die.left + (column + 1) * tile, die.bottom + (row + 1) * tile)
                shapes = layer_region(layout, top, [(number, 0), (number, 2), (number, FILLER)], box)
                areas[(column, row)] = (shapes & pya.Region(box)).area()
        total = sum(areas.values()) / die.area()
        windows = []
        for row in range(0, max(1, rows - WINDOW_TILES + 1), WINDOW_TILES // 2):
            for column in range(0, max(1, columns - WINDOW_TILES + 1), WINDOW_TILES // 2):
                covered = sum(areas.get((column + i, row + j), 0) for i in range(WINDOW_TILES)
                              for j in range(WINDOW_TILES))
                windows.append(covered / (tile * WINDOW_TILES) ** 2)
        (low, high), local = LIMITS[name]
        verdict = "ok" if low <= total <= high else "outside"
        line = f"density {name}: global {100 * total:.1f}% ({100 * low:.0f} to {100 * high:.0f}, {verdict})"
        if local:
            line += (f", windows {100 * min(windows):.1f}% to {100 * max(windows):.1f}%"
                     f" ({100 * local[0]:.0f} to {100 * local[1]:.0f})")
        log(line)


main()
