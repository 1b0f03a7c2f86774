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
# Drive buffers (eco_drive_*, below) go the same way: each is put at its driver, or at a macro output.
proc eco_narrow_macro_buffers_to_rows {} {
  lassign [upwell_rows_and_blockages] rows blocked
  foreach inst [[ord::get_db_block] getInsts] {
    if {!([string match eco_final_macro_* [$inst getName]] || [string match eco_drive_* [$inst getName]])
        || [$inst getPlacementStatus] ne "PLACED"} {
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

# Late clock leaves on the narrow outline. On the route of commit b80a6e3 the last ECO found four leaves
# of the feeder's gated result clock (clkbuf_far_11 to 14) 0.55 to 0.77 ns after the median leaf, and
# the own clock report read clk_core's skew at 0.705 ns against the specification's 0.6 ns. Each sat
# behind a leaf buffer of the tree builder that drove it alone: the builder had put those four buffers
# east of a macro, 270 um from the registers west of it, and the tree stage gave the registers behind
# the macro a buffer of their own (flow/cts.tcl). No on-time net of the same gate lay within reach.
# A late leaf whose driver is a buffer with no other load now climbs: it joins that buffer's input net,
# which the buffer leaves, and the buffer is removed, so the leaf comes one buffer earlier from the same
# start of the tree. The other late leaves move as on the freeze outline. Useful-skew delay cells
# (eco_skew_*, flow/eco_skew_narrow.tcl) are late on purpose, and neither count as late leaves nor
# move.
# flow/eco_final.tcl defines the freeze outline's steps after this file is read (it sources
# flow/eco_final_steps.tcl once the design is loaded) and then sets eco_final_clock_late, so the two
# steps are wrapped when that variable is first set.
proc eco_narrow_wrap_leaf_steps {args} {
  trace remove variable ::eco_final_clock_late write eco_narrow_wrap_leaf_steps
  rename eco_final_late_leaves eco_narrow_late_leaves_all
  rename eco_narrow_late_leaves eco_final_late_leaves
  rename eco_final_move_leaves eco_narrow_move_leaves_near
  rename eco_narrow_move_leaves eco_final_move_leaves
  utl::info FLW 996 "late clock leaves: useful-skew cells left out, lone-load drivers climbed"
}
trace add variable ::eco_final_clock_late write eco_narrow_wrap_leaf_steps

proc eco_narrow_late_leaves {} {
  set late {}
  foreach item [eco_narrow_late_leaves_all] {
    if {![string match eco_skew_* [lindex $item 0]]} {
      lappend late $item
    }
  }
  return $late
}

# The buffer that drives a leaf's input net and nothing else, or NULL
proc eco_narrow_pass_through {leaf} {
  set net [[$leaf findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match eco_skew_* [$driver getName]]
      || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set above [[$driver findITerm A] getNet]
  if {$above eq "NULL"} {
    return NULL
  }
  return $driver
}

proc eco_narrow_move_leaves {late} {
  set block [ord::get_db_block]
  set rest {}
  foreach item $late {
    lassign $item name arrival median
    set leaf [$block findInst $name]
    set driver [eco_narrow_pass_through $leaf]
    if {$driver eq "NULL"} {
      lappend rest $item
      continue
    }
    set old [[$leaf findITerm A] getNet]
    set above [[$driver findITerm A] getNet]
    set driver_name [$driver getName]
    set old_name [$old getName]
    disconnect_pin $old_name $name/A
    connect_pin [$above getName] $name/A
    delete_instance $driver_name
    delete_net $old_name
    if {[$block findInst $driver_name] ne "NULL" || [$block findNet $old_name] ne "NULL"} {
      utl::error FLW 995 "Buffer $driver_name or its net $old_name is still in the design after its removal"
    }
    utl::info FLW 994 [format "%s, %.3f ns against a median of %.3f ns, climbed from %s to %s; %s removed" \
      $name $arrival $median $old_name [$above getName] $driver_name]
  }
  eco_narrow_move_leaves_near $rest
}

# Useful skew ahead of each round's setup repair (flow/eco_skew_narrow.tcl). The narrow route has no
# ECO in the router's session, which on the freeze outline buffers slow drivers near setup misses
# (flow/eco_drive.tcl), and on the route of commit b5fca7e sizing alone left -0.190 ns at 14 endpoints
# of the pair loop. Setup repair with buffering allowed was tried on the route of commit 10b82cd: it
# inserted no buffer in three rounds, since the new nets have no parasitics in this session
# (EST-0027), and the pair loop still missed by 0.246 ns after two rounds.
#
# Drive buffers ahead of the first round's useful skew: the freeze outline's step (flow/eco_drive.tcl,
# with its settings from flow/eco.mk), once, since it names its buffers from eco_drive_0 on. A slow
# driver on a path within UPWELL_ECO_DRIVE_MARGIN of a setup miss gets a strong buffer beside it, which
# takes the wire. The buffer's net has no parasitics until the round's route and extraction, so the
# next round judges it. With the global-route capacity of flow/global_route.tcl, on the freeze
# netlist of the release run of commit 6e40b42, sign-off read -0.232 ns at 15 endpoints of the pair
# loop (u_mq_core.window_fill[3] to u_mq_core.code_window[19]); on that path a nand2_2, which has no
# larger size, drove 0.185 pF from the west of line2 to its east with 0.909 ns of slew, and the
# o21ai_1 after it took 0.658 ns.
set ::eco_narrow_drive_done 0
rename repair_timing eco_final_narrow_repair_timing
proc repair_timing {args} {
  if {[llength [info commands eco_narrow_late_leaves_all]] == 0} {
    utl::error FLW 997 "The late-leaf steps of the narrow outline were not wrapped (eco_final_clock_late never set)"
  }
  if {"-setup" in $args} {
    if {!$::eco_narrow_drive_done} {
      set ::eco_narrow_drive_done 1
      source [file join $::eco_dir eco_drive.tcl]
    }
    eco_skew_registers
  }
  uplevel 1 [list eco_final_narrow_repair_timing {*}$args]
}
source [file join [file dirname [file normalize [info script]]] eco_final.tcl]
