#!/usr/bin/env python3
"""Finds the traffic window of the testbench's workload run and checks it.

Builds the RTL of hoheria_tcc, the reference model and the testbench with
Verilator, binds scripts/power_window/power_window_probe.sv into the top, and
runs the workload run exactly as the sign-off configuration names it (its
plusargs, then +period_ns of core_clk). The probe prints the time at which
the first crossing's valid rises at the south ports and the time at which
the last frame's valid falls at the north ports.

  power_window.py BUILD_DIR            prints the window
  power_window.py BUILD_DIR --check    also fails unless the [power] window
                                       of both sign-off configurations is
                                       the one found, to the picosecond

Exit 1 when the run fails, when either event is missing, when the frame
count is not the run's crossing count, or when --check finds a difference.
"""
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "scripts", "power_window", "power_window_probe.sv")
CONFIGS = ["signoff/tcc_quadrant.toml", "signoff/hoheria_tcc.toml", "signoff/hoheria_tcc_eco.toml"]


def fail(message):
    print(f"power_window: FAIL: {message}")
    sys.exit(1)


def load_config(name):
    """A sign-off configuration with the tables of the files it includes."""
    config = tomllib.load(open(os.path.join(ROOT, name), "rb"))
    included = config.pop("include", None)
    if included is None:
        return config
    merged = load_config(included)
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def main():
    if len(sys.argv) < 2:
        fail("usage: power_window.py BUILD_DIR [--check] [PLUSARG ...]")
    build = os.path.abspath(sys.argv[1])
    check = "--check" in sys.argv[2:]
    extra = [a for a in sys.argv[2:] if a.startswith("+")]
    design = json.load(open(os.path.join(ROOT, "designs", "hoheria_tcc.json")))
    top_cfg = load_config("signoff/hoheria_tcc.toml")
    workload = top_cfg.get("power", {}).get("workload")
    if workload is None:
        workload = next(p for p in design["bench"]["plusargs"] if "workload" in p)
    core = next(c for c in design["clocks"] if c["port"] == "core_clk")
    plusargs = workload.split() + extra + [f"+period_ns={core['period_ns']}"]
    os.makedirs(build, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v"),
              os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files = models + [os.path.join(ROOT, f) for f in design["files"] + design["bench"]["files"]] + [PROBE]
    cmd = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
           "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", design["bench"]["top"],
           "--Mdir", os.path.join(build, "obj"), "-o", "bench", "-j", "4"] + files
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator build failed, see {build}/build.log")
    run = subprocess.run([os.path.join(build, "obj", "bench")] + plusargs, cwd=ROOT,
                         capture_output=True, text=True)
    open(os.path.join(build, "run.log"), "w").write(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "BENCH PASS" not in lines:
        fail(f"workload run did not pass, see {build}/run.log")
    found = {}
    for line in lines:
        m = re.match(r"POWER_WINDOW (\S+) (\S+)$", line)
        if m:
            found[m.group(1)] = float(m.group(2))
    first = found.get("first_crossing_valid_ns", -1.0)
    last = found.get("last_frame_valid_end_ns", -1.0)
    frames = int(found.get("frames", 0))
    checked = [int(m.group(1)) for m in (re.match(r"(\d+) frames checked", l) for l in lines) if m]
    if first < 0.0 or last < 0.0:
        fail(f"no crossing valid or no frame valid in the run (first {first}, last {last})")
    if not checked or frames != checked[-1]:
        fail(f"probe saw {frames} frames, the bench checked {checked}")
    if last <= first:
        fail(f"window ends at {last} ns, before it starts at {first} ns")
    print(f"workload run: {' '.join(plusargs)}")
    print(f"from_ns = {first:.3f}   (first crossing's valid rises at the south ports)")
    print(f"to_ns   = {last:.3f}   (last frame's valid falls at the north ports)")
    print(f"window  = {last - first:.3f} ns, {frames} frames")
    if check:
        bad = 0
        for name in CONFIGS:
            power = load_config(name).get("power", {})
            got = (power.get("from_ns"), power.get("to_ns"))
            if not all(isinstance(v, (int, float)) for v in got) or \
               abs(got[0] - first) > 0.0005 or abs(got[1] - last) > 0.0005:
                print(f"{name}: [power] window {got}, found ({first:.3f}, {last:.3f})")
                bad += 1
            else:
                print(f"{name}: [power] window {got} matches")
        if bad:
            fail(f"{bad} configuration(s) differ from the run")
    print("power_window: PASS")


if __name__ == "__main__":
    main()
