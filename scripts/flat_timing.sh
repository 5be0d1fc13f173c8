#!/bin/sh
set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
check_out=${CHECK_OUT:-build/checks}
out=$check_out/flat_timing
mkdir -p "$out" || exit 1
rm -f "$out"/summary.txt "$out"/*.rows "$out"/*.coverage "$out"/*.rpt "$out"/*.log "$out"/*.status

# cell libraries as the flow reads them
flow_libraries() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/wge_top/config.mk "print-$1" 2>/dev/null |
    sed -n "s/^$1: //p"
}
ss_libraries=${FLAT_SS_CELL_LIBS:-$(flow_libraries WC_NLDM_LIB_FILES)}
ff_libraries=${FLAT_FF_CELL_LIBS:-$(flow_libraries BC_NLDM_LIB_FILES)}

# The top's constraints scale the neighbours' tree by the corner that
# SIGNOFF_CORNER names, as in a signoff session of one corner.
session() {
  case $2 in
    SS) libraries=$ss_libraries ;;
    FF) libraries=$ff_libraries ;;
  esac
  SIGNOFF_CORNER=$2 FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_CELL_LIBS=$libraries CHECK_OUT=$check_out \
    timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
    > "$out/$1.$2.log" 2>&1
  echo $? > "$out/$1.$2.status"
}

# one session for each mode and corner, FLAT_JOBS at a time
running=0
for mode in func shift; do
  for corner in SS FF; do
    session $mode $corner &
    running=$((running + 1))
    if [ $running -ge "${FLAT_JOBS:-2}" ]; then
      wait
      running=0
    fi
  done
done
wait

# report
report=$check_out/flat_timing.rpt
result=PASS
for mode in func shift; do
  for corner in SS FF; do
    [ "$(cat "$out/$mode.$corner.status" 2>/dev/null)" = 0 ] || result=FAIL
  done
done
summary=$out/summary.txt
{
  echo "Flat timing of wge_top across both levels (times in ps)"
  echo
  printf '%-6s %-6s %-6s %10s %14s %10s   %s\n' mode corner check WNS TNS violating parasitics
  for mode in func shift; do
    for corner in SS FF; do
      if [ -s "$out/$mode.$corner.rows" ]; then
        cat "$out/$mode.$corner.rows"
      else
        printf '%-6s %-6s no result (%s)\n' $mode $corner "$out/$mode.$corner.log"
      fi
    done
  done
  echo
  echo "Clock sinks without an arrival of the mode's clocks"
  echo
  printf '%-6s %-6s %-18s %9s %11s %9s %11s\n' mode corner clocks registers unclocked gates unclocked
  for mode in func shift; do
    for corner in SS FF; do
      if [ -s "$out/$mode.$corner.coverage" ]; then
        cat "$out/$mode.$corner.coverage"
      else
        printf '%-6s %-6s no result (%s)\n' $mode $corner "$out/$mode.$corner.log"
      fi
    done
  done
  echo
  for mode in func shift; do
    for corner in SS FF; do
      verdict=$(grep -m 1 -E '^  (PASS|FAIL)' "$out/$mode.$corner.rpt" 2>/dev/null | sed 's/^ *//')
      status=$(cat "$out/$mode.$corner.status" 2>/dev/null || echo none)
      echo "$mode $corner: ${verdict:-FAIL: the session ended with status $status}"
    done
  done
} > "$summary"

{
  cat "$summary"
  for mode in func shift; do
    for corner in SS FF; do
      echo
      if [ -s "$out/$mode.$corner.rpt" ]; then
        cat "$out/$mode.$corner.rpt"
      else
        echo "$mode $corner"
        echo "  FAIL: the session ended with status $(cat "$out/$mode.$corner.status" 2>/dev/null || echo none)"
        tail -n 5 "$out/$mode.$corner.log" | sed 's/^/    /'
      fi
    done
  done
  echo
  echo "flat_timing: $result"
} > "$report"

cat "$summary"
echo "flat_timing: $result ($report)"
[ $result = PASS ]
