#!/bin/bash
# Builds tests/assertions/band_start_tb.sv with Verilator and passes only when the state bank's band
# start assertion fires on it. Run from the repository root; the build goes to build/assertions.
set -euo pipefail
out=build/assertions
rm -rf "$out"
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module band_start_tb \
  -Mdir "$out/obj" -o band_start_tb \
  rtl/grd_pkg.sv rtl/grd_sram_2p_1024x32.sv rtl/grd_sram_2p_256x32.sv rtl/grd_state_bank.sv \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tests/assertions/band_start_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/band_start_tb" > "$out/run.log" 2>&1 || true
if grep -q 'grd_state_bank: band start with a pair in S1 or S2' "$out/run.log"; then
  echo "band start assertion: fired on the bad input (PASS)"
else
  cat "$out/run.log"
  echo "band start assertion: did not fire on the bad input (FAIL)"
  exit 1
fi
