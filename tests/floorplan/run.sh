#!/bin/bash
# Passes only when the pin and floorplan checks fail on spoiled copies of a placed database: a pin
# table with one row moved, clk_core moved into the narrow outline's strip, and line2 moved 4.8 um.
# Run from the repository root with the placed database as the argument.
set -uo pipefail
placed=${1:?placed database}
out=build/floorplan_tests
rm -rf "$out"
mkdir -p "$out"
failed=0

expect_fail() {
  local label=$1 script=$2 odb=$3 log=$4
  shift 4
  if env CHECK_ODB="$odb" PIN_ORDER="$out/east_pins.txt" "$@" timeout 600 openroad -no_splash -exit -threads 2 "$script" > "$log" 2>&1; then
    echo "$label: the check passed on the bad input (FAIL)"
    failed=1
  elif grep -q '^FAIL: ' "$log"; then
    echo "$label: $(grep -m1 '^FAIL: ' "$log" | cut -c7-) (PASS)"
  else
    tail -20 "$log"
    echo "$label: the check stopped without a finding (FAIL)"
    failed=1
  fi
}

# Table with the core clock's row 0.48 um to the east
sed 's/^north Metal2 \([0-9.]*\) 1.92 clk_core/north Metal2 X 1.92 clk_core/' flow/pins.txt > "$out/pins.txt"
first=$(awk '$5 == "clk_core" {print $3 + 0.48}' flow/pins.txt)
sed -i "s/ X 1.92 clk_core/ $first 1.92 clk_core/" "$out/pins.txt"
expect_fail "pin table row moved" scripts/check_pins.tcl "$placed" "$out/table.log" PIN_TABLE="$out/pins.txt"

# Pin in the strip, macro off its place
for spoil in pin macro; do
  if ! CHECK_ODB="$placed" SPOIL=$spoil SPOILED_ODB="$out/$spoil.odb" timeout 600 openroad -no_splash -exit -threads 2 \
    tests/floorplan/spoil.tcl > "$out/spoil_$spoil.log" 2>&1 || [ ! -f "$out/$spoil.odb" ]; then
    tail -20 "$out/spoil_$spoil.log"
    echo "spoiling the database ($spoil) failed (FAIL)"
    failed=1
  fi
done
expect_fail "clk_core in the strip, pin check" scripts/check_pins.tcl "$out/pin.odb" "$out/pins_pin.log"
expect_fail "clk_core in the strip, floorplan check" scripts/check_floorplan.tcl "$out/pin.odb" "$out/floorplan_pin.log"
expect_fail "line2 moved, floorplan check" scripts/check_floorplan.tcl "$out/macro.odb" "$out/floorplan_macro.log"

exit $failed
