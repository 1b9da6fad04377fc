#!/usr/bin/env python3
# ============================================================================
# gds.py : partition layout inside the top's merged GDS
# ============================================================================

import argparse
import sys
from collections import Counter

import klayout.db as kdb


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    return shapes


def children(cell):
    return Counter((instance.cell.name, str(instance.trans), instance.size()) for instance in cell.each_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--macros", required=True, help="placed macros of the top's database")
    args = parser.parse_args()

    problems = []
    partition = read(args.partition_gds)
    top = read(args.top_gds)
    if abs(partition.dbu - top.dbu) > 1e-12:
        sys.exit(f"gds: database units differ, {partition.dbu} and {top.dbu} um")

    # top cells
    if [cell.name for cell in partition.top_cells()] != [args.partition]:
        problems.append(f"{args.partition_gds} has top cells {[cell.name for cell in partition.top_cells()]}")
    if [cell.name for cell in top.top_cells()] != [args.top]:
        problems.append(f"{args.top_gds} has top cells {[cell.name for cell in top.top_cells()]}")
    top_cell = top.cell(args.top)
    copy = top.cell(args.partition)
    if top_cell is None or copy is None:
        sys.exit("gds: " + "; ".join(problems + [f"{args.top_gds} lacks {args.top} or {args.partition}"]))

    # partition instances where the top's database placed them
    placed = Counter()
    with open(args.macros) as file:
        for line in file:
            name, master, x, y, orient = line.rstrip("\n").split("\t")
            if master == args.partition:
                if orient != "R0":
                    problems.append(f"{name} is placed {orient}, which this check does not map")
                placed[(int(x), int(y))] += 1
    found = Counter()
    for instance in top_cell.each_inst():
        if instance.cell.name == args.partition:
            if instance.trans.rot != 0 or instance.trans.is_mirror():
                problems.append(f"a {args.partition} instance has transformation {instance.trans}")
            found[(instance.trans.disp.x, instance.trans.disp.y)] += instance.size()
    if not placed:
        problems.append(f"the top's database places no {args.partition}")
    if found != placed:
        problems.append(f"{args.partition} instances at {sorted(found.elements())}, database {sorted(placed.elements())}")

    # every cell of the partition, with its shapes and instances
    compared = 0
    doubled = []
    for cell in partition.each_cell():
        other = top.cell(cell.name)
        if other is None:
            problems.append(f"cell {cell.name} of {args.partition_gds} is not in {args.top_gds}")
            continue
        mine = own_shapes(partition, cell)
        theirs = own_shapes(top, other)
        if set(mine) != set(theirs):
            problems.append(f"cell {cell.name}: {len(set(mine) - set(theirs))} shapes missing, "
                            f"{len(set(theirs) - set(mine))} extra in {args.top_gds}")
        elif mine != theirs:
            doubled.append(cell.name)
        if children(cell) != children(other):
            problems.append(f"cell {cell.name}: instances differ in {args.top_gds}")
        compared += 1

    box = partition.cell(args.partition).bbox() if partition.cell(args.partition) else None
    if box is None or copy.bbox() != box:
        problems.append(f"{args.partition} spans {copy.bbox()} in {args.top_gds} and {box} alone")

    print(f"gds: {compared} cells of {args.partition} compared with {args.top_gds}, "
          f"{sum(found.values())} instances of {args.partition}")
    if doubled:
        print(f"gds: note, {len(doubled)} cells in {args.top_gds} hold some of their shapes more than once "
              f"(first {', '.join(sorted(doubled)[:4])}); each shape of the partition is present")
    if problems:
        for problem in problems[:20]:
            print(f"gds: {problem}")
        sys.exit(f"gds: FAIL, {len(problems)} problems")
    print("gds: PASS")


if __name__ == "__main__":
    main()
