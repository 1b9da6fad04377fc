#!/usr/bin/env bash
# ============================================================================
# lanes_check.sh : lint and short bench runs at LANES 3 and 5
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/lanes
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=/tmp

fail() {
  echo "lanes_check: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/models/sg13g2_slgcp_1.v"
)
bench=("$root/model/tcc_model.sv" "$root/tb/hoheria_tcc_tb.sv")

# RTL in the order of the design description, the package first
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.endswith("tcc_pkg.sv"):
        print(name)
' "$root/designs/hoheria_tcc.json")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files listed in designs/hoheria_tcc.json"

for file in "${models[@]}" "${bench[@]}" "$root/rtl/tcc_pkg.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
for file in "${rtl[@]}"; do
  [ -f "$root/$file" ] || fail "missing $root/$file"
done

# ----------------------------------------------------------------------------
# One size at a time
# ----------------------------------------------------------------------------

runs=("+test=extremes" "+test=axi" "+test=workload +crossings=40")

cd "$root"
for lanes in 3 5; do
  dir=$work/lanes$lanes
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "== LANES = $lanes"

  sed -E "s/(parameter int LANES = )[0-9]+;/\1$lanes;/" rtl/tcc_pkg.sv > "$dir/tcc_pkg.sv"
  grep -q "parameter int LANES = $lanes;" "$dir/tcc_pkg.sv" || fail "could not set LANES in the package copy"

  # kit and bench models are not linted, only the design
  cat > "$dir/waivers.vlt" <<EOF
\`verilator_config
lint_off -file "$sram/*"
lint_off -file "$root/tb/models/*"
EOF

  verilator --lint-only --timescale 1ns/1ps -DFUNCTIONAL --top-module hoheria_tcc \
    "$dir/waivers.vlt" "$dir/tcc_pkg.sv" "${rtl[@]}" "${models[@]}" > "$dir/lint.log" 2>&1 \
    || { cat "$dir/lint.log"; fail "lint failed at LANES = $lanes"; }
  echo "lint clean"

  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module hoheria_tcc_tb --Mdir "$dir/obj" -o bench \
    "$dir/tcc_pkg.sv" "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; fail "bench build failed at LANES = $lanes"; }

  for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    log=$dir/run_$name.log
    # shellcheck disable=SC2086
    timeout 600 "$dir/obj/bench" $args +period_ns=8.333 > "$log" 2>&1 || true
    verdict=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
      grep -m5 "ERROR\|%Error" "$log" || tail -5 "$log"
      fail "$args failed at LANES = $lanes, see $log"
    fi
    echo "$args: BENCH PASS"
  done
done

echo "lanes_check: LANES 3 and 5 pass"
