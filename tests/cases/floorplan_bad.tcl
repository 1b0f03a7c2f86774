# Floorplan faults for scripts/check_floorplan.tcl: reads CHECK_ODB and writes BAD_ODB with line2
# flipped to R0, clk_core moved over the east strip and a cell dropped into the west pin strip

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [string match *line2* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set die [$block getDieArea]
place_pin -pin_name clk_core -layer Metal2 -location [list [ord::dbu_to_microns [expr {[$die xMax] - 20000}]] \
  [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$block getCoreArea] xMin] + 4800}] [[$block getCoreArea] yMin]
    break
  }
}

write_db $::env(BAD_ODB)
