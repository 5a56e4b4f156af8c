#!/usr/bin/env python3
"""Metal and Activ fill of one level's routed GDS, added in the level's own top cell.

The database holds no fill: this stage adds shapes on the kit's filler datatype (22) to a copy
of the streamed GDS and changes nothing else, so that a later ECO routes on the same tracks and
then runs this stage again. What each level fills and keeps clear is set in flow/fill/fill.json
(the fill plan of doc/plan.rst, Release 1.3 change):

* every layer keeps its own spacing from each drawn shape of that layer, the level's outline
  keeps a margin, and each fill shape is a tile of a fixed grid cut to the free area, with the
  narrow and small pieces dropped;
* the nets that the DEF marks USE CLOCK, and any net named in the plan, keep a wider spacing on
  their own layer and get no fill over or under them on the layers next to it;
* named DEF regions (the snapshot columns) and the footprint of each SRAM, with a band around it
  for its pins and their access, get no fill on the layers that the plan names;
* cells placed as hardened partitions are filled by their own level: their outline is kept clear
  on the layers that their abstract obstructs, and the partition's filled layout replaces the
  cell's content;
* Activ is filled only where no cell stands, at the kit's spacings from every cell's outline.

usage: fill.py --gds IN --def DEF --top NAME --plan flow/fill/fill.json --level NAME --out OUT
               [--partition CELL=FILLED.gds] [--report REPORT.json] [--shapes SHAPES.txt]
"""

import argparse
import json
import re
import sys
import time

import klayout.db as db

NAME = "fill"
FILLER = 22
LAYER_NUMBERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                 "TopMetal1": 126, "TopMetal2": 134}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# layers that Activ fill keeps its distance from
DEVICE_LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "NWell": (31, 0), "nBuLay": (32, 0),
                 "TRANS": (26, 0), "PWell_block": (46, 21)}
# cut layers of a via name's stem, for the keep-out of the nets that the plan names
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def um(value, dbu):
    return int(round(value / dbu))


def read_def(path, wanted_regions, extra_nets):
    """From the DEF: its units, die, named regions, and the routed segments of the kept-out nets."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1))
    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for line in (block.group(1).splitlines() if block else []):
        found = re.match(r"\s*- (\S+) (.*) ;", line)
        if found and any(re.fullmatch(pattern, found.group(1)) for pattern in wanted_regions):
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(2))
            regions[found.group(1)] = [tuple(int(v) * scale for v in box) for box in boxes]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path}: no NETS section")
    kept = {}
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if "+ USE CLOCK" not in statement and not any(re.fullmatch(pattern, name) for pattern in extra_nets):
            continue
        kept[name] = route_segments(statement, scale)
    return scale, tuple(int(v) * scale for v in die.groups()), regions, kept


def route_segments(statement, scale):
    """(layer, x1, y1, x2, y2) in um for each wire segment and each via of one net's routing."""
    segments = []
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", statement, re.S)
    if not routed:
        return segments
    for part in re.split(r"\bNEW\b", routed.group(1)):
        part = re.split(r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHIELDNET|PROPERTY)\b", part)[0]
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if values[0] == "*" else int(values[0]) * scale
                y = last[1] if values[1] == "*" else int(values[1]) * scale
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                values = [int(v) * scale for v in tokens[index + 2:index + 6]]
                x, y = points[-1] if points else (0.0, 0.0)
                segments.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index += 7
            elif token in ("TAPER", "VIRTUAL", "MASK"):
                index += 2 if token == "MASK" else 1
            elif token == "TAPERRULE" or token == "STYLE":
                index += 2
            else:
                # a via at the last point
                stem = re.match(r"(TopVia\d|Via\d)", token)
                if points and stem and stem.group(1) in VIA_LAYERS:
                    x, y = points[-1]
                    for via_layer in VIA_LAYERS[stem.group(1)]:
                        segments.append((via_layer, x, y, x, y))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            segments.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if len(points) == 1:
            x, y = points[0]
            segments.append((layer, x, y, x, y))
    return segments


def layer_region(layout, top, number, skip_cells, datatype=None):
    """Every shape of a layer number under top, filler and its own datatypes left out, not looking
    into the cells of skip_cells."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype in (FILLER, 23, 24, 25):
            continue
        if datatype is not None and info.datatype != datatype:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        if skip_cells:
            shapes.unselect_cells(skip_cells)
        region.insert(shapes)
    return region.merged()


def grid_tiles(box, size, pitch, origin, dbu):
    """Tiles of one size on a grid through origin that cover box."""
    width, height = um(size[0], dbu), um(size[1], dbu)
    step_x, step_y = um(pitch[0], dbu), um(pitch[1], dbu)
    origin_x, origin_y = um(origin[0], dbu), um(origin[1], dbu)
    tiles = db.Region()
    x0 = origin_x + ((box.left - origin_x) // step_x) * step_x
    y0 = origin_y + ((box.bottom - origin_y) // step_y) * step_y
    for x in range(x0, box.right + step_x, step_x):
        for y in range(y0, box.top + step_y, step_y):
            tiles.insert(db.Box(x, y, x + width, y + height))
    return tiles


def bands(box, band, dbu):
    """Horizontal bands across box: the wires of another level that cross this one."""
    region = db.Region()
    pitch = um(band["pitch"], dbu)
    width = um(band["width"], dbu)
    y = um(band["offset"], dbu)
    y -= ((y - box.bottom) // pitch + 1) * pitch
    while y < box.top:
        region.insert(db.Box(box.left, y, box.right, y + width))
        y += pitch
    return region & db.Region(box)


def largest_box(polygon, min_width):
    """The polygon itself if it is a rectangle, otherwise the largest rectangle of its
    decomposition, so that every fill shape is a rectangle with no notch."""
    if polygon.is_box():
        boxes = [polygon.bbox()]
    else:
        boxes = [part.bbox() for part in polygon.decompose_convex(db.Polygon.PO_any) if part.is_box()]
    boxes = [box for box in boxes if min(box.width(), box.height()) >= min_width]
    return max(boxes, key=lambda box: box.area(), default=None)


def fill_region(free, settings, dbu):
    """The free region cut by a grid of tiles; each piece gives one rectangle at least the
    minimum width and area, so shapes keep the grid's gap between them."""
    pieces = db.Region()
    bbox = free.bbox()
    if bbox.empty():
        return pieces
    size = settings["tile"]
    pitch = settings.get("pitch", [size[0] + settings["gap"], size[1] + settings["gap"]])
    origin = settings.get("origin", [0.0, 0.0])
    min_width = um(settings["min_width"], dbu)
    min_area = settings["min_area"] / (dbu * dbu)
    band = max(um(pitch[1], dbu), (um(100.0, dbu) // um(pitch[1], dbu)) * um(pitch[1], dbu))
    y = um(origin[1], dbu) + ((bbox.bottom - um(origin[1], dbu)) // um(pitch[1], dbu)) * um(pitch[1], dbu)
    while y < bbox.top:
        window = db.Box(bbox.left, y, bbox.right, y + band)
        part = free & db.Region(window)
        if not part.is_empty():
            cut = part & grid_tiles(window, size, pitch, origin, dbu)
            for polygon in cut.each():
                box = largest_box(polygon, min_width)
                if box is not None and box.area() >= min_area:
                    pieces.insert(box)
        y += band
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", action="append", default=[], help="CELL=FILLED.gds")
    parser.add_argument("--report")
    parser.add_argument("--shapes", help="the metal fill of the level's own cell, a rectangle a line, for the database")
    args = parser.parse_args()
    started = time.time()

    with open(args.plan) as source:
        plan = json.load(source)
    level = plan["levels"].get(args.level)
    if level is None:
        fail(f"the plan has no level {args.level}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    dbu = layout.dbu
    scale, die, regions, nets = read_def(args.def_file, level.get("keepout_regions", []), level.get("keepout_nets", []))
    outline = db.Region(db.Box(*(um(v, dbu) for v in die)))
    if outline.bbox() != top.bbox() and not top.bbox().inside(outline.bbox()):
        fail(f"the DEF's die {die} does not hold the GDS's extent {top.bbox().to_dtype(dbu)}")

    # hardened partitions: their filled layout, and their outlines
    partitions = {}
    for entry in args.partition:
        cell_name, path = entry.split("=", 1)
        partitions[cell_name] = path
    partition_cells = [layout.cell(name) for name in partitions]
    if any(cell is None for cell in partition_cells):
        fail(f"{args.gds} lacks a partition cell of {sorted(partitions)}")
    partition_boxes = db.Region()
    sram_boxes = db.Region()
    cell_boxes = db.Region()
    sram_pattern = re.compile(plan["sram_cells"])
    for inst in top.each_inst():
        box = inst.bbox()
        name = inst.cell.name
        if name in partitions:
            partition_boxes.insert(box)
        elif sram_pattern.fullmatch(name):
            sram_boxes.insert(box)
        cell_boxes.insert(box)
    skip = [cell.cell_index() for cell in partition_cells]

    # the kept-out nets' wires, by layer
    keepout_wires = {}
    for segments in nets.values():
        for layer, x1, y1, x2, y2 in segments:
            half = plan["keepout_wire_half_width"]
            keepout_wires.setdefault(layer, db.Region()).insert(
                db.Box(um(x1 - half, dbu), um(y1 - half, dbu), um(x2 + half, dbu), um(y2 + half, dbu)))
    region_boxes = db.Region()
    for boxes in regions.values():
        for x1, y1, x2, y2 in boxes:
            region_boxes.insert(db.Box(um(x1, dbu), um(y1, dbu), um(x2, dbu), um(y2, dbu)))
    missing = [pattern for pattern in level.get("keepout_regions", []) if not any(re.fullmatch(pattern, r) for r in regions)]
    if missing:
        fail(f"the DEF has no region {missing}")

    report = {"level": args.level, "gds": args.gds, "def": args.def_file, "kept_out_nets": len(nets),
              "kept_out_regions": sorted(regions), "layers": {}}
    added = {}
    for name in level["layers"]:
        settings = dict(plan["layers"][name])
        settings.update(level.get("layer_settings", {}).get(name, {}))
        margin = um(settings.get("margin", plan["outline_margin"]), dbu)
        inner = outline.sized(-margin)
        number = LAYER_NUMBERS[name]
        layer_started = time.time()
        free = inner.dup()
        if name == "Activ":
            # only where no cell stands, at the kit's spacings from the devices' layers
            free -= cell_boxes.sized(um(settings["cell_spacing"], dbu))
            for layer_name, spacing in settings["device_spacing"].items():
                layer_number, datatype = DEVICE_LAYERS[layer_name]
                drawn = layer_region(layout, top, layer_number, skip, datatype)
                if layer_name in ("NWell", "PWell_block"):
                    # a ring along the well's edge, since fill may lie inside the well
                    drawn = drawn.sized(um(spacing, dbu)) - drawn.sized(-um(spacing, dbu))
                    free -= drawn
                else:
                    free -= drawn.sized(um(spacing, dbu))
        else:
            drawn = layer_region(layout, top, number, skip)
            free -= drawn.sized(um(settings["spacing"], dbu))
            if name in level.get("partition_layers", []):
                free -= partition_boxes.sized(max(margin, um(plan["partition_margin"], dbu)))
            if name in plan["sram_layers"]:
                free -= sram_boxes.sized(um(plan["sram_margin"], dbu))
            if name in level.get("keepout_region_layers", []):
                free -= region_boxes
            for band in level.get("keepout_bands", []):
                if band["layer"] == name:
                    free -= bands(outline.bbox(), band, dbu).sized(um(settings["spacing"], dbu))
            # kept-out nets: a wider spacing on their own layer, nothing over or under them
            own = keepout_wires.get(name)
            if own is not None:
                free -= own.sized(um(plan["keepout_spacing"], dbu))
            position = METALS.index(name)
            for other in METALS[max(0, position - 1):position] + METALS[position + 1:position + 2]:
                if other in keepout_wires:
                    free -= keepout_wires[other].sized(um(plan["keepout_overlap_margin"], dbu))
        free.merge()
        pieces = fill_region(free, settings, dbu)
        target = layout.layer(number, FILLER)
        top.shapes(target).insert(pieces)
        area = pieces.area() * dbu * dbu
        added[name] = area
        report["layers"][name] = {"fill_um2": round(area, 1), "shapes": pieces.count(),
                                  "seconds": round(time.time() - layer_started, 1)}
        print(f"{NAME}: {args.level} {name}: {pieces.count()} shapes, {area:.0f} um2 "
              f"({100.0 * area / (outline.area() * dbu * dbu):.2f} % of the outline) in {time.time() - layer_started:.0f} s")

    # the partitions' own fill in their cells
    for cell in partition_cells:
        filled = db.Layout()
        filled.read(partitions[cell.name])
        source = filled.cell(cell.name)
        if source is None:
            fail(f"{partitions[cell.name]} has no cell {cell.name}")
        count = 0
        for index in filled.layer_indexes():
            info = filled.get_info(index)
            if info.datatype == FILLER:
                shapes = source.shapes(index)
                cell.shapes(layout.layer(info.layer, FILLER)).insert(shapes)
                count += shapes.size()
        if count == 0:
            fail(f"{partitions[cell.name]} has no fill in {cell.name}")
        report.setdefault("partitions", {})[cell.name] = {"gds": partitions[cell.name], "shapes": count}
        print(f"{NAME}: {args.level} {cell.name}: {count} fill shapes of its own level")

    # no fill may touch a drawn shape of its layer anywhere in the assembled layout, partitions' too,
    # which a spacing rule would not report
    for name in level["layers"]:
        number = LAYER_NUMBERS[name]
        filler = layout.find_layer(number, FILLER)
        if filler is None:
            continue
        fill = db.Region(db.RecursiveShapeIterator(layout, top, filler))
        touching = fill.interacting(layer_region(layout, top, number, []))
        if not touching.is_empty():
            box = touching.bbox().to_dtype(dbu)
            fail(f"{args.level} {name}: {touching.count()} fill shapes touch drawn shapes, within {box}")
    print(f"{NAME}: {args.level}: no fill shape touches a drawn shape")

    if args.shapes:
        with open(args.shapes, "w") as target:
            for name in level["layers"]:
                index = layout.find_layer(LAYER_NUMBERS[name], FILLER)
                if name == "Activ" or index is None:
                    continue
                for shape in top.shapes(index).each():
                    box = shape.bbox()
                    target.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

    # no write dates, so that two builds of one commit give the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    report["seconds"] = round(time.time() - started, 1)
    if args.report:
        with open(args.report, "w") as target:
            json.dump(report, target, indent=2)
    print(f"{NAME}: PASS {args.level}: wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
