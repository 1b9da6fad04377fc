#!/bin/bash
# ============================================================================
# eco_round.sh : top ECO round, its check and up to two mends
# ============================================================================

# usage: eco_round.sh, with ECO_ORFS (the flow's make command), ECO_RESULTS,
# ECO_LOGS, ECO_LIBS_slow, ECO_LIBS_fast, ECO_SDC and ECO_THREADS set
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
orfs() { eval "$ECO_ORFS" "$@"; }
results=$ECO_RESULTS
mkdir -p "$results/eco" "$ECO_LOGS"

# ============================================================================
# Round
# ============================================================================

rm -f "$results/5_route.odb" "$results"/eco/*.spef "$results"/eco/check_* "$results"/eco/mend_*
orfs run RUN_SCRIPT="$here/eco_extract.tcl" RUN_LOG_NAME_STEM=5_4_extract
orfs run RUN_SCRIPT="$here/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco
test -s "$results/5_route.odb" || { echo "eco: 5_route.odb was not written, see the log 5_4_eco.log"; exit 1; }

# ============================================================================
# Check and mend
# ============================================================================

# The round's result is extracted again and timed one corner and mode to a
# session, as sign-off times it. What misses is mended and checked again;
# after the second mend a miss stops the flow.
check() {
  local corner=$1 mode=$2 round=$3
  shift 3
  env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_DATABASE="$results/5_route.odb" \
    CHECK_SPEF="$results/eco/check_$corner.spef" CHECK_LIBS="$(eval echo \$ECO_LIBS_$corner)" \
    CHECK_SDC="$ECO_SDC" CHECK_OUT="$results/eco/check_${round}_${corner}_$mode.txt" "$@" \
    openroad -no_init -no_splash -exit -threads "$ECO_THREADS" \
      -log "$ECO_LOGS/5_5_check_${round}_${corner}_$mode.log" "$here/eco_check.tcl" > /dev/null
}

for round in 0 1 2; do
  ECO_EXTRACT_INPUT=5_route.odb ECO_EXTRACT_TAG=check \
    orfs run RUN_SCRIPT="$here/eco_extract.tcl" RUN_LOG_NAME_STEM=5_5_extract_$round
  check fast func $round
  check fast shift $round
  status=0
  check slow func $round CHECK_JUDGE=1 CHECK_ROUND=$round CHECK_MEND="$results/eco/mend_$round.txt" \
    CHECK_FAST="$results/eco/check_${round}_fast_func.txt $results/eco/check_${round}_fast_shift.txt" || status=$?
  grep -h "^eco_check" "$ECO_LOGS"/5_5_check_${round}_*.log || true
  case $status in
    0) echo "eco: the check of round $round passed"; exit 0 ;;
    3) if [ "$round" = 2 ]; then
         echo "eco: still missed after two mends:"; cat "$results/eco/mend_$round.txt"; exit 1
       fi
       ECO_MEND="$results/eco/mend_$round.txt" ECO_MEND_ROUND=$round \
         orfs run RUN_SCRIPT="$here/eco.tcl" RUN_LOG_NAME_STEM=5_6_mend_$round ;;
    *) echo "eco: the check of round $round failed, see 5_5_check_${round}_slow_func.log"; exit 1 ;;
  esac
done
