# Cells off the rows, moved onto them before each legalization (narrow outline)
#
# On the narrow outline the design-rule repair after global routing, and the last ECO's repairs, put
# wire repeaters on the macros and in the west pin strip, where there are no rows, since they place a
# repeater along the wire with no regard for what lies under it. Legalization then moved them to the
# nearest free site: on the netlist of commit c09bc06 up to 384.5 um away (wire38023, from the south
# edge of a0), and in the router's ECO it found no site at all for two of them (DPL-0036).
#
# Sourced by the narrow outline's hook after global routing (flow/global_route_repair_narrow.tcl) and
# by its last ECO (flow/eco_final_narrow.tcl):
# - before each detailed_placement, every movable cell whose centre lies on no row, or in a hard
#   blockage, is put on the row point with the least wire to its nets (each at the median of its other
#   pins), and among equals the one nearest its place, so that legalization has a short move left;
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
    # Each signal net of the cell counts once, at the median of its other pins (by their shapes). The
    # flow of commit b5fca7e took each pin at the centre of its cell, which for a macro pin is the
    # macro's centre: a buffer put at a macro pin went toward the middle of the macro's edge, and
    # line1's A_DOUT[6] read 113.7 fF at sign-off after the last ECO had buffered it at 89.4 fF.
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
    if {[llength $xs] == 0} {
      continue
    }
    # The cell goes to the row point with the least wire to those points (the sum of the distances,
    # least on a median of them), and among equals to the one nearest its place. A buffer thus stays
    # between its driver and its loads, as near its place as the rows allow. On the trial of the flow
    # of commit 6d2602b, the centre of all pins sent a wire repeater that stood halfway along its wire
    # 1,053.5 um to the middle of its loads (wire37294). With each pin counted (commit 10b82cd) a
    # repeater still went to its loads when it drove several: wire37459 moved 299 um and its nand3_1
    # driver read 3.2 ns of slew at sign-off, and line1's A_DOUT[6] buffer left 79.6 fF on the pin.
    lassign [upwell_median_range $xs] x_low x_high
    lassign [upwell_median_range $ys] y_low y_high
    set tx [expr {min(max($cx, $x_low), $x_high)}]
    set ty [expr {min(max($cy, $y_low), $y_high)}]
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
  utl::info FLW 982 [format "%d cells off the rows moved to the row point with the least wire, %.1f um in all, %.1f um at most" \
    $moved [ord::dbu_to_microns $total] [ord::dbu_to_microns $largest]]
}

if {[info commands upwell_detailed_placement_stock] eq ""} {
  rename detailed_placement upwell_detailed_placement_stock
  proc detailed_placement {args} {
    upwell_move_to_rows
    upwell_detailed_placement_stock {*}$args
  }
  # An incremental route on the narrow outline may end over capacity. It then writes its congestion
  # report, and in the release run of commit 6e40b42 OpenROAD could not open that report under the
  # name it held (ODB-0269 in grt::end_incremental; the name read once as a net's pin list and once
  # as M-0/M-1B$V, not the path given), which stopped the last ECO in its second round. Incremental
  # routes are therefore given no report file. On a copy of that run's folder the ECO then routed its
  # second round past that point (runs/release_6e40b42.rst). The stage's full route still names one.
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
