#!/bin/bash
# ============================================================================
# run.sh : metal-only change on a copy of the routed top
# ============================================================================

# usage: run.sh ROUTED_TOP.odb OUT_DIR, with FLOW_DIR (the release's
# checkout) and THREADS set
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
input=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out/logs"
export ECO_INPUT=$input ECO_OUT=$out FLOW_LIB=$FLOW_DIR/flow/lib TMPDIR=/tmp ECO_ROUTE_ITERATIONS=20
export ECO_LIBERTY=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
session() {
  local name=$1
  shift
  openroad -no_init -no_splash -exit -threads "$THREADS" -log "$out/logs/$name.log" "$@" > /dev/null
}

# ============================================================================
# Change, route, splice
# ============================================================================

session metal_eco "$here/metal_eco.tcl"
session metal_eco_route "$here/metal_eco_route.tcl"
session metal_eco_splice "$here/metal_eco_splice.tcl"

# ============================================================================
# Wires against the original
# ============================================================================

DUMP_DATABASE=$input DUMP_OUT=$out/before.dump session dump_before "$here/wire_dump.tcl"
DUMP_DATABASE=$out/metal_eco.odb DUMP_OUT=$out/after.dump session dump_after "$here/wire_dump.tcl"
tclsh "$here/wire_compare.tcl" "$out/before.dump" "$out/after.dump" "$out/changed_nets.txt" | tee "$out/logs/wire_compare.log"

# ============================================================================
# Timing
# ============================================================================

"$here/timing.sh" "$out/metal_eco.odb" eco
