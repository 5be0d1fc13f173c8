#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# netlists from the arguments, the environment or the routed levels
results=$root/build/%s/results/asap7/%s/base/6_final.v
top_netlist=${1:-${SCAN_TOP_NETLIST:-$(printf "$results" wge_top wge_top)}}
tile_netlist=${2:-${SCAN_TILE_NETLIST:-$(printf "$results" wge_tile wge_tile)}}
dequant_netlist=${3:-${SCAN_DEQUANT_NETLIST:-$(printf "$results" wge_dequant wge_dequant)}}

out=${CHECK_OUT:-$root/build/checks}
work=$out/scan_shift
log=$out/scan_shift.log
mkdir -p "$work" || exit 1
: > "$log"

say() {
  echo "$*" | tee -a "$log"
}

fail() {
  say "scan_shift: FAIL: $*"
  exit 1
}

start=$(date +%s)

# inputs and tools
for tool in yosys verilator make g++ tclsh; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for netlist in "$top_netlist" "$tile_netlist" "$dequant_netlist"; do
  [ -s "$netlist" ] || fail "netlist $netlist missing"
  say "netlist: $netlist"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
sources="$root/tb/models/fakeram7_256x32.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeregfile_128x64.v
  $root/ip/npu_pll/npu_pll.v $root/tb/scan/asap7_icg.v $root/tb/scan/wge_scan.vlt $root/tb/scan/wge_scan_tb.sv"
[ -s "$root/scripts/scan_chains.tcl" ] || fail "$root/scripts/scan_chains.tcl missing"
for file in $sources; do
  [ -s "$file" ] || fail "$file missing"
done

# cell models from the kit's Liberty
: > "$work/cells.ys"
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -s "$liberty/asap7sc7p5t_$group" ] || fail "Liberty $liberty/asap7sc7p5t_$group missing"
    echo "read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$group" >> "$work/cells.ys"
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null 2>&1 || fail "cell models: yosys failed, see $work/cells.log"

# Physical-only cells (tap, fill, decap) have no function and no pins, so they get empty modules.
cat "$top_netlist" "$tile_netlist" "$dequant_netlist" \
  | awk '/^ [A-Za-z_][A-Za-z0-9_]* / && $1 !~ /^(wire|input|output|inout|assign|module|endmodule)$/ {print $1}' \
  | sort -u > "$work/masters.txt"
{
  grep -oE '^module [A-Za-z0-9_]+' "$work/cells.v" | awk '{print $2}'
  grep -oE 'ICG_MODEL\([A-Za-z0-9_]+\)' "$root/tb/scan/asap7_icg.v" | sed 's/ICG_MODEL(//; s/)//'
  printf '%s\n' wge_tile wge_dequant npu_pll fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
} | sort -u > "$work/modelled.txt"
: > "$work/physical.v"
for master in $(comm -23 "$work/masters.txt" "$work/modelled.txt"); do
  used=$(cat "$top_netlist" "$tile_netlist" "$dequant_netlist" | grep -cE "^ $master ")
  bare=$(cat "$top_netlist" "$tile_netlist" "$dequant_netlist" | grep -cE "^ $master .*\(\);")
  [ "$used" = "$bare" ] || fail "no simulation model for $master"
  echo "module $master; endmodule" >> "$work/physical.v"
done

# scan flops of every chain, traced in the stitched netlists
tclsh "$root/scripts/scan_chains.tcl" "$top_netlist" "$tile_netlist" "$dequant_netlist" "$work/chains.txt" \
  "$work/chain_order.txt" > "$work/chains.log" 2>&1
chains_status=$?
tee -a "$log" < "$work/chains.log"
[ $chains_status = 0 ] || fail "chain trace, see $work/chains.log"

# The partitions are verilated as separate blocks and the C++ is built without optimization, because
# the build takes far longer than the run.
rm -rf "$work/obj"
verilator --binary --timing --hierarchical -j 2 --timescale 1ns/1ps --top-module wge_scan_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "$work/cells.v" "$work/physical.v" $sources \
  "$dequant_netlist" "$tile_netlist" "$top_netlist" > "$work/build.log" 2>&1 \
  || fail "verilator build failed, see $work/build.log"
built=$(date +%s)
say "build: $((built - start)) s"

# Three runs that start with every register and memory bit at 0, at 1 and at random: a bit that
# differs between them depends on state that neither the load nor a pin sets, which a four-state
# simulation would show as X.
for run in 0 1 2; do
  timeout 1800 "$work/obj/Vwge_scan_tb" +chains="$work/chains.txt" +dump="$work/unload_$run.txt" \
    +verilator+rand+reset+$run +verilator+seed+7 > "$work/run_$run.log" 2>&1 &
done
wait
finished=$(date +%s)
say "simulation: $((finished - built)) s for three runs"

status=0
sed -n '/^chain /,/^PLL clamp/p' "$work/run_0.log" | grep -v '^FAIL\|^PLL clamp' | tee -a "$log"
for run in 0 1 2; do
  grep '^FAIL' "$work/run_$run.log" | sed "s/^/run $run: /" | tee -a "$log"
  grep -q '^PASS:' "$work/run_$run.log" || status=1
done
grep '^PLL clamp' "$work/run_0.log" | tee -a "$log"

# Start-state dependence. A captured bit from SRAM read data is unknown, because the load does
# not set the SRAM contents, so the tester masks it and it is counted apart.
awk -v order="$work/chain_order.txt" '
  BEGIN {
    while ((status = (getline line < order)) > 0) {
      split(line, field, " ")
      from_memory[field[1] " " field[2]] = field[4]
    }
    if (status < 0) {
      print "FAIL: cannot read " order
      bad = 1
    }
  }
  FNR == NR { length_of[$1] = $2; bits[$1] = $3; power_up[$1] = $4; next }
  {
    if ($2 != length_of[$1]) {
      printf "FAIL: chain %d is %d long in %s and %d in the first run\n", $1, $2, FILENAME, length_of[$1]
      bad = 1
    }
    for (k = 1; k <= length($4); k++)
      if (substr($4, k, 1) != substr(power_up[$1], k, 1))
        random_start[$1]++
    for (k = 1; k <= length($3); k++)
      if (substr($3, k, 1) != substr(bits[$1], k, 1))
        unknown[$1 " " k] = 1
  }
  END {
    for (key in unknown) {
      split(key, field, " ")
      position = length_of[field[1]] - field[2] + 1
      if (from_memory[field[1] " " position] == 1)
        masked_bits[field[1]]++
      else
        unknown_bits[field[1]]++
    }
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in length_of)) {
        printf "FAIL: chain %d: no unloaded data\n", chain
        bad = 1
      }
      if (masked_bits[chain])
        printf "chain %d: %d captured bits from SRAM read data depend on the start state (masked)\n", chain, masked_bits[chain]
      if (unknown_bits[chain]) {
        printf "FAIL: chain %d: %d unloaded bits depend on the start state (X)\n", chain, unknown_bits[chain]
        bad = 1
      }
      if (length_of[chain] && !random_start[chain]) {
        printf "FAIL: chain %d: same power-up contents in every run, so X was not measured\n", chain
        bad = 1
      }
    }
    if (!bad) print "unloaded bits that depend on the start state, SRAM read data aside: 0"
    exit bad
  }' "$work/unload_0.txt" "$work/unload_1.txt" "$work/unload_2.txt" 2>&1 | tee -a "$log"
[ "${PIPESTATUS[0]}" = 0 ] || status=1

if [ $status != 0 ]; then
  fail "see $work/run_*.log ($(( $(date +%s) - start )) s)"
fi
say "scan_shift: PASS ($(( $(date +%s) - start )) s)"
