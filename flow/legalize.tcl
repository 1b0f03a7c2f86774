# Cells off the rows, moved onto them before each legalization
#
# The design-rule repair after global routing and the ECOs' repairs put wire repeaters on the macros
# and in the west pin strip, where there are no rows, since they place a repeater along the wire with
# no regard for what lies under it. Legalization then moved them to the nearest free site: on the
# narrow outline up to 384.5 um away (wire38023, from the south edge of a0, netlist of commit c09bc06),
# and in the router's ECO it found no site at all for two of them (DPL-0036). On the freeze outline's
# route of commit 4070831 legalizing after the repair took setup from -0.316 to -0.619 ns.
#
# Before each detailed_placement every movable cell whose centre lies on no row, or in a hard
# blockage, is put on the row point with the least wire to its nets (each net at the median of its
# other pins), and among equals on the one nearest its place, so that legalization has a short move
# left. Sourced by the hook after global routing and by both ECOs.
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

# The range of medians of a list of numbers: the two middle values of an even count, the middle one
# twice of an odd count
proc upwell_median_range {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  if {$count % 2} {
    set middle [lindex $sorted [expr {$count / 2}]]
    return [list $middle $middle]
  }
  return [list [lindex $sorted [expr {$count / 2 - 1}]] [lindex $sorted [expr {$count / 2}]]]
}

# Median point of each signal net of a cell, over the net's other pins (by their shapes). Taking each
# pin at the centre of its cell sent a buffer at a macro pin toward the middle of the macro's edge, and
# line1's A_DOUT[6] read 113.7 fF at sign-off after the last ECO had buffered it at 89.4 fF.
proc upwell_net_points {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_xs {}
    set net_ys {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set pin [$other getBBox]
      lappend net_xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lappend net_ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      lappend net_xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lappend net_ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    if {[llength $net_xs]} {
      lappend xs [lindex [upwell_median_range $net_xs] 0]
      lappend ys [lindex [upwell_median_range $net_ys] 0]
    }
  }
  return [list $xs $ys]
}

# Buffers that an ECO puts beside a macro pin or a weak driver (eco_final_macro_*, eco_drive_*) go to
# the row point nearest their place instead. The least wire does not see the macro between a pin and
# its loads: on the narrow route of commit 6ec1556 the buffer of line1's A_DOUT[6], whose pin is on the
# macro's north edge and whose loads lie south of it, went 208 um to the row below the macro and left
# the pin driving the wire round it (0.10 pF against 0.064 pF).
proc upwell_move_to_rows {} {
  set block [ord::get_db_block]
  lassign [upwell_rows_and_blockages] rows blocked

  # Rows by band of one row height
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

    # Aim at the least wire (the sum of the distances, least on a median of the net points), which
    # keeps a repeater between its driver and its loads, or at the cell's own place for an ECO buffer
    if {[regexp {^(eco_final_macro|eco_drive)_[0-9]+$} [$inst getName]]} {
      set xs {}
      set ys {}
      set tx $cx
      set ty $cy
    } else {
      lassign [upwell_net_points $inst] xs ys
      if {[llength $xs] == 0} {
        continue
      }
      lassign [upwell_median_range $xs] x_low x_high
      lassign [upwell_median_range $ys] y_low y_high
      set tx [expr {min(max($cx, $x_low), $x_high)}]
      set ty [expr {min(max($cy, $y_low), $y_high)}]
    }

    # Row points on the site grid, outside the hard blockages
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
      set wire 0
      foreach x $xs y $ys {
        set wire [expr {$wire + abs($px + $width / 2 - $x) + abs($y0 + $height / 2 - $y)}]
      }
      set distance [expr {abs($px + $width / 2 - $cx) + abs($y0 + $height / 2 - $cy)}]
      if {$best eq "" || $wire < $best_wire || ($wire == $best_wire && $distance < $best_distance)} {
        set best [list $px $y0]
        set best_wire $wire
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
    if {$move > [ord::microns_to_dbu 100]} {
      utl::info FLW 989 [format "%s (%s) moved %.1f um from (%.1f, %.1f) to (%.1f, %.1f), aimed at (%.1f, %.1f)" \
        [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $move] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $px] \
        [ord::dbu_to_microns $py] [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
    }
    $inst setLocation $px $py
    incr moved
  }
  utl::info FLW 982 [format "%d cells off the rows moved onto them, %.1f um in all, %.1f um at most" \
    $moved [ord::dbu_to_microns $total] [ord::dbu_to_microns $largest]]
}

if {[info commands upwell_detailed_placement_stock] eq ""} {
  rename detailed_placement upwell_detailed_placement_stock
  proc detailed_placement {args} {
    upwell_move_to_rows
    upwell_detailed_placement_stock {*}$args
  }
}

# Incremental routes that may end over capacity (UPWELL_GRT_ALLOW_CONGESTION) get no congestion report
# file. Over capacity, OpenROAD could not open that report under the name it held (ODB-0269 in
# grt::end_incremental, the name read once as a net's pin list), which stopped the narrow last ECO of
# the release run of commit 6e40b42 in its second round.
if {$::env(UPWELL_GRT_ALLOW_CONGESTION) && [info commands upwell_global_route_stock] eq ""} {
  rename global_route upwell_global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
      }
      set report [lsearch -exact $args -congestion_report_file]
      if {$report >= 0} {
        set args [lreplace $args $report [expr {$report + 1}]]
      }
    }
    upwell_global_route_stock {*}$args
  }
}
