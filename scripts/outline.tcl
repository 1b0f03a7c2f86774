# Standard-cell area, utilization and the outlines for 50% at 1.6 to 1, of a database (CHECK_ODB)

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Cell and macro areas, fill and tap cells apart
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macro_area == 0.0} {
  puts "FAIL: no standard cells or no macros in the database"
  exit 1
}

# Utilization as the specification defines it
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "standard cells: %d, %.0f um2 without fill" $cells $cell_area]
puts [format "macros: %.0f um2" $macro_area]
puts [format "core: %.2f x %.2f um, %.0f um2, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $core_area $utilization]

# Outlines for this database's figures, by the rule of flow/outline.tcl
source flow/outline.tcl
foreach outline {freeze narrow} {
  set figures [outline_figures $outline $cell_area $macro_area]
  dict with figures {}
  puts [format "%s outline for 50%% at freeze: core %.2f x %.2f um (%.3f to 1), die %.2f x %.2f um, %.0f um2, strip %.2f um, utilization target %.1f%%" \
    $outline $width $height [expr {$width / $height}] $die_width $die_height [expr {$die_width * $die_height}] $strip $target]
}
