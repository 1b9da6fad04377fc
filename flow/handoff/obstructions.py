#!/usr/bin/env python3
# ============================================================================
# obstructions.py : reserved channels cut from a LEF abstract
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"obstructions: {message}")


def read_channels(path):
    channels = defaultdict(list)
    with open(path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("layer\t"):
                continue
            layer, area, direction, centre, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
            channels[layer].append((int(x1), int(y1), int(x2), int(y2), area, direction, int(centre)))
    return channels


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


# ============================================================================
# Geometry
# ============================================================================

# The rectangle is cut into columns at every channel edge. Each column keeps
# the spans that no channel crossing it covers, and equal spans of adjacent
# columns are joined again.
def subtract(rect, channels):
    x1, y1, x2, y2 = rect
    hits = [channel for channel in channels if overlaps(rect, channel)]
    if not hits:
        return [rect]
    edges = sorted({x1, x2} | {min(max(channel[0], x1), x2) for channel in hits}
                   | {min(max(channel[2], x1), x2) for channel in hits})
    pieces = []
    running = {}
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((channel[1], channel[3]) for channel in hits if channel[0] <= left and channel[2] >= right)
        spans = []
        low = y1
        for bottom, top in cuts:
            if bottom > low:
                spans.append((low, min(bottom, y2)))
            low = max(low, top)
            if low >= y2:
                break
        if low < y2:
            spans.append((low, y2))
        for span in [span for span in running if span not in spans]:
            pieces.append((running.pop(span), span[0], left, span[1]))
        for span in spans:
            running.setdefault(span, left)
    for span, start in running.items():
        pieces.append((start, span[0], x2, span[1]))
    return sorted(pieces, key=lambda piece: (piece[1], piece[0]))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def clip(rect, other):
    return (max(rect[0], other[0]), max(rect[1], other[1]), min(rect[2], other[2]), min(rect[3], other[3]))


# ============================================================================
# LEF
# ============================================================================

def microns(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="annotated abstract")
    parser.add_argument("--channels", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as file:
        lines = file.read().split("\n")
    channels = read_channels(args.channels)
    text = "\n".join(lines)
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{args.lef} gives no database units")
    dbu = int(units.group(1))

    def to_dbu(values):
        return tuple(round(float(value) * dbu) for value in values)

    # pins, and the supply straps among them, must keep off every channel
    blocked = []
    pin = None
    layer = None
    for line in lines:
        found = re.match(r"^  PIN (\S+)\s*$", line)
        if found:
            pin = found.group(1)
        elif re.match(r"^  (OBS|END \S+)\s*$", line):
            pin = None
        found = re.match(r"^\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if pin is not None and found and layer in channels:
            rect = to_dbu(found.groups())
            for channel in channels[layer]:
                if overlaps(rect, channel):
                    axis = "y" if channel[5] == "horizontal" else "x"
                    blocked.append(f"pin {pin} on {layer} at ({' '.join(microns(value, dbu) for value in rect)}) "
                                   f"lies in the reserved channel at {axis} = {microns(channel[6], dbu)} um "
                                   f"in {channel[4]}")
    if blocked:
        fail("\n  ".join([f"{len(blocked)} pin shapes of {args.lef} stand on reserved tracks, "
                          "which the design must keep free:"] + blocked[:20]))

    # obstructions on the channel layers, cut
    written = []
    inside = False
    layer = None
    counts = defaultdict(lambda: [0, 0])
    for line in lines:
        if re.match(r"^  OBS\s*$", line):
            inside = True
        elif inside and re.match(r"^  END\s*$", line):
            inside = False
        if inside:
            found = re.match(r"^\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            if layer in channels and re.match(r"^\s*(POLYGON|VIA)\b", line):
                fail(f"{args.lef} has a {line.split()[0]} obstruction on {layer}, which is not cut")
            found = re.match(r"^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer in channels:
                rect = to_dbu(found.groups()[1:])
                pieces = subtract(rect, channels[layer])
                removed = sum(area(clip(rect, channel)) for channel in channels[layer] if overlaps(rect, channel))
                if sum(area(piece) for piece in pieces) != area(rect) - removed:
                    fail(f"the cut of {layer} rectangle {found.groups()[1:]} lost area outside the channels")
                for piece in pieces:
                    written.append(f"{found.group(1)}RECT  " + " ".join(microns(value, dbu) for value in piece) + " ;")
                counts[layer][0] += 1
                counts[layer][1] += len(pieces)
                continue
        written.append(line)

    for layer, layer_channels in channels.items():
        if layer not in counts:
            print(f"obstructions: {args.out} has no {layer} obstruction, its {len(layer_channels)} channels are open")
    for layer, (before, after) in counts.items():
        print(f"obstructions: {len(channels[layer])} {layer} channels cut, {before} rectangles became {after}")
    with open(args.out, "w") as file:
        file.write("\n".join(written))


if __name__ == "__main__":
    main()
