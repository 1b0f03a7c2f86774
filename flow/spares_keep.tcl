# Spare gates and tie cells of a netlist kept through the floorplan's dead logic and buffer removal
source $::env(FLOW_DIR)/spare_plan.tcl
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set found [spare_role $inst]
  if {[llength $found] && [spare_kept [lindex $found 1]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 946 "$kept spare cells made dont_touch"
