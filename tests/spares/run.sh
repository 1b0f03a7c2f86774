#!/bin/bash
# Passes only when the spare check (scripts/check_spares.tcl) passes on the given routed database and
# fails on spoiled copies of it: a spare gate removed, and a spare gate's output connected. Run from
# the repository root with the database as the argument.
set -uo pipefail
database=${1:?routed database}
out=build/spares_tests
rm -rf "$out"
mkdir -p "$out"
failed=0

check() {
  CHECK_ODB="$1" timeout 600 openroad -no_splash -exit -threads 2 scripts/check_spares.tcl > "$2" 2>&1
}

if check "$database" "$out/given.log"; then
  echo "given database: $(tail -1 "$out/given.log") (PASS)"
else
  grep -m 10 '^FAIL' "$out/given.log" || tail -20 "$out/given.log"
  echo "given database: the check failed (FAIL)"
  failed=1
fi

declare -A finding=([missing]="spare_05_xor .* is missing" [connected]="spare_05_nand0/Y drives")
for spoil in missing connected; do
  if ! CHECK_ODB="$database" SPOIL=$spoil SPOILED_ODB="$out/$spoil.odb" timeout 600 openroad -no_splash -exit -threads 2 \
    tests/spares/spoil.tcl > "$out/spoil_$spoil.log" 2>&1 || [ ! -f "$out/$spoil.odb" ]; then
    tail -20 "$out/spoil_$spoil.log"
    echo "spoiling the database ($spoil) failed (FAIL)"
    failed=1
    continue
  fi
  if check "$out/$spoil.odb" "$out/check_$spoil.log"; then
    echo "spoiled ($spoil): the check passed on the bad input (FAIL)"
    failed=1
  elif grep -q "^FAIL: .*${finding[$spoil]}" "$out/check_$spoil.log"; then
    echo "spoiled ($spoil): $(grep -m1 "^FAIL: .*${finding[$spoil]}" "$out/check_$spoil.log" | cut -c7-) (PASS)"
  else
    tail -20 "$out/check_$spoil.log"
    echo "spoiled ($spoil): the check failed without the expected finding (FAIL)"
    failed=1
  fi
done

exit $failed
