#!/usr/bin/env python3
"""Density of each layer of a GDS over the die and over the kit's density windows."""

import argparse
import json
import os
import re
import sys

import klayout.db as db

NAME = "metal_density"

# drawing, filler and slit datatypes of the kit's density deck, and its rule names
LAYERS = [
    ("Activ", 1, [0, 20, 22], [], "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w"),
    ("GatPoly", 5, [0, 22], [], "GFil_g", None, None, None, None),
    ("Metal1", 8, [0, 22], [24], "M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal2", 10, [0, 22], [24], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal3", 30, [0, 22], [24], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal4", 50, [0, 22], [24], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal5", 67, [0, 22], [24], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("TopMetal1", 126, [0, 22], [24], "TM1_c", "TM1_d", None, None, None),
    ("TopMetal2", 134, [0, 22], [24], "TM2_c", "TM2_d", None, None, None),
]


def kit_rules(deck_folder):
    # the deck takes its defaults from this file and lets the pycell library's file override them
    default = os.path.join(deck_folder, "sg13g2_tech_default.json")
    with open(default) as source:
        rules = json.load(source)["drc_rules"]
    override = os.path.normpath(os.path.join(deck_folder, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))
    if os.path.exists(override):
        with open(override) as source:
            rules.update(json.load(source).get("drc_rules", {}))
    return rules


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = self.areas.get((ix, iy), 0.0) + obj.area() * dbu * dbu


def tile_areas(layout, top, layer, datatypes, slits, origin, step, counts, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(step, step)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    drawn = []
    cut = []
    for datatype in datatypes + slits:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"l{datatype}", layout, top.cell_index(), index)
            (drawn if datatype in datatypes else cut).append(f"l{datatype}")
    if not drawn:
        return {}
    expression = "(" + " + ".join(drawn) + ")"
    if cut:
        expression += " - (" + " + ".join(cut) + ")"
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue(f"_output(areas, ({expression}) & _tile, false);")
    processor.execute(f"density of {layer}")
    return receiver.areas


def windows(die_width, die_height, size, step):
    # the deck's grid from the lower left corner, and one more row and column flush with the
    # top and right edges where the stepping falls short of them
    columns = [x * step for x in range(int((die_width - size) // step) + 1)]
    rows = [y * step for y in range(int((die_height - size) // step) + 1)]
    if columns[-1] + size < die_width:
        columns.append(die_width - size)
    if rows[-1] + size < die_height:
        rows.append(die_height - size)
    return [(x, y) for x in columns for y in rows]


def die_size(path):
    units = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                x1, y1, x2, y2 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                return (x2 - x1) / units, (y2 - y1) / units
    raise ValueError(f"{path}: no UNITS or DIEAREA ahead of the components")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA is the die")
    parser.add_argument("--deck", required=True, help="folder of the kit's density deck")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", default="make metal-density", help="what made the table, for its caption")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    rules = kit_rules(args.deck)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise ValueError(f"no cell {args.top} in {args.gds}")
    width, height = die_size(args.def_path)
    die_area = width * height

    rows = []
    for name, layer, datatypes, slits, low, high, window_low, window_high, window_rule in LAYERS:
        step = 400.0
        counts = (int(width // step) + 1, int(height // step) + 1)
        base = tile_areas(layout, top, layer, datatypes, slits, (0.0, 0.0), step, counts, args.threads)
        whole = sum(base.values()) / die_area
        row = {"layer": name, "die": whole, "low": rules.get(low), "high": rules.get(high) if high else None,
               "window": None, "window_min": None, "window_max": None, "window_low": None, "window_high": None,
               "windows": 0}
        if window_rule:
            size = float(rules[window_rule])
            half = size / 2
            densities = []
            for x, y in windows(width, height, size, half):
                if x % half == 0 and y % half == 0:
                    tiles = base
                    ix, iy = int(x // half), int(y // half)
                else:
                    tiles = tile_areas(layout, top, layer, datatypes, slits, (x, y), half, (2, 2), args.threads)
                    ix, iy = 0, 0
                area = sum(tiles.get((ix + dx, iy + dy), 0.0) for dx in (0, 1) for dy in (0, 1))
                densities.append(area / (size * size))
            row.update(window=size, window_min=min(densities), window_max=max(densities),
                       window_low=rules.get(window_low), window_high=rules.get(window_high), windows=len(densities))
        rows.append(row)
        print(f"{NAME}: {name} die {100 * whole:.2f}%" + (
            f", windows {100 * row['window_min']:.2f}% to {100 * row['window_max']:.2f}%" if window_rule else ""),
            flush=True)

    write_tables(rows, args)
    return 0


def percent(value):
    return "" if value is None else f"{100 * value:.2f}"


def verdict(row):
    over = (row["high"] is not None and row["die"] > row["high"]) or (
        row["window_high"] is not None and row["window_max"] > row["window_high"])
    under = (row["low"] is not None and row["die"] < row["low"]) or (
        row["window_low"] is not None and row["window_min"] < row["window_low"])
    if over:
        return "above the maximum"
    return "under the minimum" if under else "met"


def write_tables(rows, args):
    header = ["layer", "die %", "kit die min %", "kit die max %", "window um", "windows", "window min %", "window max %",
              "kit window min %", "kit window max %", "kit rules"]
    table = []
    for row in rows:
        table.append([row["layer"], percent(row["die"]), percent(row["low"]), percent(row["high"]),
                      f"{row['window']:.0f}" if row["window"] else "", str(row["windows"] or ""),
                      percent(row["window_min"]), percent(row["window_max"]),
                      percent(row["window_low"]), percent(row["window_high"]), verdict(row)])
    with open(args.csv, "w") as target:
        target.write(f"# generated by {args.run} (scripts/metal_density.py) from {os.path.basename(args.gds)}\n")
        target.write(",".join(header) + "\n")
        for line in table:
            target.write(",".join(line) + "\n")
    with open(args.rst, "w") as target:
        target.write(f".. generated by {args.run} (scripts/metal_density.py) from {os.path.basename(args.gds)}\n\n")
        target.write(".. list-table::\n   :header-rows: 1\n\n")
        for line in [header] + table:
            target.write("   * - " + line[0] + "\n")
            for cell in line[1:]:
                target.write("     - " + cell + "\n" if cell else "     -\n")
    print(f"{NAME}: wrote {args.csv} and {args.rst}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME}: FAIL can't run: {error}")
        sys.exit(2)
