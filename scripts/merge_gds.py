#!/usr/bin/env python3
"""GDS of a routed level"""

import argparse
import sys

import klayout.db as db


def read_def(def_path, lef_paths, map_path):
    config = db.LEFDEFReaderConfiguration()
    config.map_file = map_path
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.dbu = 0.001
    # Leave every macro an empty cell, to be filled from the GDS files
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def used_cells(layout, top):
    return [layout.cell(index) for index in top.called_cells()]


def same_layout(layout, first, second):
    if first.bbox() != second.bbox():
        return False
    for layer in layout.layer_indexes():
        if not (db.Region(first.shapes(layer)) ^ db.Region(second.shapes(layer))).is_empty():
            return False
        texts = [sorted(shape.to_s() for shape in cell.shapes(layer).each() if shape.is_text())
                 for cell in (first, second)]
        if texts[0] != texts[1]:
            return False
    children = [sorted((inst.cell_index, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
                       for inst in cell.each_inst()) for cell in (first, second)]
    return children[0] == children[1]


def rehang_instances(layout, copy, original):
    """Insert a twin of every instance of copy that refers to original instead.

    The instance that a parent reference returns is detached, so changing its cell changes nothing in the layout,
    and the instances are then lost with the copy."""
    for parent_index in {parent.parent_cell_index() for parent in copy.each_parent_inst()}:
        parent = layout.cell(parent_index)
        twins = [(instance.cell_inst, instance.prop_id) for instance in parent.each_inst()
                 if instance.cell_index == copy.cell_index()]
        for array, properties in twins:
            array.cell_index = original.cell_index()
            parent.insert(array, properties)


def join_copies(layout):
    """Hang the instances of each renamed copy on the cell that it copies, where both are drawn alike.

    Cells of one name that differ, as some inside the two SRAM sizes do, stay apart under their new names."""
    joined = 0
    for index in list(layout.each_cell_bottom_up()):
        copy = layout.cell(index)
        if "$" not in copy.name:
            continue
        original = layout.cell(copy.name.split("$")[0])
        if original is None or not same_layout(layout, original, copy):
            continue
        rehang_instances(layout, copy, original)
        layout.delete_cell(index)
        joined += 1
    return joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell, macro and partition layouts, first wins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_path}")
    empty = sorted(cell.name for cell in used_cells(layout, top) if cell.is_empty())
    print(f"merge_gds: {args.def_path}: {len(empty)} cells to take from GDS")

    # Fill the empty cells from each GDS in turn. A cell of a name that an earlier file has drawn comes in under a
    # new name, and is joined to that one later where both are the same.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
    for path in args.gds:
        before = sum(1 for name in empty if layout.cell(name).is_empty())
        layout.read(path, options)
        after = sum(1 for name in empty if layout.cell(name).is_empty())
        print(f"merge_gds: {path}: {before - after} cells filled")
    joined = join_copies(layout)
    kept = sorted(cell.name for cell in used_cells(layout, top) if "$" in cell.name)
    print(f"merge_gds: {joined} copies joined to their cells, {len(kept)} kept apart {' '.join(kept[:8])}")

    # Stop on a cell that no file has drawn. Some of a macro's own cells are empty in its GDS, so only the cells
    # of the DEF are counted.
    missing = [name for name in empty if layout.cell(name).is_empty()]
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Write no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out} with {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()
