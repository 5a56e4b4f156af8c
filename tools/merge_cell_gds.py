"""Merges the GDS files of a layout's cells into one file, for laypnr's write_gds -cells.

write_gds reads its cell files one after another and adds the content of a cell to any cell of
the same name read before. The kit's SRAM layouts share subcell names (such as
RM_IHPSG13_1P_BITKIT_CELL_SUB), some of them with different content between the SRAM
views, so each shared subcell was drawn once for every file that holds it, and the arrays under
it were multiplied at each level of the hierarchy.

Here a cell whose name is already taken is left out when its content is the same as the first
one's, and is renamed (NAME__N, N the file's place in the list) when it differs, so that every
placed cell keeps exactly the layout of its own file.

usage: merge_cell_gds.py OUTPUT INPUT...
"""

import sys

import klayout.db as db


def content(layout, cell, names):
    """Everything that a cell draws and places, with child cells by their (final) names."""
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        drawn = sorted(str(shape) for shape in cell.shapes(index).each())
        if drawn:
            shapes.append((info.layer, info.datatype, tuple(drawn)))
    placed = sorted((names[inst.cell_index], str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
                    for inst in cell.each_inst())
    return tuple(sorted(shapes)), tuple(placed)


def main(output, inputs):
    merged = db.Layout()
    known = {}  # name: content of the cell that holds the name
    kept = renamed = skipped = 0
    for position, path in enumerate(inputs, 1):
        layout = db.Layout()
        layout.read(path)
        if merged.cells() == 0:
            merged.dbu = layout.dbu
        elif abs(layout.dbu - merged.dbu) > 1e-12:
            sys.exit(f"merge_cell_gds: {path} has a database unit of {layout.dbu}, not {merged.dbu}")
        names = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            names[index] = cell.name
            drawn = content(layout, cell, names)
            if cell.name not in known:
                known[cell.name] = drawn
                kept += 1
            elif known[cell.name] == drawn:
                skipped += 1
            else:
                name = f"{cell.name}__{position}"
                if name in known and known[name] != drawn:
                    sys.exit(f"merge_cell_gds: {cell.name} of {path} differs again under its new name {name}")
                cell.name = names[index] = name
                known.setdefault(name, drawn)
                renamed += 1
        scratch = f"{output}.part{position}.gds"
        layout.write(scratch)
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        merged.read(scratch, options)
    merged.write(output)
    print(f"merge_cell_gds: {len(inputs)} files, {kept} cells, {skipped} repeated cells left out, "
          f"{renamed} cells renamed since their content differs")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
