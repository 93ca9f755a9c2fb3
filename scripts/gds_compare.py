#!/usr/bin/env python3
"""Compares two GDS files of one block, shape by shape.

usage: gds_compare.py A.gds B.gds

Prints the shape count of each layer in both files and the layers whose
shapes differ, then SAME or DIFFER. Exit status 0 for the same layout, 1
for a difference and 2 when a file cannot be read.
"""
import sys

import klayout.db as db


def shape_counts(layout):
    top = layout.top_cell()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            shapes.next()
        counts[(info.layer, info.datatype)] = total
    return counts


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_compare: FAIL cannot read {path}: {error}")
            return 2
        if layout.top_cell() is None:
            print(f"gds_compare: FAIL {path} has no single top cell")
            return 2
        layouts.append(layout)
    first, second = layouts

    counts = [shape_counts(layout) for layout in layouts]
    layers = sorted(set(counts[0]) | set(counts[1]))
    for layer in layers:
        a = counts[0].get(layer, 0)
        b = counts[1].get(layer, 0)
        mark = "" if a == b else "  count differs"
        print(f"layer {layer[0]}/{layer[1]}: {a} {b}{mark}")

    # hierarchical compare of every cell: shapes, instances and texts
    diff = db.LayoutDiff()
    differ_layers = set()
    differ_cells = []
    instance_cells = []

    def on_shapes():
        info = diff.layer_info_a()
        differ_layers.add((info.layer, info.datatype))

    def on_cell(cell):
        differ_cells.append(cell.name)

    def on_instances():
        instance_cells.append(diff.cell_a().name)

    for kind in ("polygon", "box", "path", "text", "edge"):
        setattr(diff, f"on_begin_{kind}_differences", on_shapes)
    diff.on_cell_in_a_only = on_cell
    diff.on_cell_in_b_only = on_cell
    diff.on_begin_inst_differences = on_instances
    same = diff.compare(first, second, 0)

    for layer in sorted(differ_layers):
        print(f"shapes differ on layer {layer[0]}/{layer[1]}")
    if differ_cells:
        print(f"cells in one file only: {' '.join(sorted(differ_cells))}")
    for cell in instance_cells:
        print(f"instances differ in cell {cell}")
    print("SAME" if same else "DIFFER")
    return 0 if same else 1


sys.exit(main())
