#!/usr/bin/env bash
# =============================================================================
# check_xprop.sh
# Four-state reset simulation of egret_cdr in Icarus
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${XPROP_BUILD:-build/checks/xprop}
rtl=${XPROP_RTL:-rtl}
limit=${XPROP_TIMEOUT:-1800}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  test -f "$cells/asap7sc7p5t_$model.v" || fail "no kit cell model $cells/asap7sc7p5t_$model.v"
done

rm -rf "$folder"
mkdir -p "$folder"

# =============================================================================
# Compile
# =============================================================================

# The RTL list of design.json, read from $rtl so that a changed copy can be run
sources=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', sys.argv[1] + '/', 1))
" "$rtl")
for source in $sources; do
  test -f "$source" || fail "no RTL file $source"
done

# Icarus can't run the buffer's concurrent pointer assertions and leaves them
# out. The bench runs them in Verilator.
iverilog -g2012 -gsupported-assertions -s egret_cdr_xprop -I "$rtl" -o "$folder/xprop.vvp" \
  $sources "$rtl/macros/fakeregfile_128x64.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" tests/xprop/egret_cdr_xprop.sv \
  > "$folder/compile.log" 2>&1 \
  || { grep -v "sorry" "$folder/compile.log" | tail -20; fail "iverilog stopped, see $folder/compile.log"; }

# =============================================================================
# Simulate
# =============================================================================

status=0
timeout "$limit" vvp -n "$folder/xprop.vvp" > "$folder/simulation.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  fail "the simulation did not end within $limit s"
fi
grep -E "^(UNKNOWN|GROUP|XPROP)|ACCESS .*(unknown|no apb_pready)" "$folder/simulation.log" || true
if [ "$status" -ne 0 ]; then
  fail "vvp ended with exit code $status, see $folder/simulation.log"
fi
grep -q "^XPROP PASS" "$folder/simulation.log" || fail "see $folder/simulation.log"
