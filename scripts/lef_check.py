#!/usr/bin/env python3
"""Check a block's abstract LEF against the DEF of its routed layout."""

import argparse
import re
import sys

import klayout.db as db

NAME = "lef_check"
UNITS = 1000


def read_lef(path, macro):
    pins = {}
    obstructions = {}
    size = None
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as source:
        for raw in source:
            fields = raw.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                inside = fields[1] == macro
                continue
            if not inside:
                continue
            if keyword == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = pins.setdefault(fields[1], {"direction": None, "use": None, "shapes": []})
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(fields) > 1 and pin is not None and fields[1] in pins:
                pin = None
                section = None
            elif keyword == "END" and len(fields) > 1 and fields[1] == macro:
                break
            elif keyword == "END" and len(fields) == 1 and section == "obs":
                section = None
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = fields[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword in ("RECT", "POLYGON"):
                numbers = [float(value) for value in fields[1:] if re.fullmatch(r"-?[\d.]+", value)]
                points = [db.Point(round(numbers[i] * UNITS), round(numbers[i + 1] * UNITS))
                          for i in range(0, len(numbers), 2)]
                shape = db.Polygon(db.Box(points[0], points[1])) if keyword == "RECT" else db.Polygon(points)
                if section == "pin":
                    pin["shapes"].append((layer, shape))
                elif section == "obs":
                    obstructions.setdefault(layer, db.Region()).insert(shape)
    if size is None:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins, obstructions


def read_def_pins(path):
    die = None
    pins = {}
    name = None
    in_pins = False
    with open(path) as source:
        for line in source:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    pins.setdefault(name, set())
                for layer in re.findall(r"\+ LAYER (\S+)", line):
                    pins[name].add(layer)
    if die is None or not pins:
        raise ValueError(f"{path}: no DIEAREA or PINS")
    return die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers that the OBS must cover whole")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        failures += 0 if ok else 1
        lines.append(f"{NAME}: {'PASS' if ok else 'FAIL'} {text}")
        print(lines[-1], flush=True)

    size, pins, obstructions = read_lef(args.lef, args.macro)
    die, def_pins = read_def_pins(args.def_path)
    outline = db.Box(0, 0, round(size[0] * UNITS), round(size[1] * UNITS))

    verdict(outline.width() == die.width() and outline.height() == die.height(),
            f"SIZE {size[0]:.2f} by {size[1]:.2f} um, die {die.width() / UNITS:.2f} by {die.height() / UNITS:.2f} um")

    # pins against the DEF's ports
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    verdict(not missing and not extra, f"{len(pins)} pins, {len(def_pins)} ports in the DEF, "
            f"{len(missing)} missing, {len(extra)} extra {' '.join((missing + extra)[:5])}".rstrip())

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    bare = sorted(name for name, pin in pins.items() if not pin["shapes"])
    verdict(not bare, f"{len(bare)} pins without a shape {' '.join(bare[:5])}".rstrip())

    off_edge = []
    wrong_layer = []
    for name, pin in signals.items():
        for layer, shape in pin["shapes"]:
            box = shape.bbox()
            if not (box.left == outline.left or box.right == outline.right
                    or box.bottom == outline.bottom or box.top == outline.top) or not outline.contains(box.p1) \
                    or not outline.contains(box.p2):
                off_edge.append(name)
            if name in def_pins and layer not in def_pins[name]:
                wrong_layer.append(name)
    off_edge = sorted(set(off_edge))
    wrong_layer = sorted(set(wrong_layer))
    verdict(not off_edge, f"{len(signals)} signal pins, {len(off_edge)} with a shape off the edge {' '.join(off_edge[:5])}".rstrip())
    verdict(not wrong_layer, f"{len(wrong_layer)} signal pins on another layer than in the DEF {' '.join(wrong_layer[:5])}".rstrip())
    layers = sorted({layer for pin in signals.values() for layer, shape in pin["shapes"]})
    lines.append(f"{NAME}: signal pin layers {' '.join(layers)}")
    print(lines[-1])

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            verdict(False, f"no supply pin {name}")
            continue
        on_layers = sorted({layer for layer, shape in pin["shapes"]})
        region = db.Region([shape for layer, shape in pin["shapes"] if layer == args.supply_layer])
        verdict(pin["use"] == use and on_layers == [args.supply_layer],
                f"{name} USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(on_layers)}, "
                f"{region.area() / UNITS ** 2:.0f} um2")

    # obstructions cover the whole outline on every routing layer
    full = outline.area()
    for layer in args.obstruct:
        region = obstructions.get(layer, db.Region()) & db.Region(outline)
        covered = region.area() / full
        verdict(covered > 0.999999, f"OBS on {layer} covers {100 * covered:.2f}% of the outline")

    lines.append(f"{NAME}: {'FAIL' if failures else 'PASS'} {failures} findings failed")
    print(lines[-1])
    if args.report:
        with open(args.report, "w") as target:
            target.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME}: FAIL can't run: {error}")
        sys.exit(2)
