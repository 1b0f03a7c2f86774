#!/bin/bash
# Assertion checks of the state bank and the memory wrappers, built with Verilator into build/assertions.
# Run from the repository root. Each assertion must fire on its bad input, and none may fire on a clean
# reset from a start with every flop at 1.
set -euo pipefail
out=build/assertions
rm -rf "$out"
mkdir -p "$out"
source tests/sram_models.sh
wrappers=(rtl/grd_pkg.sv rtl/grd_reset_sync.sv rtl/grd_sram_1p_512x32.sv rtl/grd_sram_2p_1024x32.sv
  rtl/grd_sram_2p_256x32.sv rtl/grd_state_bank.sv)
status=0

build() {
  local top=$1
  # Unique initial values, so that +verilator+rand+reset+1 starts every flop at 1
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$out/$top" -o "$top" "${sram_models[@]}" "${wrappers[@]}" "tests/assertions/$top.sv" \
    > "$out/$top.build.log" 2>&1 || { tail -30 "$out/$top.build.log"; exit 1; }
}

expect_message() {
  local log=$1 message=$2
  if grep -qF "$message" "$log"; then
    echo "fired on the bad input: $message (PASS)"
  else
    echo "did not fire on the bad input: $message (FAIL)"
    status=1
  fi
}

# Band start with a pair in S2, decided on its held word
build band_start_tb
"$out/band_start_tb/band_start_tb" +verilator+error+limit+100 > "$out/band_start.log" 2>&1 || true
expect_message "$out/band_start.log" "grd_state_bank: band start with a pair in S1 or S2"
expect_message "$out/band_start.log" "grd_state_bank: pair decided on a word flagged before the band start"

# Every flop at 1, then a clean reset: nothing may fire
build reset_ones_tb
run="$out/reset_ones_tb/reset_ones_tb"
"$run" +verilator+rand+reset+1 > "$out/reset_ones.log" 2>&1 || true
if grep -q "reset_ones_tb: end of stimulus" "$out/reset_ones.log" && ! grep -qE "%Error|Assertion failed" "$out/reset_ones.log"; then
  echo "start with every flop at 1: no assertion before or after reset (PASS)"
else
  cat "$out/reset_ones.log"
  echo "start with every flop at 1: an assertion fired or the run did not end (FAIL)"
  status=1
fi

# The same start, then a read and a write of one word on one edge at every wrapper
"$run" +verilator+rand+reset+1 +verilator+error+limit+100 +collide > "$out/reset_ones_collide.log" 2>&1 || true
expect_message "$out/reset_ones_collide.log" "grd_sram_1p_512x32: reads and writes at once"
expect_message "$out/reset_ones_collide.log" "grd_sram_2p_256x32: port A writes word 5 as port B reads it"
expect_message "$out/reset_ones_collide.log" "grd_sram_2p_1024x32: port A writes word 5 as port B reads it"

exit $status
