#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECK_OUT:-$root/build/checks}
work=$out/four_state
log=$out/four_state.log
mkdir -p "$work" || exit 1
: > "$log"

say() {
  echo "$*" | tee -a "$log"
}

fail() {
  say "four_state: FAIL: $*"
  exit 1
}

start=$(date +%s)

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"

# sources: the design's list with the PLL model in place of its port-only view
python3 - "$root/design.json" > "$work/design_files.txt" <<'EOF' || fail "cannot read the file list of design.json"
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.startswith("ip/npu_pll/"):
        print(name)
EOF
sources=()
while read -r name; do
  sources+=("$root/$name")
done < "$work/design_files.txt"
sources+=("$root/ip/npu_pll/npu_pll.v" "$root/tb/models/fakeram7_256x32.v" "$root/tb/models/fakeram_256x64.v"
          "$root/tb/models/fakeregfile_128x64.v" "$root/tb/scan/asap7_icg.v")

# A file given as an argument replaces the listed source of the same name, or is added.
for replacement in "$@"; do
  [ -s "$replacement" ] || fail "$replacement missing"
  replaced=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$(realpath "$replacement")
      replaced=1
    fi
  done
  [ $replaced = 1 ] || sources+=("$(realpath "$replacement")")
  say "source: $(realpath "$replacement")"
done
for file in "${sources[@]}" "$root/tb/four_state/wge_four_state_tb.sv"; do
  [ -s "$file" ] || fail "$file missing"
done

# The RTL instantiates a few kit cells, modelled from the kit's Liberty.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
: > "$work/cells.ys"
for group in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz \
             SEQ_RVT_TT_nldm_220123.lib; do
  [ -s "$liberty/asap7sc7p5t_$group" ] || fail "Liberty $liberty/asap7sc7p5t_$group missing"
  echo "read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$group" >> "$work/cells.ys"
done
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null 2>&1 || fail "cell models: yosys failed, see $work/cells.log"

# compile
iverilog -g2012 -s wge_four_state_tb -o "$work/four_state.vvp" "${sources[@]}" "$work/cells.v" \
  "$root/tb/four_state/wge_four_state_tb.sv" > "$work/compile.log" 2>&1
if [ $? != 0 ]; then
  grep -E ': (error|sorry):' "$work/compile.log" | sort -u | tee -a "$log"
  fail "iverilog could not compile the sources, see $work/compile.log"
fi

# run
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
ran=$?
sed -n '/^unknown control outputs/,$p' "$work/run.log" | tee -a "$log"
grep '^FAIL' "$work/run.log" | grep -v '^FAIL: [0-9]* failures' | tee -a "$log"
[ $ran = 0 ] || fail "vvp ended with status $ran, see $work/run.log"
grep -q '^PASS:' "$work/run.log" || fail "see $work/run.log ($(( $(date +%s) - start )) s)"
say "four_state: PASS ($(( $(date +%s) - start )) s)"
