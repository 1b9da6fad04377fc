#!/usr/bin/env python3
# ============================================================================
# antenna.py : antenna areas of a level's LEF abstract
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"antenna: {message}")


# ============================================================================
# Library LEF
# ============================================================================

# Area of each macro pin as {(macro, pin): (direction, gate, diff)}, with
# None where the LEF gives no value. A pin that lists a value on several
# layers keeps the largest.
def read_library(paths):
    pins = {}
    diodes = set()
    for path in paths:
        with open(path) as file:
            text = file.read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1(?=\s)", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            if re.search(r"^\s*CLASS CORE ANTENNACELL\s*;", body, re.M):
                diodes.add(name)
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"DIRECTION (\S+)", pin_body)
                gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+)", pin_body)]
                diffs = [float(value) for value in re.findall(r"ANTENNADIFFAREA (\S+)", pin_body)]
                pins[(name, pin_name)] = (
                    direction.group(1) if direction else None,
                    max(gates) if gates else None,
                    max(diffs) if diffs else None,
                )
    return pins, diodes


# ============================================================================
# Port areas
# ============================================================================

def port_areas(ports_path, pins, diodes):
    ports = {}
    problems = []
    with open(ports_path) as file:
        for line in file:
            port, direction, master, pin, pin_direction = line.rstrip("\n").split("\t")
            entry = ports.setdefault(port, {"direction": direction, "gate": 0.0, "diff": 0.0,
                                            "gates": 0, "drivers": 0, "diodes": 0, "open": False})
            if master == "-":
                entry["open"] = True
                continue
            if master == "PORT":
                problems.append(f"port {port} is wired to port {pin}")
                continue
            if (master, pin) not in pins:
                problems.append(f"{master}/{pin} on the net of {port} is in no library LEF")
                continue
            _, gate, diff = pins[(master, pin)]
            if master in diodes:
                if diff is None:
                    problems.append(f"diode {master}/{pin} has no ANTENNADIFFAREA")
                    continue
                entry["diff"] += diff
                entry["diodes"] += 1
            elif pin_direction == "INPUT":
                if gate is None:
                    problems.append(f"{master}/{pin} on the net of {port} has no ANTENNAGATEAREA")
                    continue
                entry["gate"] += gate
                entry["gates"] += 1
            elif pin_direction == "OUTPUT":
                if diff is None:
                    problems.append(f"{master}/{pin} on the net of {port} has no ANTENNADIFFAREA")
                    continue
                entry["diff"] += diff
                entry["drivers"] += 1
            else:
                problems.append(f"{master}/{pin} on the net of {port} is {pin_direction}")

    for port, entry in ports.items():
        if entry["direction"] == "INPUT" and entry["gates"] == 0 and not entry["open"]:
            problems.append(f"input {port} reaches no gate")
        if entry["direction"] == "OUTPUT" and entry["drivers"] != 1:
            problems.append(f"output {port} has {entry['drivers']} drivers")
    if problems:
        fail("\n  ".join(["the areas are not complete:"] + problems[:40]))
    return ports


# ============================================================================
# Annotated abstract
# ============================================================================

# Inputs get the gate area behind them, outputs the diffusion of their
# driver. A diode on either kind of net adds its diffusion area. An input
# that the level leaves unconnected gets no area at all.
def annotate(abstract_path, ports, out_path):
    with open(abstract_path) as file:
        lines = file.read().split("\n")
    written = []
    pin = None
    annotated = set()
    for line in lines:
        written.append(line)
        match = re.match(r"^\s*PIN (\S+)\s*$", line)
        if match:
            pin = match.group(1)
            continue
        if pin is not None and re.match(r"^\s*USE (SIGNAL|CLOCK)\s*;", line):
            if pin not in ports:
                fail(f"pin {pin} of the abstract is not a port of the database")
            entry = ports[pin]
            indent = re.match(r"^(\s*)", line).group(1)
            if entry["direction"] == "INPUT" and not entry["open"]:
                written.append(f"{indent}ANTENNAGATEAREA {entry['gate']:.4f} ;")
            if entry["diff"] > 0:
                written.append(f"{indent}ANTENNADIFFAREA {entry['diff']:.4f} ;")
            annotated.add(pin)
            pin = None
        elif pin is not None and re.match(r"^\s*USE ", line):
            pin = None
    missing = sorted(set(ports) - annotated)
    if missing:
        fail(f"{len(missing)} ports have no signal pin in the abstract, first {missing[0]}")
    with open(out_path, "w") as file:
        file.write("\n".join(written))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--library", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    pins, diodes = read_library(args.library)
    ports = port_areas(args.ports, pins, diodes)
    annotate(args.abstract, ports, args.out)

    with open(args.table, "w") as file:
        file.write(f"{'port':<24} {'dir':<6} {'gates':>6} {'gate um2':>10} {'drivers':>8} {'diodes':>7} {'diff um2':>10}"
                   f"  connected\n")
        for port in sorted(ports):
            entry = ports[port]
            file.write(f"{port:<24} {entry['direction'][:3].lower():<6} {entry['gates']:>6} {entry['gate']:>10.4f} "
                       f"{entry['drivers']:>8} {entry['diodes']:>7} {entry['diff']:>10.4f}"
                       f"  {'no' if entry['open'] else 'yes'}\n")
    unconnected = sorted(port for port, entry in ports.items() if entry["open"])
    if unconnected:
        print(f"antenna: {len(unconnected)} ports connect to nothing inside: {' '.join(unconnected)}")
    print(f"antenna: {len(ports)} pins annotated in {args.out}")


if __name__ == "__main__":
    main()
