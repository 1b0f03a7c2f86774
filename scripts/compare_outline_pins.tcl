# Pins of the narrow outline's database (NARROW_ODB) against the freeze outline's (FREEZE_ODB)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach name {FREEZE_ODB NARROW_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: no database in $name"
    exit 1
  }
}
read_db $::env(FREEZE_ODB)
set freeze [ord::get_db_block]
set narrow_db [odb::dbDatabase_create]
odb::read_db $narrow_db $::env(NARROW_ODB)
set narrow [[$narrow_db getChip] getBlock]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Edge and box of every signal pin
proc pin_shapes {block} {
  set die [$block getDieArea]
  set shapes {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set boxes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes in [[$block getChip] getName]"
      continue
    }
    set box [lindex $boxes 0]
    if {[$box yMax] >= [$die yMax]} {
      set side north
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } else {
      set side inside
    }
    dict set shapes $name [list $side [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
set freeze_pins [pin_shapes $freeze]
set narrow_pins [pin_shapes $narrow]

# The strip is what the freeze die has east of the narrow die
set freeze_die [$freeze getDieArea]
set narrow_die [$narrow getDieArea]
set shift [expr {[$narrow_die xMax] - [$freeze_die xMax]}]
if {$shift >= 0 || [$narrow_die yMax] != [$freeze_die yMax] || [$narrow_die xMin] != [$freeze_die xMin]} {
  fail "the narrow die [um [$narrow_die dx]] x [um [$narrow_die dy]] um is not the freeze die [um [$freeze_die dx]] x [um [$freeze_die dy]] um less an east strip"
}
puts "strip [um [expr {-$shift}]] um, from die x [um [$narrow_die xMax]]"

foreach name [dict keys $narrow_pins] {
  if {![dict exists $freeze_pins $name]} {
    fail "pin $name is not in the freeze outline"
  }
}

# North, south and west pins at the same place, clear of the strip. East pins at the same height
# on the moved edge.
set count [dict create north 0 south 0 west 0 east 0]
set freeze_east {}
set narrow_east {}
dict for {name shape} $freeze_pins {
  if {![dict exists $narrow_pins $name]} {
    fail "pin $name is not in the narrow outline"
    continue
  }
  lassign $shape side layer x1 y1 x2 y2
  lassign [dict get $narrow_pins $name] narrow_side narrow_layer nx1 ny1 nx2 ny2
  if {$side ni {north south west east}} {
    fail "pin $name lies inside the freeze die"
    continue
  }
  if {$narrow_side ne $side || $narrow_layer ne $layer} {
    fail "pin $name is on the $narrow_side edge on $narrow_layer, in the freeze outline on the $side edge on $layer"
    continue
  }
  dict incr count $side
  if {$side eq "east"} {
    set x1 [expr {$x1 + $shift}]
    set x2 [expr {$x2 + $shift}]
    lappend freeze_east [list $y1 $name]
    lappend narrow_east [list $ny1 $name]
  } elseif {$x2 > [$narrow_die xMax]} {
    fail "pin $name at x [um $x1] to [um $x2] lies in the strip"
  }
  if {$nx1 != $x1 || $ny1 != $y1 || $nx2 != $x2 || $ny2 != $y2} {
    fail "pin $name at ([um $nx1] [um $ny1]) to ([um $nx2] [um $ny2]), wanted ([um $x1] [um $y1]) to ([um $x2] [um $y2])"
  }
}
puts "compared pins: [dict get $count north] north, [dict get $count south] south, [dict get $count west] west, [dict get $count east] east"

# East order and pitch, south to north
proc order_and_pitch {pins} {
  set pins [lsort -integer -index 0 $pins]
  set names {}
  set steps {}
  set previous ""
  foreach entry $pins {
    lassign $entry y name
    lappend names $name
    if {$previous ne ""} {
      lappend steps [um [expr {$y - $previous}]]
    }
    set previous $y
  }
  return [list $names [lsort -unique $steps]]
}
lassign [order_and_pitch $freeze_east] freeze_order freeze_steps
lassign [order_and_pitch $narrow_east] narrow_order narrow_steps
if {$narrow_order ne $freeze_order} {
  fail "east pins leave the freeze outline's order"
}
if {$narrow_steps ne $freeze_steps} {
  fail "east pins step by $narrow_steps um, in the freeze outline by $freeze_steps um"
}
puts "east pins: [llength $narrow_order] from [lindex $narrow_order 0] to [lindex $narrow_order end], steps of $narrow_steps um"

if {[llength $failures]} {
  puts "compare_outline_pins: [llength $failures] failures"
  exit 1
}
puts "compare_outline_pins: passed"
