#!/usr/bin/env python3
# ============================================================================
# check.py : completeness and consistency of the hand-off views
# ============================================================================

import argparse
import bisect
import hashlib
import math
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SUPPLY_LAYER = "TopMetal1"
LIMIT_PCT = 1.0

problems = []


def problem(text):
    problems.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v", f"{level}_pins.txt",
             f"{level}_rule_report.txt"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


# ============================================================================
# Manifest
# ============================================================================

def check_manifest(folder, levels):
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problem(f"{path} is missing or empty")
        return {}
    listed = {}
    sources = {}
    commit = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["file"] and len(fields) == 4:
                listed[fields[3]] = (fields[1], int(fields[2]))
            elif fields[:1] == ["source"] and len(fields) == 6:
                sources[(fields[1], fields[2])] = (fields[3], int(fields[4]), fields[5])
            elif fields[:1] == ["commit"] and len(fields) == 2:
                commit = fields[1]
                print(f"  manifest: commit {commit}")
            elif fields[:1] == ["changed"] and len(fields) == 4:
                print(f"  manifest: {fields[3]} changed since the commit by the recorded run")
            elif fields[:1] == ["run"]:
                print(f"  manifest: run {' '.join(fields[1:])}")
    if commit is None or not re.fullmatch(r"[0-9a-f]{40}", commit):
        problem(f"manifest.txt names no commit hash ({commit})")
    for level in levels:
        present = sorted(os.listdir(os.path.join(folder, level))) if os.path.isdir(os.path.join(folder, level)) else []
        for name in present:
            if f"{level}/{name}" not in listed:
                problem(f"{level}/{name} is not in the manifest")
    for name, (digest, size) in sorted(listed.items()):
        view = os.path.join(folder, name)
        if not os.path.isfile(view):
            continue
        if os.path.getsize(view) != size or sha256(view) != digest:
            problem(f"{name} differs from its manifest entry")
    for (level, kind), (digest, size, source) in sorted(sources.items()):
        if not os.path.isfile(source) or os.path.getsize(source) != size or sha256(source) != digest:
            problem(f"source {source} ({level} {kind}) has changed since the views were written")
    print(f"  manifest: {len(listed)} files, {len(sources)} sources")
    return sources


# ============================================================================
# Readers
# ============================================================================

def read_lef(path):
    with open(path) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", text, re.S | re.M):
        body = match.group(2)
        rects = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"^\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if found:
                rects.append((layer, *[float(value) for value in found.groups()]))
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        gate = re.search(r"ANTENNAGATEAREA (\S+)", body)
        diff = re.search(r"ANTENNADIFFAREA (\S+)", body)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
            "gate": float(gate.group(1)) if gate else None,
            "diff": float(diff.group(1)) if diff else None,
        }
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


# Ports of the module, one entry per bit, with their direction.
def read_verilog_ports(path, module):
    with open(path) as file:
        text = file.read()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


# Liberty as nested groups: simple attributes, complex attributes (a list
# of their arguments) and subgroups.
def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;)')
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = token.match(text, position)
        if not match:
            raise ValueError(f"{path}: cannot read near {text[position:position + 60]!r}")
        position = match.end()
        close, name, args, opener, attribute, value = match.groups()
        if close:
            stack.pop()
        elif name:
            args = args.strip()
            if opener == "{":
                group = Group(name, args.strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attrs.setdefault(name, []).append([part.strip().strip('"') for part in re.findall(r'"[^"]*"|[^,]+', args)])
        else:
            stack[-1].attrs[attribute] = value.strip('"')
    return root


def liberty_pins(library):
    pins = {}

    def walk(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args] = child
            elif child.kind == "bus":
                walk(child)
    cells = [group for group in library.groups[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        return None, {}
    walk(cells[0])
    return cells[0], pins


def table_value(table, load):
    index = [float(value) for value in table.attrs["index_1"][0][0].split(",")] if "index_1" in table.attrs else None
    values = [float(value) for value in table.attrs["values"][0][0].split(",")]
    if index is None:
        return values[0]
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x1, x2 = index[segment], index[segment + 1]
    y1, y2 = values[segment], values[segment + 1]
    return y1 + (y2 - y1) * (load - x1) / (x2 - x1)


# ============================================================================
# Ports: LEF, netlists and Liberty
# ============================================================================

def check_ports(folder, level):
    size, pins = read_lef(os.path.join(folder, f"{level}.lef"))
    if size is None or not pins:
        problem(f"{level}.lef holds no macro with pins")
        return None, {}
    with open(os.path.join(folder, f"{level}.lef")) as file:
        if not re.search(r"^\s*OBS\b", file.read(), re.M):
            problem(f"{level}.lef has no obstructions")
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["direction"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    netlist = read_verilog_ports(os.path.join(folder, f"{level}.v"), level)
    powered = read_verilog_ports(os.path.join(folder, f"{level}_pg.v"), level)
    if netlist is None or powered is None:
        problem(f"the netlists of {level} hold no module {level}")
        return size, pins
    compare_ports(f"{level}.lef", signal, f"{level}.v", netlist)
    compare_ports(f"{level}.lef", {**signal, **supply}, f"{level}_pg.v", powered)

    for corner in CORNERS:
        library = read_liberty(os.path.join(folder, f"{level}_{corner}.lib"))
        cell, lib_pins = liberty_pins(library)
        if cell is None or cell.args != level:
            problem(f"{level}_{corner}.lib does not hold the cell {level}")
            continue
        # write_timing_model lists the supply pins as plain inputs, so they
        # are only required to be there.
        directions = {name: pin.attrs.get("direction", "").upper() for name, pin in lib_pins.items()
                      if name not in supply}
        compare_ports(f"{level}_{corner}.lib", directions, f"{level}.v", netlist)
        for name in sorted(set(supply) - set(lib_pins)):
            problem(f"supply pin {name} of {level}.lef is not in {level}_{corner}.lib")

    # Supply pins on the grid layer, antenna values on every signal pin. An
    # input without a gate area must appear in no connection of the netlist.
    with open(os.path.join(folder, f"{level}.v")) as file:
        connections = {net.strip() for group in re.findall(r"\.\w+\(([^()]*)\)", file.read())
                       for net in group.strip("{} ").split(",")}
    unconnected = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = {rect[0] for rect in pin["rects"]}
            if layers != {SUPPLY_LAYER}:
                problem(f"{level}.lef: supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        if pin["direction"] == "INPUT" and not pin["gate"]:
            if name in connections:
                problem(f"{level}.lef: input {name} has no ANTENNAGATEAREA")
            else:
                unconnected += 1
        if pin["direction"] == "OUTPUT" and not pin["diff"]:
            problem(f"{level}.lef: output {name} has no ANTENNADIFFAREA")
    print(f"  ports: {len(signal)} signal and {len(supply)} supply pins in {level}.lef, "
          f"{len(netlist)} ports in {level}.v, {len(powered)} in {level}_pg.v, "
          f"{unconnected} inputs connected to nothing inside")
    return size, pins


def compare_ports(first_name, first, second_name, second):
    missing = sorted(set(second) - set(first))
    extra = sorted(set(first) - set(second))
    turned = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    for name in missing[:5]:
        problem(f"port {name} of {second_name} is not a pin of {first_name}")
    for name in extra[:5]:
        problem(f"pin {name} of {first_name} is not a port of {second_name}")
    for name in turned[:5]:
        problem(f"pin {name} is {first[name]} in {first_name} and {second[name]} in {second_name}")
    if len(missing) + len(extra) + len(turned) > 15:
        problem(f"{first_name} and {second_name}: {len(missing)} ports missing, {len(extra)} extra, "
                f"{len(turned)} turned")


# ============================================================================
# Pin order
# ============================================================================

def dictionary_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


# The committed order, read as the flow reads it: each pattern takes the
# ports that no earlier pattern took, in dictionary order.
def committed_order(path, names):
    order = {edge: [] for edge in "NSEW"}
    taken = set()
    edge = None
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("##"):
                continue
            found = re.fullmatch(r"#([NSEW])", line)
            if found:
                edge = found.group(1)
                continue
            if edge is None:
                problem(f"{path}: pattern {line} stands ahead of any edge")
                continue
            pattern = re.compile(line)
            matched = [name for name in sorted(names, key=dictionary_key)
                       if name not in taken and pattern.fullmatch(name)]
            if not matched:
                problem(f"{path}: pattern {line} matches no pin")
            order[edge] += matched
            taken.update(matched)
    for name in sorted(set(names) - taken):
        problem(f"{path}: pin {name} has no edge")
    return order


def check_pin_order(folder, level, project, size, lef_pins):
    path = os.path.join(folder, f"{level}_pins.txt")
    rows = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "pin":
                continue
            if len(fields) != 6:
                problem(f"{level}_pins.txt: cannot read {line.strip()!r}")
                continue
            rows.append({"pin": fields[0], "edge": fields[1], "order": int(fields[2]), "layer": fields[3],
                         "x": float(fields[4]), "y": float(fields[5])})
    actual = {edge: [row["pin"] for row in sorted((row for row in rows if row["edge"] == edge),
                                                     key=lambda row: row["order"])] for edge in "NSEW"}
    for row in rows:
        if row["edge"] not in "NSEW" or len(row["edge"]) != 1:
            problem(f"{level}_pins.txt: pin {row['pin']} is on no edge")

    committed = committed_order(os.path.join(project, "flow", level, "pin_order.cfg"), [row["pin"] for row in rows])
    for edge in "NSEW":
        if actual[edge] != committed[edge]:
            first = next((index for index, (one, two) in enumerate(zip(actual[edge], committed[edge])) if one != two),
                         min(len(actual[edge]), len(committed[edge])))
            problem(f"pin order of {level}, edge {edge}, differs from pin_order.cfg at place {first}: "
                    f"{actual[edge][first:first + 3]} against {committed[edge][first:first + 3]}")

    # each pin on its edge and layer in the LEF as well
    if size and lef_pins:
        width, height = size
        for row in rows:
            pin = lef_pins.get(row["pin"])
            if pin is None:
                problem(f"{level}_pins.txt names {row['pin']}, which is not in {level}.lef")
                continue
            touching = set()
            for layer, x1, y1, x2, y2 in pin["rects"]:
                if layer != row["layer"]:
                    problem(f"{level}.lef: {row['pin']} has a shape on {layer}, its row says {row['layer']}")
                touching |= {edge for edge, hit in (("N", abs(y2 - height) < 1e-6), ("S", abs(y1) < 1e-6),
                                                    ("W", abs(x1) < 1e-6), ("E", abs(x2 - width) < 1e-6)) if hit}
            if row["edge"] not in touching:
                problem(f"{level}.lef: {row['pin']} does not touch edge {row['edge']}")
    print(f"  pin order: {len(rows)} pins, " + ", ".join(f"{edge} {len(actual[edge])}" for edge in "NSEW"))


# ============================================================================
# Constraints
# ============================================================================

# A $ inside a braced word is part of a name (synthesis writes
# stage1$_DFF_P_), so braced words are left out for the variable rule.
SDC_RULES = (
    (r"^\s*source\b", "sources a file", False),
    (r"/opt/signoff", "names /opt/signoff", False),
    (r"-reference_pin", "counts a port delay from a pin inside the level", False),
    (r"at_mean_arrival|mean_clock_arrival", "calls a procedure of the sign-off constraints", False),
    (r"\[\s*expr\b", "computes a value", False),
    (r"\$", "reads a variable", True),
)
BRACED_WORD = re.compile(r"(?:^|(?<=[\s\[]))\{[^{}]*\}")


def check_constraints(folder, level):
    for mode in MODES:
        for corner in CORNERS:
            name = f"{level}_{mode}_{corner}.sdc"
            with open(os.path.join(folder, name)) as file:
                lines = file.read().split("\n")
            commands = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
            for pattern, meaning, unbraced in SDC_RULES:
                hits = [index + 1 for index, line in enumerate(lines)
                        if re.search(pattern, BRACED_WORD.sub("{}", line) if unbraced else line)
                        and not line.lstrip().startswith("#")]
                if hits:
                    problem(f"{name} {meaning} (line {hits[0]})")
            for needed in ("create_clock", "set_input_delay", "set_output_delay"):
                if not any(line.startswith(needed) for line in commands):
                    problem(f"{name} has no {needed}")
    print(f"  constraints: {len(MODES) * len(CORNERS)} files of {level} read")


# ============================================================================
# Timing model against the level's own timing
# ============================================================================

# A clock-to-output figure is compared with its own size. A setup figure is
# the difference of two path delays and can be near zero, so it is compared
# with the sum of the delays and the check time it is made of.
def check_timing(folder, timing, level, corner):
    name = f"{level}_{corner}.lib"
    cell, pins = liberty_pins(read_liberty(os.path.join(folder, name)))
    table_path = os.path.join(timing, f"timing_{level}_{corner}.tsv")
    if cell is None:
        return
    if not os.path.isfile(table_path) or os.path.getsize(table_path) == 0:
        problem(f"{table_path} is missing: the level's own timing was not read")
        return

    seen = set()
    worst = {"setup": None, "clock_to_output": None}
    counts = {"setup": 0, "clock_to_output": 0}
    untimed = ""
    with open(table_path) as file:
        for line in file:
            if line.startswith("# no clocked path:"):
                untimed = line.split(":", 1)[1].strip()
            if line.startswith("#") or line.startswith("kind\t"):
                continue
            kind, port, edge, clock_pin, clock_edge, figure, scale, load, register = line.rstrip("\n").split("\t")
            figure, scale = float(figure), float(scale)
            pin = pins.get(port)
            if pin is None:
                problem(f"{name}: port {port} has no pin")
                continue
            if kind == "setup":
                timing_type = "setup_rising" if clock_edge == "^" else "setup_falling"
                table_kind = f"{edge}_constraint"
                at = 0.0
            else:
                # The model's load axis counts the pin's own capacitance,
                # which OpenSTA adds to the load of every output pin.
                timing_type = "rising_edge" if clock_edge == "^" else "falling_edge"
                table_kind = f"cell_{edge}"
                at = float(pin.attrs.get("capacitance", "0")) + float(load)
            arcs = [group for group in pin.groups if group.kind == "timing"
                    and group.attrs.get("related_pin") == clock_pin and group.attrs.get("timing_type") == timing_type]
            tables = [table for arc in arcs for table in arc.groups if table.kind == table_kind]
            if len(tables) != 1:
                problem(f"{name}: {port} has {len(tables)} {timing_type} {table_kind} tables for {clock_pin}, "
                        f"the level times a path to {register}")
                continue
            seen.add((port, timing_type, clock_pin))
            model = table_value(tables[0], at)
            percent = 100.0 * abs(model - figure) / scale if scale > 0 else float("inf")
            counts[kind] += 1
            entry = (percent, port, edge, model, figure, register)
            if worst[kind] is None or percent > worst[kind][0]:
                worst[kind] = entry
            if percent > LIMIT_PCT:
                problem(f"{name}: {kind} {port} {edge} is {model:.4f} ns in the model and {figure:.4f} ns in the "
                        f"routed level ({register}), {percent:.2f}% apart")

    # arcs of the model that the level does not time
    for port, pin in pins.items():
        for arc in (group for group in pin.groups if group.kind == "timing"):
            timing_type = arc.attrs.get("timing_type", "")
            if timing_type in ("setup_rising", "setup_falling", "rising_edge", "falling_edge"):
                if (port, timing_type, arc.attrs.get("related_pin")) not in seen:
                    problem(f"{name}: {port} has a {timing_type} arc that the routed level does not time")

    for kind, entry in worst.items():
        if entry is None:
            problem(f"{name}: no {kind} figure was compared")
            continue
        percent, port, edge, model, figure, register = entry
        print(f"  timing {level:<13} {corner:<5} {kind:<16} {counts[kind]:>4} figures, worst {percent:6.3f}%  "
              f"{port} {edge}: model {model:.4f}, routed {figure:.4f} ns")
    if untimed and corner == CORNERS[0]:
        print(f"  timing {level:<13} port edges without a clocked path: {untimed}")


# ============================================================================
# Reserved tracks
# ============================================================================

# Words of a Tcl list, braces removed from the outer level only.
def tcl_words(text):
    words = []
    word = None
    depth = 0
    for char in text:
        if char == "{":
            if depth:
                word += char
            else:
                word = ""
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = None
        elif char.isspace() and depth == 0:
            if word is not None:
                words.append(word)
                word = None
        else:
            word = (word or "") + char
    if word is not None:
        words.append(word)
    return words


def read_rules(path):
    if not os.path.isfile(path):
        problem(f"{path} is missing: the reserved tracks were not checked")
        return None
    with open(path) as file:
        text = file.read()
    rules = {}
    for name in ("layers", "reserved"):
        found = re.search(rf"^set ::rules::{name} \{{\n(.*?)^\}}", text, re.S | re.M)
        if not found:
            problem(f"{path} sets no ::rules::{name}")
            return None
        words = tcl_words(found.group(1))
        rules[name] = {key: dict(zip(tcl_words(value)[::2], tcl_words(value)[1::2]))
                       for key, value in zip(words[::2], words[1::2])}
    return rules


# Microns to DBU as the flow's micron_to_dbu rounds them.
def to_dbu(value, dbu):
    return int(math.floor(float(value) * dbu + 0.5))


def keepout(rule, width, dbu):
    keep = rule["keepout"]
    wide = tcl_words(rule["wide"])
    for threshold, value in zip(wide[::2], wide[1::2]):
        if width >= to_dbu(threshold, dbu):
            keep = value
    return to_dbu(keep, dbu)


def lef_units(text):
    found = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
    return int(found.group(1)) if found else None


def lef_obstructions(path, dbu):
    with open(path) as file:
        text = file.read()
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    layers = {}
    layer = None
    for line in (block.group(1).split("\n") if block else []):
        found = re.match(r"^\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, [])
        found = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            layers[layer].append(tuple(to_dbu(value, dbu) for value in found.groups()))
    return layers


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


# Area of the first set that neither of the others covers, and area of the
# third set outside the first, counted column by column.
def uncovered_areas(old, channels, new):
    groups = (old, channels, new)
    edges = sorted({rect[0] for group in groups for rect in group} | {rect[2] for group in groups for rect in group})
    opened = added = 0
    for left, right in zip(edges, edges[1:]):
        spans = [merged([(rect[1], rect[3]) for rect in group if rect[0] <= left and rect[2] >= right])
                 for group in groups]
        starts = [[span[0] for span in group] for group in spans]
        points = sorted({value for group in spans for span in group for value in span})
        for low, high in zip(points, points[1:]):
            inside = []
            for group, group_starts in zip(spans, starts):
                position = bisect.bisect_right(group_starts, low) - 1
                inside.append(position >= 0 and low < group[position][1])
            if inside[0] and not inside[1] and not inside[2]:
                opened += (high - low) * (right - left)
            if inside[2] and not inside[0]:
                added += (high - low) * (right - left)
    return opened, added


# Channels of each rule that covers the level, as the rule report counts
# its tracks: from the level's own die, or from each placed instance of the
# rule's level. A channel is open between the track's centre line plus and
# minus the keep-out of a minimum-width wire, clipped to the area.
def expected_channels(rules, level, sizes, placed, dbu):
    result = {}
    for layer, rule in rules["reserved"].items():
        areas = []
        if rule["level"] == level:
            areas.append((level, 0, 0, *sizes[level]))
        for name, master, x, y, orient in placed:
            if master != rule["level"]:
                continue
            if orient != "R0" or master not in sizes:
                problem(f"{name} ({master}, {orient}) in {level}: its {layer} tracks cannot be placed")
                continue
            areas.append((name, x, y, x + sizes[master][0], y + sizes[master][1]))
        if not areas:
            result[layer] = (rule, None, [], [])
            continue
        keep = keepout(rule, to_dbu(rules["layers"][layer]["width"], dbu), dbu)
        period = to_dbu(rule["period"], dbu)
        horizontal = rule["direction"] == "horizontal"
        channels = []
        for name, x1, y1, x2, y2 in areas:
            low, high = (y1, y2) if horizontal else (x1, x2)
            first = low + to_dbu(rule["offset"], dbu)
            centre = first + math.floor((low - keep - first) / period) * period
            while centre - keep < high:
                if centre + keep > low:
                    bottom, top = max(low, centre - keep), min(high, centre + keep)
                    rect = (x1, bottom, x2, top) if horizontal else (bottom, y1, top, y2)
                    channels.append((name, centre, rect))
                centre += period
        result[layer] = (rule, keep, areas, channels)
    return result


def check_reserved(folder, level, work, rules, sizes, dbu):
    lef = os.path.join(folder, f"{level}.lef")
    macros = os.path.join(work, level, f"{level}_macros.txt")
    abstract = os.path.join(work, level, f"{level}_abstract.lef")
    for path in (macros, abstract):
        if not os.path.isfile(path):
            problem(f"{path} is missing: the reserved tracks of {level} were not checked")
            return
    placed = []
    with open(macros) as file:
        for line in file:
            name, master, x, y, orient = line.rstrip("\n").split("\t")
            placed.append((name, master, int(x), int(y), orient))

    obstructions = lef_obstructions(lef, dbu)
    original = lef_obstructions(abstract, dbu)
    _, pins = read_lef(lef)
    expected = expected_channels(rules, level, sizes, placed, dbu)
    for layer in sorted(set(obstructions) | set(original)):
        if layer not in expected or not expected[layer][3]:
            if sorted(obstructions.get(layer, [])) != sorted(original.get(layer, [])):
                problem(f"{level}.lef: the {layer} obstructions differ from the abstract's, and {layer} has no "
                        f"reserved channel in {level}")

    for layer, (rule, keep, areas, channels) in expected.items():
        if not channels:
            print(f"  reserved tracks: {level} {layer}, no channel, the rule covers {rule['level']}")
            continue
        axis = "y" if rule["direction"] == "horizontal" else "x"

        def where(channel):
            return f"{axis} = {channel[1] / dbu:.3f} um in {channel[0]}"

        # channels of each area in order across the tracks, for a quick search
        index = 1 if axis == "y" else 0
        lanes = {}
        for channel in channels:
            lanes.setdefault(channel[0], []).append(channel)
        for lane in lanes.values():
            lane.sort(key=lambda channel: channel[2][index])
        ends = {name: [channel[2][index + 2] for channel in lane] for name, lane in lanes.items()}

        def crossing(rect):
            found = []
            for name, lane in lanes.items():
                start = bisect.bisect_right(ends[name], rect[index])
                for channel in lane[start:]:
                    if channel[2][index] >= rect[index + 2]:
                        break
                    if overlaps(rect, channel[2]):
                        found.append(channel)
            return found

        closed = {}
        hits = []
        for rect in obstructions.get(layer, []):
            for channel in crossing(rect):
                closed[channel[2]] = channel
                hits.append(f"{level}.lef: OBS on {layer} at ({' '.join(f'{value / dbu:.3f}' for value in rect)}) "
                            f"covers the reserved channel at {where(channel)}")
        for name, pin in pins.items():
            for pin_layer, *box in pin["rects"]:
                rect = tuple(to_dbu(value, dbu) for value in box)
                if pin_layer != layer:
                    continue
                for channel in crossing(rect):
                    closed[channel[2]] = channel
                    hits.append(f"{level}.lef: pin {name} on {layer} at ({' '.join(f'{value:.3f}' for value in box)}) "
                                f"lies in the reserved channel at {where(channel)}")
        for text in hits[:5]:
            problem(text)
        if len(hits) > 5:
            problem(f"{level}.lef: {len(hits)} crossings of {layer} shapes with reserved channels in all")
        if closed:
            first = min(closed.values(), key=lambda channel: (channel[0], channel[1]))
            problem(f"{level}.lef: {len(closed)} of {len(channels)} reserved {layer} channels are not open along "
                    f"their full length, first at {where(first)}")

        # everything else that the abstract obstructed stays obstructed
        opened, added = uncovered_areas(original.get(layer, []), [channel[2] for channel in channels],
                                        obstructions.get(layer, []))
        if opened or added:
            problem(f"{level}.lef: the {layer} obstructions differ from the abstract's outside the reserved channels, "
                    f"{opened / dbu / dbu:.3f} um2 opened and {added / dbu / dbu:.3f} um2 added")
        print(f"  reserved tracks: {level} {layer}, {len(channels) - len(closed)} of {len(channels)} channels open "
              f"over {len(areas)} {'areas' if len(areas) > 1 else 'area'} of {rule['level']}, "
              f"{keep / dbu:.3f} um each side of the centre line")


# ============================================================================
# Rule report
# ============================================================================

def check_rule_report(folder, level, sources):
    path = os.path.join(folder, f"{level}_rule_report.txt")
    with open(path) as file:
        text = file.read()
    if not text.startswith(f"Rule report of {level}\n"):
        problem(f"{level}_rule_report.txt is not a rule report of {level}")
        return
    database = re.search(r"^database (\S+)", text, re.M)
    total = re.search(r"^total\s+(\d+)", text, re.M)
    source = sources.get((level, "database"))
    if database is None or total is None:
        problem(f"{level}_rule_report.txt has no database or total line")
        return
    if source and os.path.abspath(database.group(1)) != source[2]:
        problem(f"{level}_rule_report.txt reports {database.group(1)}, the views come from {source[2]}")
    print(f"  rule report: {level}, {total.group(1)} exceptions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--timing", required=True, help="folder of the levels' own timing tables")
    parser.add_argument("--project", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="rules.tcl of the manufacturability rules")
    parser.add_argument("--work", required=True, help="work folder of the views, with the abstracts")
    args = parser.parse_args()

    print(f"handoff check of {args.dir}")
    present = {}
    for level in args.levels:
        present[level] = True
        for name in expected_views(level):
            path = os.path.join(args.dir, level, name)
            if not os.path.isfile(path):
                problem(f"{level}/{name} is missing")
                present[level] = False
            elif os.path.getsize(path) == 0:
                problem(f"{level}/{name} is empty")
                present[level] = False
    sources = check_manifest(args.dir, args.levels)

    # outlines in DBU, for the areas of the reserved tracks
    rules = read_rules(args.rules)
    sizes = {}
    units = {}
    for level in args.levels:
        if not present[level]:
            continue
        with open(os.path.join(args.dir, level, f"{level}.lef")) as file:
            text = file.read()
        units[level] = lef_units(text)
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
        if units[level] is None or size is None:
            problem(f"{level}.lef gives no database units or size")
            continue
        sizes[level] = tuple(to_dbu(value, units[level]) for value in size.groups())
        source = sources.get((level, "rules"))
        if source is None:
            problem(f"the manifest names no rules for {level}")
        elif source[2] != os.path.abspath(args.rules):
            problem(f"the views of {level} were cut with {source[2]}, the check reads {os.path.abspath(args.rules)}")

    for level in args.levels:
        if not present[level]:
            print(f"  {level}: views missing or empty, the other checks of this level are skipped")
            continue
        folder = os.path.join(args.dir, level)
        size, pins = check_ports(folder, level)
        check_pin_order(folder, level, args.project, size, pins)
        check_constraints(folder, level)
        for corner in CORNERS:
            check_timing(folder, args.timing, level, corner)
        check_rule_report(folder, level, sources)
        if rules is not None and level in sizes:
            check_reserved(folder, level, args.work, rules, sizes, units[level])

    for text in problems:
        print(f"handoff check: {text}")
    if problems:
        print(f"handoff check: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("handoff check: PASS")


if __name__ == "__main__":
    main()
