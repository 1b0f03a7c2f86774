#!/bin/bash
# Row time over many busy halftone bands: the testbench's halftone run, built with Verilator into
# build/row_time. Run from the repository root. It fails when a band decodes wrong or a 16,384-pixel
# row takes more than 8,600 cycles.
set -euo pipefail
out=build/row_time
rm -rf "$out"
mkdir -p "$out"
source tests/sram_models.sh
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# The design's evaluation comes out as one C++ file of about 23 MB, which gcc took over 20 minutes to
# compile at -O1 and 5 at -O0
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  --top-module upwell_grd_tb -Mdir "$out/obj" -o upwell_grd_tb \
  "${sram_models[@]}" tests/row_time/sg13g2_slgcp_1.sv "${design[@]}" tb/upwell_grd_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/upwell_grd_tb" +test=halftone +period_ns=10 > "$out/halftone.log" 2>&1 || true
grep -E '^(case|row over|row_cycles|FIGURE|bands checked)' "$out/halftone.log" || true
if grep -qx 'BENCH PASS' "$out/halftone.log" && ! grep -q 'BENCH FAIL' "$out/halftone.log"; then
  echo "row time over busy halftone bands: PASS"
else
  grep -m 5 'BENCH FAIL\|%Error' "$out/halftone.log" || tail -5 "$out/halftone.log"
  echo "row time over busy halftone bands: FAIL"
  exit 1
fi
