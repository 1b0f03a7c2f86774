# Writes a copy of a placed database (CHECK_ODB) with one fault (SPOIL): a north pin moved into the
# narrow outline's strip, the two lowest east pins swapped, or a macro moved off its planned place
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
switch $::env(SPOIL) {
  pin {
    set port [$block findBTerm clk_core]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu 60.0]}]
    set y [$box yMin]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  }
  east {
    set east {}
    foreach port [$block getBTerms] {
      set box [$port getBBox]
      if {[string match m_axis_* [$port getName]]} {
        lappend east [list [$box yMin] $port]
      }
    }
    set boxes {}
    foreach entry [lrange [lsort -integer -index 0 $east] 0 1] {
      set pin [lindex [[lindex $entry 1] getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      lappend boxes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
    lassign $boxes first second
    odb::dbBox_create [lindex $first 0] [lindex $second 1] {*}[lrange $second 2 end]
    odb::dbBox_create [lindex $second 0] [lindex $first 1] {*}[lrange $first 2 end]
  }
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match *line2* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        set location [$inst getLocation]
        $inst setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 4.8]}] [lindex $location 1]
      }
    }
  }
}
write_db $::env(SPOILED_ODB)
