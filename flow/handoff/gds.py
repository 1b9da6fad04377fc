#!/usr/bin/env python3
# ============================================================================
# gds.py : merged top GDS of the hand-off and its check
# ============================================================================

import argparse
import os
import struct
import sys
from collections import Counter

import klayout.db as kdb

ENDLIB  = 0x04
BGNSTR  = 0x05
STRNAME = 0x06
ENDSTR  = 0x07


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def write(layout, path):
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)


# ============================================================================
# Stream records
# ============================================================================

# (offset, length, record type) of each record up to ENDLIB
def records(data):
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        yield position, length, kind
        if kind == ENDLIB:
            return
        position += length
    raise ValueError("no ENDLIB record")


# The reader stops at a second definition of a name in one file, so the
# definitions are counted in the stream itself.
def structure_names(path):
    with open(path, "rb") as file:
        data = file.read()
    names = Counter()
    for position, length, kind in records(data):
        if kind == STRNAME:
            names[data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")] += 1
    return names


# ============================================================================
# Cell content
# ============================================================================

# An instance is named by its child's name, since cell indexes differ
# between layouts, and by its placement and array vectors.
def instance_key(instance, names):
    return ("instance", names[instance.cell_index], str(instance.cell_inst).split(" ", 1)[1])


def cell_names(layout):
    return {cell.cell_index(): cell.name for cell in layout.each_cell()}


def content(layout, cell):
    names = cell_names(layout)
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[("shape", info.layer, info.datatype, str(shape))] += 1
    for instance in cell.each_inst():
        found[instance_key(instance, names)] += 1
    return found


def describe(key):
    if key[0] == "shape":
        return f"{key[1]}/{key[2]} {key[3]}"
    return f"instance of {key[1]} at {key[2]}"


# Erase the copies of each shape and instance beyond the count in keep, or
# beyond the first when keep is not given.
def thin(layout, cell, keep=None):
    names = cell_names(layout)
    seen = Counter()
    erased = []

    def surplus(key):
        seen[key] += 1
        if seen[key] > (1 if keep is None else keep[key]):
            erased.append(key)
            return True
        return False

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = [shape for shape in cell.shapes(index).each()
                  if surplus(("shape", info.layer, info.datatype, str(shape)))]
        for shape in shapes:
            cell.shapes(index).erase(shape)
    instances = [instance for instance in cell.each_inst() if surplus(instance_key(instance, names))]
    for instance in instances:
        instance.delete()
    return erased


# ============================================================================
# Merge
# ============================================================================

# The flow's merge reads the cell library and then the partition's GDS into
# the top, and the reader appends a second definition of a name to the
# first. A shared cell that holds exactly twice the partition's content was
# therefore defined identically in both, and keeps one copy. A shared cell
# that holds anything else was defined differently, and the merge stops.
def merge(args):
    partition = read(args.partition_gds)
    top = read(args.top_gds)
    if abs(partition.dbu - top.dbu) > 1e-12:
        sys.exit(f"gds: database units differ, {partition.dbu} and {top.dbu} um")

    # cells shared with the partition
    halved = []
    differing = []
    for cell in partition.each_cell():
        other = top.cell(cell.name)
        if other is None:
            continue
        mine = content(partition, cell)
        theirs = content(top, other)
        if theirs == mine:
            continue
        if theirs == Counter({key: 2 * count for key, count in mine.items()}):
            thin(top, other, mine)
            halved.append(cell.name)
            continue
        extra = theirs - mine
        differing.append(f"{cell.name} ({sum(extra.values())} shapes or instances beyond the partition's, "
                         f"{sum((mine - theirs).values())} missing)")
    if differing:
        for text in differing[:20]:
            print(f"gds: cell {text} differs between {args.top_gds} and {args.partition_gds}")
        sys.exit(f"gds: FAIL, {len(differing)} shared cells are defined differently in the two layouts")
    print(f"gds: {len(halved)} cells of {args.top_gds} held the partition's definition twice, one copy kept")
    if halved:
        print(f"gds: {' '.join(sorted(halved))}")

    # Coincident copies in the levels' own cells come from the routed
    # database and add no geometry. One of each is kept.
    for layout, name, label in ((partition, args.partition, args.partition), (top, args.partition, args.top),
                                (top, args.top, args.top)):
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds: the layout of {label} has no cell {name}")
        erased = thin(layout, cell)
        print(f"gds: {label}, cell {name}, {len(erased)} coincident copies removed")
        for key in erased[:10]:
            print(f"gds:   {describe(key)}")

    for path in (args.partition_out, args.top_out):
        if os.path.lexists(path):
            os.remove(path)
    write(partition, args.partition_out)
    write(top, args.top_out)
    print(f"gds: wrote {args.partition_out} and {args.top_out}")


# ============================================================================
# Check
# ============================================================================

def check_names(path, problems):
    name = os.path.basename(path)
    try:
        names = structure_names(path)
    except (OSError, ValueError) as error:
        problems.append(f"{name}: the stream cannot be read: {error}")
        return
    for cell_name, count in sorted(names.items()):
        if count > 1:
            problems.append(f"{name} defines cell {cell_name} {count} times")
    print(f"gds: {name}, {len(names)} cell definitions, {len(set(names))} names")


# Repeated shapes are accepted only in a cell that matches the kit's own
# GDS, whose library cells hold some contacts twice.
def check_repeats(path, layout, contents, kit, problems):
    name = os.path.basename(path)
    repeated = []
    as_kit = []
    for cell in layout.each_cell():
        found = contents[cell.name]
        twice = sorted(key for key, count in found.items() if count > 1)
        if not twice:
            continue
        reference = kit.get(cell.name)
        if reference is not None and content(*reference) == found:
            as_kit.append(cell.name)
            continue
        repeated.append(cell.name)
        problems.append(f"{name}: cell {cell.name} holds {len(twice)} shapes or instances more than once, "
                        f"first {describe(twice[0])} {found[twice[0]]} times")
    print(f"gds: {name}, {layout.cells()} cells, {len(repeated)} cells holding a shape more than once")
    if as_kit:
        print(f"gds: {name}, {len(as_kit)} cells hold repeated shapes exactly as in the kit's GDS "
              f"({', '.join(sorted(as_kit)[:3])} ...)")


def finish(problems):
    for problem in problems[:20]:
        print(f"gds: {problem}")
    if problems:
        sys.exit(f"gds: FAIL, {len(problems)} problems")
    print("gds: PASS")


def check(args):
    problems = []
    check_names(args.partition_gds, problems)
    check_names(args.top_gds, problems)
    try:
        partition = read(args.partition_gds)
        top = read(args.top_gds)
    except RuntimeError as error:
        problems.append(f"the layouts cannot be read: {error}")
        finish(problems)
    if abs(partition.dbu - top.dbu) > 1e-12:
        problems.append(f"database units differ, {partition.dbu} and {top.dbu} um")
        finish(problems)

    # no shape twice in a cell
    kit = {}
    for path in args.kit:
        library = read(path)
        kit.update({cell.name: (library, cell) for cell in library.each_cell() if cell.name not in kit})
    contents = {}
    for path, layout in ((args.partition_gds, partition), (args.top_gds, top)):
        contents[path] = {cell.name: content(layout, cell) for cell in layout.each_cell()}
        check_repeats(path, layout, contents[path], kit, problems)

    # top cells
    if [cell.name for cell in partition.top_cells()] != [args.partition]:
        problems.append(f"{args.partition_gds} has top cells {[cell.name for cell in partition.top_cells()]}")
    if [cell.name for cell in top.top_cells()] != [args.top]:
        problems.append(f"{args.top_gds} has top cells {[cell.name for cell in top.top_cells()]}")
    top_cell = top.cell(args.top)
    copy = top.cell(args.partition)
    if top_cell is None or copy is None:
        problems.append(f"{args.top_gds} lacks {args.top} or {args.partition}")
        finish(problems)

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
    for cell in partition.each_cell():
        other = top.cell(cell.name)
        if other is None:
            problems.append(f"cell {cell.name} of {args.partition_gds} is not in {args.top_gds}")
            continue
        mine = contents[args.partition_gds][cell.name]
        theirs = contents[args.top_gds][cell.name]
        if mine != theirs:
            problems.append(f"cell {cell.name}: {sum((mine - theirs).values())} shapes or instances missing, "
                            f"{sum((theirs - mine).values())} extra in {args.top_gds}")
        compared += 1

    box = partition.cell(args.partition).bbox() if partition.cell(args.partition) else None
    if box is None or copy.bbox() != box:
        problems.append(f"{args.partition} spans {copy.bbox()} in {args.top_gds} and {box} alone")

    print(f"gds: {compared} cells of {args.partition} compared with {args.top_gds}, "
          f"{sum(found.values())} instances of {args.partition}")
    finish(problems)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("merge", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("--partition", required=True)
        sub.add_argument("--partition-gds", required=True)
        sub.add_argument("--top", required=True)
        sub.add_argument("--top-gds", required=True)
    commands.choices["merge"].add_argument("--partition-out", required=True)
    commands.choices["merge"].add_argument("--top-out", required=True)
    commands.choices["check"].add_argument("--macros", required=True, help="placed macros of the top's database")
    commands.choices["check"].add_argument("--kit", nargs="+", required=True, help="GDS libraries of the kit")
    args = parser.parse_args()
    if args.command == "merge":
        merge(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
