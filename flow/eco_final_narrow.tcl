# The last ECO on the narrow outline: the freeze outline's (flow/eco_final.tcl), with the cells that
# its repairs put off the rows moved toward their connections before legalizing
# (flow/legalize_narrow.tcl), and a route that stops on the router's connectivity check run again in
# another net order (flow/route_narrow.tcl)
source [file join [file dirname [file normalize [info script]]] legalize_narrow.tcl]
source [file join [file dirname [file normalize [info script]]] route_narrow.tcl]

# Buffers that the last ECO puts beside a macro pin (eco_final_macro_*, flow/eco_final_steps.tcl) go to
# the row point nearest their place before each legalization, ahead of flow/legalize_narrow.tcl's
# least-wire point. The least wire does not see the macro between a pin and its loads: on the route of
# commit 6ec1556 the buffer of line1's A_DOUT[6], whose pin is on the macro's north edge and whose
# loads lie south of it, went 208 um to the row below the macro, 21 um less wire by that measure, and
# left the pin driving the wire round the macro (0.10 pF against 0.064 pF at the last extraction).
proc eco_narrow_macro_buffers_to_rows {} {
  lassign [upwell_rows_and_blockages] rows blocked
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_final_macro_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row $rows {
      lassign $row x0 y0 x1 y1 site
      set px [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
      set px [expr {$x0 + (($px - $x0) / $site) * $site}]
      if {[upwell_inside [expr {$px + $width / 2}] [expr {$y0 + $height / 2}] $blocked]} {
        continue
      }
      set distance [expr {abs($px + $width / 2 - $cx) + abs($y0 + $height / 2 - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $px $y0]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
    }
  }
}
rename detailed_placement eco_narrow_detailed_placement_rows
proc detailed_placement {args} {
  eco_narrow_macro_buffers_to_rows
  eco_narrow_detailed_placement_rows {*}$args
}
source [file join [file dirname [file normalize [info script]]] eco_skew_narrow.tcl]

# Useful skew ahead of each round's setup repair (flow/eco_skew_narrow.tcl). The narrow route has no
# ECO in the router's session, which on the freeze outline buffers slow drivers near setup misses
# (flow/eco_drive.tcl), and on the route of commit b5fca7e sizing alone left -0.190 ns at 14 endpoints
# of the pair loop. Setup repair with buffering allowed was tried on the route of commit 10b82cd: it
# inserted no buffer in three rounds, since the new nets have no parasitics in this session
# (EST-0027), and the pair loop still missed by 0.246 ns after two rounds.
rename repair_timing eco_final_narrow_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    eco_skew_registers
  }
  uplevel 1 [list eco_final_narrow_repair_timing {*}$args]
}
source [file join [file dirname [file normalize [info script]]] eco_final.tcl]
