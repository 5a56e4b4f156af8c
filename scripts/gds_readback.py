#!/usr/bin/env python3
"""Read an assembled GDS back and compare it with the DEF it was written from.

Prints one PASS or FAIL line per finding and exits non-zero on any FAIL, or
when a file can't be read.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

import klayout.db as db

NAME = "gds_readback"


def read_def(path):
    units = None
    die = None
    placements = {}
    masters = Counter()
    in_components = False
    statement = ""
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) < 3 or fields[0] != "-":
                    continue
                name, master = fields[1], fields[2]
                masters[master] += 1
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                if match:
                    placements[name] = (master, int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")
    if not masters:
        raise ValueError(f"{path}: no COMPONENTS")
    return units, die, masters, placements


def base_name(name):
    # write_gds renames a second cell of the same name with a __N suffix
    return re.sub(r"__\d+$", "", name)


def reference_contents(paths):
    contents = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            filled = not cell.is_empty()
            contents[cell.name] = contents.get(cell.name, False) or filled
    return contents


def hierarchy_counts(top):
    counts = Counter()
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        counts[iterator.inst_cell().name] += 1
        iterator.next()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--count", action="append", default=[], metavar="PATTERN=N",
                        help="cells matching PATTERN placed N times over the whole hierarchy")
    parser.add_argument("--reference", nargs="*", default=[],
                        help="GDS files of the cells, which tell which cells are empty on purpose")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        failures += 0 if ok else 1
        lines.append(f"{NAME}: {'PASS' if ok else 'FAIL'} {text}")
        print(lines[-1], flush=True)

    units, die, masters, placements = read_def(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)
    scale = layout.dbu * units

    # top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [args.top], f"top cells {' '.join(tops) or 'none'}, expected {args.top}")
    top = layout.cell(args.top)
    if top is None:
        verdict(False, f"no cell {args.top}")
        return finish(lines, failures, args.report)
    box = top.bbox()
    outline = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
    verdict(outline == die, "bounding box ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, die ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(
        *[value / units for value in outline + die]))

    # placed counts over the hierarchy
    counts = hierarchy_counts(top)
    lines.append(f"{NAME}: {layout.cells()} cells, {sum(counts.values())} placements below {args.top}")
    print(lines[-1])
    for rule in args.count:
        pattern, expected = rule.rsplit("=", 1)
        found = sum(number for name, number in counts.items() if fnmatch.fnmatchcase(name, pattern))
        verdict(found == int(expected), f"{pattern} placed {found} times, expected {expected}")

    # every master of the DEF is a cell with content
    missing = sorted(master for master in masters if layout.cell(master) is None)
    hollow = sorted(master for master in masters if layout.cell(master) is not None and layout.cell(master).is_empty())
    verdict(not missing, f"{len(masters)} masters of the DEF, {len(missing)} without a cell {' '.join(missing[:8])}".rstrip())
    verdict(not hollow, f"{len(hollow)} masters of the DEF with an empty cell {' '.join(hollow[:8])}".rstrip())

    # an empty cell is allowed only where the cell's own GDS is empty too
    reference = reference_contents(args.reference)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != args.top]
    unexpected = sorted(name for name in empty if reference.get(base_name(name), True))
    verdict(not unexpected, f"{len(empty)} empty cells, {len(unexpected)} of them not empty in their own GDS "
            f"{' '.join(unexpected[:8])}".rstrip())

    # macros and partitions sit where the DEF placed them
    block_names = {name for name, placed in placements.items() if layout.cell(placed[0]) is not None
                   and any(fnmatch.fnmatchcase(placed[0], rule.rsplit("=", 1)[0]) for rule in args.count)}
    found_at = {}
    for instance in top.each_inst():
        name = instance.cell.name
        corner = instance.bbox()
        found_at.setdefault(name, []).append((round(corner.left * scale), round(corner.bottom * scale)))
    misplaced = []
    for name in sorted(block_names):
        master, x, y, orient = placements[name]
        # the kit's SRAM drawings reach 0.225 um past their abstract's outline
        if not any(abs(x - found_x) <= units and abs(y - found_y) <= units for found_x, found_y in found_at.get(master, [])):
            misplaced.append(name)
    if block_names:
        verdict(not misplaced, f"{len(block_names)} macros and partitions within 1 um of their DEF locations, "
                f"{len(misplaced)} elsewhere {' '.join(misplaced[:8])}".rstrip())

    return finish(lines, failures, args.report)


def finish(lines, failures, report):
    lines.append(f"{NAME}: {'FAIL' if failures else 'PASS'} {failures} findings failed")
    print(lines[-1])
    if report:
        with open(report, "w") as target:
            target.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME}: FAIL can't run: {error}")
        sys.exit(2)
