# The instance that holds each marker of the strict antenna deck (scripts/antenna_gds.sh), read from
# the routed database: MARKERS (lines of x y figure rule verdict, in um) and CHECK_ODB. A marker that
# lies in no instance is an error, since a gate lies in a cell.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Instances in buckets of 50 um
set bucket [ord::microns_to_dbu 50]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
    for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
      lappend buckets($i,$j) $inst
    }
  }
}

set source [open $::env(MARKERS)]
set lost 0
foreach line [split [string trim [read $source]] "\n"] {
  lassign $line x y figure rule verdict
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set found {}
  set key [expr {$px / $bucket}],[expr {$py / $bucket}]
  if {[info exists buckets($key)]} {
    foreach inst $buckets($key) {
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        lappend found "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  if {[llength $found] == 0} {
    incr lost
    set found "no instance"
  }
  puts "marker ($x, $y) $figure $rule $verdict: [join $found {, }]"
}
close $source
if {$lost > 0} {
  utl::error FLW 929 "$lost markers lie in no instance"
}
