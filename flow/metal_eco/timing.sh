#!/bin/bash
# ============================================================================
# timing.sh : extraction and the ECO check, one corner and mode a session
# ============================================================================

# usage: timing.sh DATABASE TAG, with FLOW_DIR (the release's checkout)
set -euo pipefail
database=$1
tag=$2
here=$(cd "$(dirname "$0")" && pwd)
work=$(dirname "$here")/timing
mkdir -p "$work" "$work/logs"
cells=/opt/orfs/flow/platforms/ihp-sg13g2/lib
views=$(dirname "$here")/t37/quadrant_views
libs_slow="$cells/sg13g2_stdcell_slow_1p08V_125C.lib $views/tcc_quadrant_slow.lib"
libs_fast="$cells/sg13g2_stdcell_fast_1p32V_m40C.lib $views/tcc_quadrant_fast.lib"

# ============================================================================
# Extraction
# ============================================================================

env EXTRACT_DATABASE="$database" EXTRACT_RULES=/opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules \
  EXTRACT_OUT="$work/$tag" TMPDIR=/tmp \
  openroad -no_init -no_splash -exit -threads 1 -log "$work/logs/${tag}_extract.log" \
  "$here/metal_eco_extract.tcl" > /dev/null

# ============================================================================
# Check
# ============================================================================

# The check of the ECO round, with no mend: a metal-only change cannot
# add the delay cells that a mend would.
check() {
  local corner=$1 mode=$2
  shift 2
  local libs=libs_$corner
  env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_DATABASE="$database" \
    CHECK_SPEF="$work/${tag}_$corner.spef" CHECK_LIBS="${!libs}" \
    CHECK_SDC="$FLOW_DIR/constraints/hoheria_tcc.sdc" CHECK_OUT="$work/${tag}_${corner}_$mode.txt" "$@" \
    openroad -no_init -no_splash -exit -threads 1 \
      -log "$work/logs/${tag}_${corner}_$mode.log" "$FLOW_DIR/flow/hoheria_tcc/eco_check.tcl" > /dev/null
}
check fast func &
check fast shift &
check slow shift &
wait
status=0
check slow func CHECK_JUDGE=1 CHECK_ROUND=2 CHECK_MEND="$work/${tag}_unmended.txt" \
  CHECK_FAST="$work/${tag}_fast_func.txt $work/${tag}_fast_shift.txt" || status=$?
grep -h "^eco_check" "$work"/logs/${tag}_*_*.log
echo "timing: $tag check exit $status"
exit $status
