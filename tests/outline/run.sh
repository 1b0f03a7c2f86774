#!/bin/bash
# Passes only when the pin comparison of the two outlines (scripts/compare_outline_pins.tcl) passes on
# the given pair and fails on spoiled copies of the narrow outline's database: clk_core moved along the
# north edge, and the two lowest east pins swapped. Run from the repository root with the freeze and
# narrow outlines' databases as the arguments.
set -uo pipefail
freeze=${1:?freeze outline database}
narrow=${2:?narrow outline database}
out=build/outline_tests
rm -rf "$out"
mkdir -p "$out"
failed=0

compare() {
  FREEZE_ODB="$freeze" NARROW_ODB="$1" timeout 600 openroad -no_splash -exit -threads 2 \
    scripts/compare_outline_pins.tcl > "$2" 2>&1
}

if compare "$narrow" "$out/pair.log"; then
  echo "given pair: $(tail -1 "$out/pair.log") (PASS)"
else
  tail -20 "$out/pair.log"
  echo "given pair: the comparison failed (FAIL)"
  failed=1
fi

for spoil in pin east; do
  if ! CHECK_ODB="$narrow" SPOIL=$spoil SPOILED_ODB="$out/$spoil.odb" timeout 600 openroad -no_splash -exit -threads 2 \
    tests/floorplan/spoil.tcl > "$out/spoil_$spoil.log" 2>&1 || [ ! -f "$out/$spoil.odb" ]; then
    tail -20 "$out/spoil_$spoil.log"
    echo "spoiling the narrow database ($spoil) failed (FAIL)"
    failed=1
    continue
  fi
  if compare "$out/$spoil.odb" "$out/compare_$spoil.log"; then
    echo "spoiled ($spoil): the comparison passed on the bad input (FAIL)"
    failed=1
  elif grep -q '^FAIL: ' "$out/compare_$spoil.log"; then
    echo "spoiled ($spoil): $(grep -m1 '^FAIL: ' "$out/compare_$spoil.log" | cut -c7-) (PASS)"
  else
    tail -20 "$out/compare_$spoil.log"
    echo "spoiled ($spoil): the comparison stopped without a finding (FAIL)"
    failed=1
  fi
done

exit $failed
