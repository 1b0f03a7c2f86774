# Clock buffers pulled away from their loads
#
# Legalization moves a tree buffer that lands on a macro to the nearest free row, which can be on the
# macro's far side (clkbuf_6_3_0 on the route of commit 02f98c1, 570 um up and back). Each buffer,
# leaves first, moves onto one of its loads where that shortens driver-to-buffer plus
# buffer-to-farthest-load by over UPWELL_CTS_RELOCATE_GAIN um.
proc cts_relocate_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cts_relocate_cost {point driver loads} {
  lassign $point x y
  lassign $driver dx dy
  set farthest 0
  foreach load $loads {
    lassign $load lx ly
    set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
  }
  return [expr {abs($dx - $x) + abs($dy - $y) + $farthest}]
}

proc cts_relocate {} {
  set block [ord::get_db_block]
  set gain_limit [ord::microns_to_dbu $::env(UPWELL_CTS_RELOCATE_GAIN)]

  # Clock buffers in the order of their depth below a port
  set order {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend order $inst
      lappend queue [$output getNet]
    }
  }

  set moved 0
  set total_gain 0
  foreach inst [lreverse $order] {
    if {[$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set driver_iterm [$input_net getFirstOutput]
    if {$driver_iterm ne "NULL"} {
      set driver [cts_relocate_center $driver_iterm]
    } else {
      set bterm [lindex [$input_net getBTerms] 0]
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set loads {}
    set spots {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads [cts_relocate_center $iterm]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend spots [$iterm getInst]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set here [cts_relocate_center [$inst findITerm X]]
    set cost [cts_relocate_cost $here $driver $loads]
    set best ""
    set best_cost $cost
    foreach spot $spots {
      set box [$spot getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set spot_cost [cts_relocate_cost $point $driver $loads]
      if {$spot_cost < $best_cost} {
        set best $spot
        set best_cost $spot_cost
      }
    }
    if {$best ne "" && $cost - $best_cost > $gain_limit} {
      set box [$best getBBox]
      utl::info FLW 960 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f), %.0f um shorter" [$inst getName] \
        [ord::dbu_to_microns [lindex $here 0]] [ord::dbu_to_microns [lindex $here 1]] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [expr {$cost - $best_cost}]]]
      $inst setLocation [$box xMin] [$box yMin]
      incr moved
      incr total_gain [expr {$cost - $best_cost}]
    }
  }
  utl::info FLW 961 [format "%d of %d clock buffers moved toward their loads, %.0f um shorter in all" $moved \
    [llength $order] [ord::dbu_to_microns $total_gain]]
}
