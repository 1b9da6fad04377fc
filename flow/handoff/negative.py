#!/usr/bin/env python3
# ============================================================================
# negative.py : broken hand-off copies for the negative run
# ============================================================================

import argparse
import os
import re
import shutil
import sys

import klayout.db as kdb

from gds import BGNSTR, ENDLIB, ENDSTR, STRNAME, records, write

DOUBLED_CELL = "sg13g2_inv_1"


# Every file of the hand-off linked into the case folder, then the one to
# break copied in its place.
def make_case(source, out, case, levels):
    folder = os.path.join(out, case)
    os.makedirs(folder)
    os.symlink(os.path.join(source, "manifest.txt"), os.path.join(folder, "manifest.txt"))
    for level in levels:
        os.makedirs(os.path.join(folder, level))
        for name in os.listdir(os.path.join(source, level)):
            os.symlink(os.path.join(source, level, name), os.path.join(folder, level, name))
    return folder


def replace(folder, relative, text):
    path = os.path.join(folder, relative)
    os.remove(path)
    with open(path, "w") as file:
        file.write(text)


def original(source, relative):
    with open(os.path.join(source, relative)) as file:
        return file.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()
    partition, top = args.levels
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    # LEF of the partition without the pin cell_marker
    folder = make_case(args.source, args.out, "lef_pin", args.levels)
    text = original(args.source, f"{partition}/{partition}.lef")
    broken, count = re.subn(r"^  PIN cell_marker\n.*?^  END cell_marker\n", "", text, flags=re.S | re.M)
    if count != 1:
        sys.exit("negative: the partition LEF has no pin cell_marker")
    replace(folder, f"{partition}/{partition}.lef", broken)

    # empty SPEF of the top at typ
    folder = make_case(args.source, args.out, "empty_view", args.levels)
    replace(folder, f"{top}/{top}_typ.spef", "")

    # one clock-to-output table of the partition at slow scaled by 1.05
    folder = make_case(args.source, args.out, "liberty_arc", args.levels)
    text = original(args.source, f"{partition}/{partition}_slow.lib")
    pin = re.search(r'pin\("cell_sum_e\[3\]"\) \{.*?cell_rise\(\w+\) \{.*?values\("([^"]+)"\)', text, re.S)
    if not pin:
        sys.exit("negative: the partition's slow Liberty has no cell_rise table of cell_sum_e[3]")
    scaled = ",".join(f"{float(value) * 1.05:.5f}" for value in pin.group(1).split(","))
    replace(folder, f"{partition}/{partition}_slow.lib", text[:pin.start(1)] + scaled + text[pin.end(1):])

    # two south pins of the partition in each other's place
    folder = make_case(args.source, args.out, "pin_order", args.levels)
    lines = original(args.source, f"{partition}/{partition}_pins.txt").split("\n")
    south = [index for index, line in enumerate(lines) if re.match(r"^\S+\s+S\s+\d+ ", line)]
    if len(south) < 2:
        sys.exit("negative: the partition has fewer than two south pins")
    first, second = lines[south[0]].split(), lines[south[1]].split()
    first[0], second[0] = second[0], first[0]
    lines[south[0]] = "{:<24} {:<5} {:>6} {:<10} {:>12} {:>12}".format(*first)
    lines[south[1]] = "{:<24} {:<5} {:>6} {:<10} {:>12} {:>12}".format(*second)
    replace(folder, f"{partition}/{partition}_pins.txt", "\n".join(lines))

    # top constraints that source the sign-off helper again
    folder = make_case(args.source, args.out, "sdc_source", args.levels)
    text = original(args.source, f"{top}/{top}_func_slow.sdc")
    replace(folder, f"{top}/{top}_func_slow.sdc", text + "source /opt/signoff/sdc.tcl\n")

    # top LEF with the TopMetal1 channel nearest its middle obstructed again
    folder = make_case(args.source, args.out, "reserved_channel", args.levels)
    text = original(args.source, f"{top}/{top}.lef")
    block = re.search(r"^    LAYER TopMetal1 ;\n((?:\s+RECT .*\n)+)", text, re.M)
    if not block:
        sys.exit("negative: the top LEF has no TopMetal1 obstruction")
    pieces = sorted(tuple(float(value) for value in line.split()[1:5]) for line in block.group(1).strip().split("\n"))
    gaps = [(left[2], right[0], left[1], left[3]) for left, right in zip(pieces, pieces[1:]) if right[0] > left[2]]
    if not gaps:
        sys.exit("negative: the TopMetal1 obstruction of the top LEF has no open channel")
    middle = (pieces[0][0] + pieces[-1][2]) / 2
    x1, x2, y1, y2 = min(gaps, key=lambda gap: abs(gap[0] + gap[1] - 2 * middle))
    closed = f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n"
    replace(folder, f"{top}/{top}.lef", text[:block.start(1)] + closed + text[block.start(1):])

    # top GDS with the shapes of one standard cell doubled
    folder = make_case(args.source, args.out, "gds_doubled", args.levels)
    layout = kdb.Layout()
    layout.read(os.path.join(args.source, top, f"{top}.gds"))
    cell = layout.cell(DOUBLED_CELL)
    if cell is None or cell.is_empty():
        sys.exit(f"negative: the top GDS has no cell {DOUBLED_CELL} with shapes")
    for index in layout.layer_indexes():
        for shape in list(cell.shapes(index).each()):
            cell.shapes(index).insert(shape)
    os.remove(os.path.join(folder, top, f"{top}.gds"))
    write(layout, os.path.join(folder, top, f"{top}.gds"))

    # partition GDS with the structure of that cell repeated ahead of ENDLIB
    folder = make_case(args.source, args.out, "gds_redefined", args.levels)
    with open(os.path.join(args.source, partition, f"{partition}.gds"), "rb") as file:
        data = file.read()
    spans = {}
    for position, length, kind in records(data):
        if kind == BGNSTR:
            start = position
        elif kind == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
        elif kind == ENDSTR:
            spans[name] = (start, position + length)
        elif kind == ENDLIB:
            end = position
    if DOUBLED_CELL not in spans:
        sys.exit(f"negative: the partition GDS has no structure {DOUBLED_CELL}")
    first, last = spans[DOUBLED_CELL]
    os.remove(os.path.join(folder, partition, f"{partition}.gds"))
    with open(os.path.join(folder, partition, f"{partition}.gds"), "wb") as file:
        file.write(data[:end] + data[first:last] + data[end:])

    print(f"negative: 8 broken copies in {args.out}")


if __name__ == "__main__":
    main()
