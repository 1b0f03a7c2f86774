# Cells off the rows, moved toward their connections before each legalization (narrow outline)
#
# On the narrow outline the design-rule repair after global routing, and the one in the router's ECO,
# put wire repeaters on the macros and in the west pin strip, where there are no rows, since they
# place a repeater along the wire with no regard for what lies under it. Legalization then moved them
# to the nearest free site: on the netlist of commit c09bc06 up to 384.5 um away (wire38023, from the
# south edge of a0), and in the router's ECO it found no site at all for two of them (DPL-0036).
#
# Sourced by the narrow outline's hooks after global routing (flow/global_route_repair_narrow.tcl),
# in the router's ECO (flow/eco_narrow.tcl) and in the last ECO (flow/eco_final_narrow.tcl):
# - before each detailed_placement, every movable cell whose centre lies on no row, or in a hard
#   blockage, is put on the point of a row nearest the centre of the pins it connects to, so that
#   legalization has a short move left;
# - the incremental global route after such a legalization may end over capacity. On a trial at
#   commit c09bc06 the moves above left it stopped with GRT-0232, and the detailed router judges the
#   real shapes there (as the antenna repair on this outline does, flow/global_route_repair_narrow.tcl).
proc upwell_rows_and_blockages {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $rows $blocked]
}

proc upwell_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc upwell_move_to_rows {} {
  set block [ord::get_db_block]
  lassign [upwell_rows_and_blockages] rows blocked
  # Rows by band of one row height, for the test of a cell's centre
  set base [lindex [lsort -integer -index 1 $rows] 0 1]
  set pitch [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
  set bands [dict create]
  foreach row $rows {
    dict lappend bands [expr {([lindex $row 1] - $base) / $pitch}] $row
  }
  set moved 0
  set total 0
  set largest 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {($cy - $base) / $pitch}]
    if {[dict exists $bands $band] && [upwell_inside $cx $cy [dict get $bands $band]]
        && ![upwell_inside $cx $cy $blocked]} {
      continue
    }
    # Centre of the other pins on its signal nets, by their shapes. The flow of commit b5fca7e took
    # each pin at the centre of its cell, which for a macro pin is the macro's centre: a buffer put
    # at a macro pin went toward the middle of the macro's edge, and line1's A_DOUT[6] read 113.7 fF
    # at sign-off after the last ECO had buffered it at 89.4 fF.
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set pin [$other getBBox]
        set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2}]
        set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2}]
        set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set tx [expr {$sx / $count}]
    set ty [expr {$sy / $count}]
    # Nearest point of a row to that centre, outside the hard blockages, on the row's site grid
    set width [$box getDX]
    set height [$box getDY]
    set best ""
    foreach row $rows {
      lassign $row x0 y0 x1 y1 site
      set px [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
      set px [expr {$x0 + (($px - $x0) / $site) * $site}]
      if {[upwell_inside [expr {$px + $width / 2}] [expr {$y0 + $height / 2}] $blocked]} {
        continue
      }
      set distance [expr {abs($px + $width / 2 - $tx) + abs($y0 + $height / 2 - $ty)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $px $y0]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best px py
    set move [expr {abs($px - [$box xMin]) + abs($py - [$box yMin])}]
    incr total $move
    set largest [expr {max($largest, $move)}]
    $inst setLocation $px $py
    incr moved
  }
  utl::info FLW 982 [format "%d cells off the rows moved toward their connections, %.1f um in all, %.1f um at most" \
    $moved [ord::dbu_to_microns $total] [ord::dbu_to_microns $largest]]
}

if {[info commands upwell_detailed_placement_stock] eq ""} {
  rename detailed_placement upwell_detailed_placement_stock
  proc detailed_placement {args} {
    upwell_move_to_rows
    upwell_detailed_placement_stock {*}$args
  }
  rename global_route upwell_global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    upwell_global_route_stock {*}$args
  }
}
