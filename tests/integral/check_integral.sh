#!/usr/bin/env bash
# =============================================================================
# check_integral.sh
# Bench runs with the integral check bound into every pin
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

folder=${INTEGRAL_CHECK_BUILD:-build/checks/integral}
rtl=${INTEGRAL_CHECK_RTL:-rtl}
limit=${INTEGRAL_CHECK_TIMEOUT:-600}
runs=${INTEGRAL_CHECK_RUNS:-"stress workload"}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "INTEGRAL CHECK FAIL: $*"
  exit 1
}

for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for model in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  test -f "$cells/asap7sc7p5t_$model.v" || fail "no kit cell model $cells/asap7sc7p5t_$model.v"
done

rm -rf "$folder"
mkdir -p "$folder"

# =============================================================================
# Build
# =============================================================================

# The RTL list of design.json, read from $rtl so that a changed copy can be run
sources=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', sys.argv[1] + '/', 1))
" "$rtl")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
for source in $sources $bench; do
  test -f "$source" || fail "no source file $source"
done

# The C++ is built without optimization. The build then takes under a minute
# instead of three, and the two runs about 30 s instead of 4.
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -CFLAGS -O0 -I"$rtl" -Itb \
  $sources "$rtl/macros/fakeregfile_128x64.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" $bench tests/integral/egret_integral_check.sv \
  --top-module egret_cdr_tb --Mdir "$folder/obj" -o bench --build-jobs 2 > "$folder/build.log" 2>&1 \
  || { tail -20 "$folder/build.log"; fail "verilator stopped, see $folder/build.log"; }

# =============================================================================
# Runs
# =============================================================================

total_checks=0
total_moved=0
total_lowest=0
total_highest=0
for run in $runs; do
  log="$folder/$run.log"
  status=0
  timeout "$limit" "$folder/obj/bench" +test=$run +period_ns=0.88889 > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    fail "run $run did not end within $limit s"
  fi
  grep -E "^(BENCH|INTEGRAL)|%Error" "$log" | head -5 || true
  if [ "$status" -ne 0 ]; then
    fail "run $run ended with exit code $status, see $log"
  fi
  if grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    fail "run $run, see $log"
  fi
  grep -q "^BENCH PASS" "$log" || fail "run $run: no BENCH PASS in $log"
  line=$(grep "^INTEGRAL checks" "$log") || fail "run $run: no INTEGRAL line in $log"
  read -r _ _ checks _ moved _ lowest _ highest <<< "$line"
  test "$checks" -gt 0 && test "$moved" -gt 0 || fail "run $run: $line"
  total_checks=$((total_checks + checks))
  total_moved=$((total_moved + moved))
  total_lowest=$((total_lowest + lowest))
  total_highest=$((total_highest + highest))
done

# The stress run drives every pin 0 integral to both ends of its range
if [ "$total_lowest" -eq 0 ] || [ "$total_highest" -eq 0 ]; then
  fail "no run saturated the integral at both ends (lowest $total_lowest, highest $total_highest)"
fi
echo "INTEGRAL PASS: $total_checks pin edges checked, $total_moved with a step, $total_lowest at -32768, $total_highest at 32767"
