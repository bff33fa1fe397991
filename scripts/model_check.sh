#!/usr/bin/env bash
# =============================================================================
# model_check.sh
# Pin-loop model against a testbench trace of lane 0
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

folder=build/model_check
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$folder"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# The kit's cell models stand in for the clock gate and clock mux cells
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Irtl \
  $rtl rtl/macros/fakeregfile_128x64.sv \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $bench --top-module egret_cdr_tb --Mdir "$folder/obj" -o bench --build-jobs 4 > "$folder/build.log" 2>&1 \
  || { tail -20 "$folder/build.log"; exit 1; }

"$folder/obj/bench" +test=trace +trace +period_ns=0.88889 > "$folder/trace.log"
grep -q "^BENCH PASS" "$folder/trace.log"
python3 scripts/check_trace.py < "$folder/trace.log"
