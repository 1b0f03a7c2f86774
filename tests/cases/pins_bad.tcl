# Pin faults for scripts/check_pins.tcl: reads CHECK_ODB and writes BAD_ODB with irq moved to the south
# edge, m_axis_tdata[3] and m_axis_tdata[4] swapped and scan_en moved over the east strip

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
proc center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

place_pin -pin_name irq -layer Metal2 -location [list 1000 0] -force_to_die_boundary

set third [center {m_axis_tdata[3]}]
set fourth [center {m_axis_tdata[4]}]
place_pin -pin_name {m_axis_tdata[3]} -layer Metal3 -location $fourth -force_to_die_boundary
place_pin -pin_name {m_axis_tdata[4]} -layer Metal3 -location $third -force_to_die_boundary

place_pin -pin_name scan_en -layer Metal2 -location [list [ord::dbu_to_microns [expr {[$die xMax] - 30000}]] \
  [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary

write_db $::env(BAD_ODB)
