#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : scan chain flush of one level's gate netlist
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp

# exit 1 when the check fails, 2 when it cannot run
fail() {
  echo "scan_flush: FAIL: $*" >&2
  exit 1
}

broken() {
  echo "scan_flush: CANNOT RUN: $*" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

level=${1:-}
netlist=${2:-}
partition=${3:-}

case "$level" in
  tcc_quadrant) [ -n "$netlist" ] || broken "no netlist given" ;;
  hoheria_tcc)  [ -n "$netlist" ] && [ -n "$partition" ] || broken "top and partition netlists are both needed" ;;
  *)            broken "usage: scan_flush.sh tcc_quadrant|hoheria_tcc <netlist> [<partition netlist>]" ;;
esac

check_dir=${CHECK_DIR:-$root/build/checks}
work=$check_dir/scan_$level
summary=$check_dir/scan_flush_$level.txt
run_limit=${SCAN_RUN_SECONDS:-3600}
bound=${SCAN_BOUND:-20000}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout sed grep; do
  command -v "$tool" >/dev/null || broken "$tool not found"
done

cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=(
  "$root/rtl/tcc_pkg.sv"
  "$root/tb/scan/scan_flush.sv"
  "$root/tb/scan/${level}_scan_tb.sv"
)

for file in "$netlist" ${partition:+"$partition"} "$cells" "$primitives" "${sram[@]}" "${bench[@]}"; do
  [ -s "$file" ] || broken "missing or empty $file"
done

rm -rf "$work" "$summary"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's flip-flops switch Q in zero time, so a flop late on the clock
# tree can capture its neighbour's new value and a bit is lost. Every Q and
# Q_N is given 0.1 ns here, which is longer than any zero-delay tree.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells" > "$work/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_q_delay.v" || true)
[ "$delayed" -gt 0 ] || broken "no flip-flop output found to delay in $cells"

# ----------------------------------------------------------------------------
# Flip-flops in the netlists
# ----------------------------------------------------------------------------

flop_pattern='^[[:space:]]*sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_[0-9]+[[:space:]]'

count_flops() {
  grep -cE "$flop_pattern" "$1" || true
}

flops=$(count_flops "$netlist")
if [ "$level" = hoheria_tcc ]; then
  instances=$(grep -cE '^[[:space:]]*tcc_quadrant[[:space:]]' "$netlist" || true)
  [ "$instances" -eq 4 ] || fail "$netlist holds $instances partition instances, 4 expected"
  grep -qE '^module tcc_quadrant[[:space:](]' "$partition" || broken "$partition does not define tcc_quadrant"
  flops=$((flops + instances * $(count_flops "$partition")))
fi
[ "$flops" -gt 0 ] || broken "no flip-flops found in $netlist"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

echo "scan_flush: $level, $flops flip-flops, netlist $netlist${partition:+ with $partition}"

# The kit's models use ifnone on edge paths, which Icarus reports and skips.
if ! iverilog -g2012 -DFUNCTIONAL -s "${level}_scan_tb" -o "$work/flush.vvp" \
       "${bench[@]}" "$netlist" ${partition:+"$partition"} \
       "$work/sg13g2_stdcell_q_delay.v" "$primitives" "${sram[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20 >&2
  broken "compile failed, see $work/compile.log"
fi

status=0
timeout "$run_limit" vvp -n "$work/flush.vvp" \
  +level="$level" +netlist="$netlist" +flops="$flops" +bound="$bound" +summary="$summary" \
  > "$work/flush.log" 2>&1 || status=$?

grep '^scan_flush:' "$work/flush.log" || true
[ "$status" -ne 124 ] || broken "simulation stopped after $run_limit s"
[ "$status" -eq 0 ] || broken "simulation exited with $status, see $work/flush.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict=$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$work/flush.log" || true)
[ -n "$verdict" ] || broken "no verdict in $work/flush.log"
echo "$verdict"
[ -s "$summary" ] || broken "summary $summary was not written"
grep -qx 'result       PASS' "$summary" || fail "$level, see $summary"
case "$verdict" in
  "SCAN FLUSH PASS $level:"*) ;;
  *) fail "$level, see $work/flush.log" ;;
esac
