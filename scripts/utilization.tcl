# Standard-cell utilization of a routed database (CHECK_ODB), run from the repository root

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database in CHECK_ODB"
  puts "utilization: FAIL"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
source scripts/cell_area.tcl
source flow/outline.tcl

# Outline by the core's size
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set outline ""
foreach name {freeze narrow} {
  set figures [outline_figures $name]
  if {abs([dict get $figures width] - $width) < 0.01 && abs([dict get $figures height] - $height) < 0.01} {
    set outline $name
  }
}
if {$outline eq ""} {
  puts [format "FAIL: core %.2f x %.2f um is neither outline of flow/outline.tcl" $width $height]
  puts "utilization: FAIL"
  exit 1
}

set figures [cell_utilization $block]
puts [format "outline %s, core %.2f x %.2f um, %.0f um2 of macros" $outline $width $height [dict get $figures macro_area]]
puts [format "standard cells %d, %.0f um2 without fill, decap, taps and diodes, over %.0f um2 of free core" \
  [dict get $figures cells] [dict get $figures cell_area] [dict get $figures free_area]]
puts [format "utilization %.1f%% (planned %.1f%%)" [dict get $figures utilization] [dict get [outline_figures $outline] target]]
set spare_area [dict get $figures spare_area]
puts [format "spare cells %d, %.0f um2 (%.2f%% of the standard cells), utilization without them %.1f%%" \
  [dict get $figures spare_cells] $spare_area [expr {100.0 * $spare_area / [dict get $figures cell_area]}] \
  [expr {100.0 * ([dict get $figures cell_area] - $spare_area) / [dict get $figures free_area]}]]
puts "utilization: PASS"
