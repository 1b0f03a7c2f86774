#!/bin/bash
# Reader of the strict antenna deck's report (scripts/antenna_gds.py) on small reports written here.
# Run from the repository root. Each bad report must fail, one over the allowance and one of another
# rule with exit 1, unreadable ones with exit 2.
set -uo pipefail
out=build/antenna_gds_tests
rm -rf "$out"
mkdir -p "$out"
status=0

# A report with one gate, its Metal4 marker summing the ratios M1 to M4
report() {
  local file=$1 category=$2 m4=$3 extra=${4:-}
  cat > "$file" <<EOF
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <items>
  <item>
   <category>'$category'</category>
   <cell>upwell_grd</cell>
   <values>
    <value>polygon: (100,200;100,200.72;100.16,200.72;100.16,200)</value>
    <value>[#m1_ratio] float: 20</value>
    <value>[#m2_ratio] float: 61.5</value>
    <value>[#m3_ratio] float: 0</value>
    <value>[#m4_ratio] float: $m4</value>
    <value>[#v1_ratio] float: 0.2</value>$extra
   </values>
  </item>
 </items>
</report-database>
EOF
}

expect() {
  local name=$1 want=$2 text=$3
  python3 scripts/antenna_gds.py "$out/$name.lyrdb" "$out/$name.txt" > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ] && grep -qF "$text" "$out/$name.log"; then
    echo "antenna report $name: exit $got as expected (PASS)"
  else
    echo "antenna report $name: exit $got, expected $want with '$text' (FAIL)"
    cat "$out/$name.log"
    status=1
  fi
}

report "$out/over.lyrdb" Ant.b_Metal4 169.5
expect over 1 "251.0 Ant.b_Metal4 fails"
report "$out/allowance.lyrdb" Ant.b_Metal4 128.5
expect allowance 0 "210.0 Ant.b_Metal4 stands"
report "$out/other_rule.lyrdb" Ant.a 0
expect other_rule 1 "1 markers of other rules fail"
report "$out/unread_value.lyrdb" Ant.b_Metal4 100 $'\n    <value>text: unexpected</value>'
expect unread_value 2 "unread report"
report "$out/missing_ratio.lyrdb" Ant.b_Metal5 100
expect missing_ratio 2 "lacks m5_ratio"
printf '<?xml version="1.0"?>\n<report-database>\n <items>\n</report-database>\n' > "$out/cut_short.lyrdb"
expect cut_short 2 "unread report"
printf '<?xml version="1.0"?>\n<report-database>\n <items/>\n</report-database>\n' > "$out/clean.lyrdb"
expect clean 0 "0 markers on 0 gates"
exit $status
