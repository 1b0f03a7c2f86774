# Standard-cell utilization of a database: cells other than fill, decap, taps and antenna diodes over
# the core less the macro footprints, with the spare cells (spare_*) among them also on their own
proc cell_utilization {block} {
  set cell_area 0.0
  set cell_count 0
  set spare_area 0.0
  set spare_count 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set free_area [expr {$core_area - $macro_area}]
  return [dict create cells $cell_count cell_area $cell_area macro_area $macro_area core_area $core_area \
    free_area $free_area utilization [expr {100.0 * $cell_area / $free_area}] \
    spare_cells $spare_count spare_area $spare_area]
}
