#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
out=${HANDOFF_OUT:-build/handoff}
results() {
  echo build/$1/results/asap7/$1/base
}

# Views are taken as sign-off read them, so every level must have been
# signed off on the results that are still in build/.
for level in wge_tile wge_dequant wge_top; do
  if [ ! -f build/signoff/$level/report.json ]; then
    echo "handoff: build/signoff/$level/report.json is missing, run make signoff first" >&2
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/npu_pll"

# levels
for level in wge_tile wge_dequant wge_top; do
  from=$(results $level)
  mkdir -p "$out/$level"
  cp "$from/6_final.gds" "$out/$level/$level.gds"
  cp "$from/6_final.v" "$out/$level/$level.v"
  cp "$from/6_final.spef" "$out/$level/$level.spef"
  cp "$from/$level.lef" "$from/${level}_ss.lib" "$from/${level}_tt.lib" "$from/${level}_ff.lib" "$out/$level"
  cp constraints/$level.func.sdc constraints/$level.shift.sdc "$out/$level"
  # The constraints as sign-off's timer read them, for each mode and corner
  # (its write_sdc, times in ns): the port budgets' reference pins and
  # values resolved, so that they need none of sign-off's helpers.
  for mode in func shift; do
    for corner in SS TT FF; do
      resolved=build/signoff/$level/timing/$mode/$corner/effective.sdc
      if [ ! -f "$resolved" ]; then
        echo "handoff: $resolved is missing" >&2
        exit 1
      fi
      cp "$resolved" "$out/$level/$level.$mode.$(echo $corner | tr A-Z a-z).resolved.sdc"
    done
  done
done

# pll
cp ip/npu_pll/npu_pll.lef ip/npu_pll/npu_pll_ss.lib ip/npu_pll/npu_pll_tt.lib ip/npu_pll/npu_pll_ff.lib \
  ip/npu_pll/npu_pll.v "$out/npu_pll"
python3 scripts/handoff_sdc.py pll "$out"

# clk_out insertion, one session for each corner
flow_libraries() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/wge_top/config.mk "print-$1" 2>/dev/null |
    sed -n "s/^$1: //p"
}
srams="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
work=build/checks/clk_out
rm -rf "$work"
mkdir -p "$work"
odb=$(results wge_top)/6_final.odb
for corner in SS TT FF; do
  case $corner in
    SS) cells=$(flow_libraries WC_NLDM_LIB_FILES) ;;
    TT) cells=$(flow_libraries TC_NLDM_LIB_FILES) ;;
    FF) cells=$(flow_libraries BC_NLDM_LIB_FILES) ;;
  esac
  view=$(echo $corner | tr A-Z a-z)
  if [ -z "$cells" ]; then
    echo "handoff: the flow names no cell libraries for $corner" >&2
    exit 1
  fi
  HANDOFF_CORNER=$corner HANDOFF_ODB=$odb HANDOFF_SPEF=$out/wge_top/wge_top.spef \
    HANDOFF_SDC=$out/wge_top/wge_top.func.sdc HANDOFF_ROW=$work/$corner.row \
    HANDOFF_LIBS="$cells $out/npu_pll/npu_pll_$view.lib $out/wge_tile/wge_tile_$view.lib \
      $out/wge_dequant/wge_dequant_$view.lib $srams" \
    timeout "${HANDOFF_TIMEOUT:-1800}" openroad -no_init -no_splash -threads 2 -exit scripts/clock_out_delay.tcl \
    > "$work/$corner.log" 2>&1 || {
      echo "handoff: the clk_out session at $corner failed ($work/$corner.log)" >&2
      tail -n 5 "$work/$corner.log" >&2
      exit 1
    }
done
{
  echo "corner,clk_out_ps,clk_out_early_ps,clk_out_late_ps,core_clk_mean_arrival_ps,neighbour_arrival_ps"
  for corner in SS TT FF; do
    cut -d, -f1-6 "$work/$corner.row"
  done
} > "$out/wge_top/clk_out_delay.csv"
{
  echo "# inputs of clk_out_delay.csv, one OpenROAD session for each corner (scripts/clock_out_delay.tcl)"
  sha256sum "$odb"
  (cd "$out" && sha256sum wge_top/wge_top.spef wge_top/wge_top.func.sdc)
} > "$out/wge_top/clk_out_delay.inputs"
python3 scripts/handoff_sdc.py interface "$out"

cd "$out"
find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
echo "handoff: $(wc -l < manifest.sha256) files in $out"
