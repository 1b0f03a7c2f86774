#!/usr/bin/env bash
# Antenna check of the final GDS, with the macros' layouts in it
#
#   scripts/antenna_gds.sh GDS ODB FOLDER
#
# The sign-off's antenna check and the router's (check_antennas) read the macros' abstracts, which give
# a pin's gate area and the metal of the macro's own wire behind it but not where that metal joins a
# diffusion. The kit's antenna deck reads the layout itself, but it counts a diffusion on a net (a
# driver's drain or a diode) for every metal layer once any layer joins it, so that a net which reaches
# its driver only through a higher metal passes. This check runs a copy of that deck in which a net's
# metal on each layer counts against its gates unless a diffusion of over 0.16 um2 joins it through that
# layer or those below it, with no allowance for diodes besides. The copy is made here from the kit's
# deck by three substitutions, each of which must have taken. The sign-off command's notes (closing,
# ihp-sg13g2) give this copy's figures an allowance: a cumulative metal ratio up to 220, against the
# rule's 200, may stand. Such markers are listed; any other marker fails the check, as does a run that
# does not end, writes no report or leaves a line of the report unread (scripts/antenna_gds.py).
#
# FOLDER gets the deck (strict.drc), KLayout's log and report, and the markers with the instance that
# holds each one (markers.txt). ANTENNA_GDS_THREADS (4) and ANTENNA_GDS_TIMEOUT (5400 s) bound the run.
set -uo pipefail
gds=${1:?usage: scripts/antenna_gds.sh GDS ODB FOLDER}
odb=${2:?usage: scripts/antenna_gds.sh GDS ODB FOLDER}
folder=${3:?usage: scripts/antenna_gds.sh GDS ODB FOLDER}
threads=${ANTENNA_GDS_THREADS:-4}
limit=${ANTENNA_GDS_TIMEOUT:-5400}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "antenna-gds: FAIL: $*"
  exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$gds" "$odb"; do
  [ -f "$file" ] || fail "$file is missing"
done
command -v klayout > /dev/null || fail "klayout is not on PATH"
mkdir -p "$folder" || fail "cannot make $folder"
folder=$(cd "$folder" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
rm -f "$folder"/strict.drc "$folder"/antenna.lyrdb "$folder"/antenna.log "$folder"/markers.txt

# The deck: the diode flag always 0, and each layer's ratio 0 on a net that a diffusion of over
# 0.16 um2 joins at that layer
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc is missing"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$folder/strict.drc"
grep -qF "put('has_diode', 0)" "$folder/strict.drc" || fail "the diode flag was not taken out of the deck"
grep -qF '{ "d" => diode, var => eval(layer.to_s) }' "$folder/strict.drc" || fail "the diode layer was not added to the ratios"
grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" "$folder/strict.drc" || fail "the ratios were not made per layer"
grep -qF "script_dir = '$decks'" "$folder/strict.drc" || fail "the deck's folder was not set"

# The run. The report's path is absolute, since the deck takes a relative one from the GDS's folder.
start=$(date +%s)
timeout "$limit" klayout -b -r "$folder/strict.drc" -rd input="$gds" -rd topcell=upwell_grd \
  -rd report="$folder/antenna.lyrdb" -rd threads="$threads" > "$folder/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout ended with status $status after $(( $(date +%s) - start )) s, see $folder/antenna.log"
grep -q 'Executing rule Ant.i' "$folder/antenna.log" || fail "the deck did not reach its last rule, see $folder/antenna.log"
[ -f "$folder/antenna.lyrdb" ] || fail "no report $folder/antenna.lyrdb"
echo "antenna-gds: the deck ran in $(( $(date +%s) - start )) s at $threads threads on $gds"

# Markers, judged, each with the instance that holds it
python3 "$here/antenna_gds.py" "$folder/antenna.lyrdb" "$folder/markers.txt"
verdict=$?
[ $verdict -le 1 ] || fail "the report could not be read"
if [ -s "$folder/markers.txt" ]; then
  MARKERS=$folder/markers.txt CHECK_ODB=$odb timeout 1200 openroad -no_splash -exit -threads 2 \
    "$here/antenna_gds_map.tcl" > "$folder/markers_map.log" 2>&1 \
    || fail "the markers could not be placed in $odb, see $folder/markers_map.log"
  grep '^marker' "$folder/markers_map.log" | head -50
fi
if [ $verdict -ne 0 ]; then
  echo "antenna-gds: FAIL"
  exit 1
fi
echo "antenna-gds: PASS"
