#!/usr/bin/env python3
"""Picture of a routed GDS: cells and macros, signal metals, the ports enlarged, the top supply metals faint."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

NAME = "layout_picture"

# layer, datatype, colour, fill pattern (0 solid, 1 hollow, others dithered), drawn width of frame
DRAWING = [
    ("Activ", 1, 0, 0x9cc79c, 0, 0),
    ("GatPoly", 5, 0, 0xd08080, 3, 0),
    ("Metal2", 10, 0, 0xe0b060, 9, 0),
    ("Metal3", 30, 0, 0xb090d0, 9, 0),
    ("Metal4", 50, 0, 0x60b0b0, 9, 0),
    ("Metal5", 67, 0, 0xc09070, 9, 0),
]
FAINT = [
    ("TopMetal1", 126, 0, 0xc0c0c0, 13),
]
PIN_LAYERS = [(8, 2), (10, 2), (30, 2), (50, 2), (67, 2)]
MARKS = (1000, 0)
OUTLINES = (1001, 0)
LABELS = (1002, 0)


def tag_png(path, comment):
    with open(path, "rb") as source:
        data = source.read()
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    # after the 8-byte signature and the 25-byte header chunk
    with open(path, "wb") as target:
        target.write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", type=float, default=16.0, help="size in um of the square drawn on each port")
    parser.add_argument("--blocks", nargs="+", required=True, help="name patterns of the cells outlined and named")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise ValueError(f"no cell {args.top} in {args.gds}")
    box = top.bbox()
    dbu = layout.dbu

    # ports of the top, enlarged so that they show at this scale
    marks = layout.layer(*MARKS)
    half = round(args.mark / dbu / 2)
    ports = 0
    for layer, datatype in PIN_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            centre = shape.bbox().center()
            x = min(max(centre.x, box.left + half), box.right - half)
            y = min(max(centre.y, box.bottom + half), box.top - half)
            top.shapes(marks).insert(db.Box(x - half, y - half, x + half, y + half))
            ports += 1

    # outlines and names of the partitions and macros placed in the top
    outlines = layout.layer(*OUTLINES)
    labels = layout.layer(*LABELS)
    blocks = 0
    parents = [top] + [cell for cell in layout.each_cell()
                       if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.blocks)]
    for parent in parents:
        for instance in parent.each_inst():
            name = instance.cell.name
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.blocks):
                continue
            outline = instance.bbox()
            parent.shapes(outlines).insert(db.Box(outline))
            blocks += 1
            text = db.Text(re.sub(r"_c2_bm_bist$", "", name.replace("RM_IHPSG13_1P_", "SRAM ")),
                           db.Trans(outline.center()))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            parent.shapes(labels).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "60")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "false")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, datatype, colour, pattern, width=0, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    for name, layer, datatype, colour, pattern, width in DRAWING:
        add_layer(layer, datatype, colour, pattern, width)
    for name, layer, datatype, colour, pattern in FAINT:
        add_layer(layer, datatype, colour, pattern, transparent=True)
    add_layer(*OUTLINES, 0x202020, 1, 2)
    add_layer(*MARKS, 0xe0004a, 0, 1)
    add_layer(*LABELS, 0x000000, 1)

    view.zoom_box(db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu).enlarged(10, 10))
    height = round(args.width * (box.height() + 20 / dbu) / (box.width() + 20 / dbu))
    view.save_image(args.png, args.width, height)
    tag_png(args.png, f"generated by make layout-picture (scripts/layout_picture.py) from {args.gds.split('/')[-1]}")
    print(f"{NAME}: {args.png} {args.width} x {height} px, {ports} ports marked, {blocks} blocks outlined")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME}: FAIL can't run: {error}")
        sys.exit(2)
