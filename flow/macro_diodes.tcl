# Antenna diodes beside the macros' inputs
#
# check_antennas, and the sign-off with it, does not see the metal and gates inside the macros. An
# SRAM's own wire behind an input takes up to 82 of the limit of 200 (ANTENNAMAXAREACAR in its LEF),
# and a top wire that reaches its driver only through a higher metal leaves the layers below on the
# macro's gates while they are made. So each macro input gets a diode on the first free row site
# within reach, joined from Metal1. The gates that an SRAM output drives need none, since the
# macro's driver joins its Metal2 pin below any wire of the top. A repair may split such a net, so each
# pass adds only the diodes that are missing: after the repairs at global routing and in each round
# of the last ECO. make antenna-gds checks the GDS.
set ::upwell_diode_master sg13g2_antennanp
set ::upwell_diode_reach 30
set ::upwell_diode_index 0
set ::upwell_locked_diodes {}

proc upwell_box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from the pin at (x, y) to the nearest diode on the net, or -1 if it has none
proc upwell_diode_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::upwell_diode_master} {
      continue
    }
    lassign [upwell_box_center [$inst getBBox]] dx dy
    set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Sites taken in each row by cells that legalization will not move (by every placed cell where
# all_cells is 1), and by the diodes placed here, keyed by the row's lower edge
proc upwell_diode_obstacles {all_cells} {
  set block [ord::get_db_block]
  set ::upwell_taken [dict create]
  set ::upwell_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::upwell_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] \
      [$row getOrient]]
  }
  set row_height [expr {[lindex $::upwell_rows 0 3] - [lindex $::upwell_rows 0 1]}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && !($all_cells && [$inst isPlaced])} {
      continue
    }
    set box [$inst getBBox]
    if {[$box getDY] == $row_height} {
      dict lappend ::upwell_taken [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach row $::upwell_rows {
      lassign $row x0 y0 x1 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
        dict lappend ::upwell_taken $y0 [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row $::upwell_rows {
      lassign $row x0 y0 x1 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        dict lappend ::upwell_taken $y0 [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc upwell_site_free {y x0 x1} {
  if {![dict exists $::upwell_taken $y]} {
    return 1
  }
  foreach span [dict get $::upwell_taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The free row site nearest the pin at (x, y), on the side of the macro that the pin faces and within
# reach, as {x y orientation distance}, or "" if there is none
proc upwell_diode_site {x y macro_box width} {
  set edges [list \
    [list [expr {$y - [$macro_box yMin]}] below] [list [expr {[$macro_box yMax] - $y}] above] \
    [list [expr {$x - [$macro_box xMin]}] left] [list [expr {[$macro_box xMax] - $x}] right]]
  set side [lindex [lsort -integer -index 0 $edges] 0 1]
  set reach [ord::microns_to_dbu $::upwell_diode_reach]
  set best ""
  foreach row $::upwell_rows {
    lassign $row x0 y0 x1 y1 site orient
    switch $side {
      below { set outside [expr {$y1 <= [$macro_box yMin]}] }
      above { set outside [expr {$y0 >= [$macro_box yMax]}] }
      left { set outside [expr {$x1 <= [$macro_box xMin]}] }
      right { set outside [expr {$x0 >= [$macro_box xMax]}] }
    }
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {!$outside || $dy > $reach || $x1 - $x0 < $width} {
      continue
    }
    set first [expr {$x0 + (min(max($x - $width / 2, $x0), $x1 - $width) - $x0) / $site * $site}]
    for {set step 0} {$step * $site + $dy <= $reach} {incr step} {
      foreach px [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
        if {$px < $x0 || $px + $width > $x1 || ![upwell_site_free $y0 $px [expr {$px + $width}]]} {
          continue
        }
        set distance [expr {abs($px + $width / 2 - $x) + $dy}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 3])} {
          set best [list $px $y0 $orient $distance]
        }
        break
      }
      if {$best ne "" && $step * $site + $dy > [lindex $best 3]} {
        break
      }
    }
  }
  return $best
}

# A diode on the net beside the macro pin at (x, y). On a free site it stays LOCKED through
# legalization until upwell_release_macro_diodes, and with none in reach legalization places it.
proc upwell_add_diode {net x y macro_box} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::upwell_diode_master]
  set width [$master getWidth]
  set site [upwell_diode_site $x $y $macro_box $width]
  while {[$block findInst macro_diode_$::upwell_diode_index] ne "NULL"} {
    incr ::upwell_diode_index
  }
  set inst [odb::dbInst_create $block $master macro_diode_$::upwell_diode_index]
  if {$site ne ""} {
    lassign $site px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus LOCKED
    dict lappend ::upwell_taken $py [list $px [expr {$px + $width}]]
    lappend ::upwell_locked_diodes $inst
  } else {
    incr ::upwell_diode_unplaced
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set added 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $net
      incr added
    }
  }
  if {$added != 1} {
    utl::error FLW 933 "$::upwell_diode_master has $added signal pins, not one"
  }
}

proc upwell_release_macro_diodes {} {
  foreach inst $::upwell_locked_diodes {
    $inst setPlacementStatus PLACED
  }
  set ::upwell_locked_diodes {}
}

# Adds the missing diodes and returns their number. In an ECO, where legalization holds the cells that
# did not change, a diode takes only a site that no cell covers (all_cells 1), and only a net with no
# diode at all gets one.
proc upwell_macro_diodes {{all_cells 0}} {
  set block [ord::get_db_block]
  upwell_diode_obstacles $all_cells
  set ::upwell_diode_unplaced 0
  set inputs 0
  set added 0
  set farthest 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      lassign [upwell_box_center [$iterm getBBox]] x y
      set distance [upwell_diode_distance $net $x $y]
      if {$distance < 0 || ($distance > $::upwell_diode_reach && !$all_cells)} {
        upwell_add_diode $net $x $y [$macro getBBox]
        incr added
      } else {
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
  global_connect
  utl::info FLW 934 [format "macro diodes: %d macro inputs, %d diodes added (%d with no free site in reach),\
    the others' diodes within %.1f um" $inputs $added $::upwell_diode_unplaced $farthest]
  return $added
}

# Each macro input with the distance to its nearest diode, with a warning for those that have none
# within reach. Returns their number.
proc upwell_report_macro_diodes {file} {
  set block [ord::get_db_block]
  set target [open $file w]
  set far 0
  set farthest 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      lassign [upwell_box_center [$iterm getBBox]] x y
      set distance [upwell_diode_distance $net $x $y]
      puts $target [format "%s/%s %s %.1f" [$macro getName] [[$iterm getMTerm] getName] [$net getName] $distance]
      if {$distance < 0 || $distance > $::upwell_diode_reach} {
        incr far
      } else {
        set farthest [expr {max($farthest, $distance)}]
      }
    }
  }
  close $target
  if {$far > 0} {
    utl::warn FLW 935 "$far macro inputs have no diode within $::upwell_diode_reach um, see $file"
  }
  utl::info FLW 936 [format "macro diodes: the others' nearest diodes within %.1f um" $farthest]
  return $far
}

# Diodes off their nets while the fanout is judged or repaired, since the sign-off leaves them out of
# a pin's fanout and the timer counts them. A net that fed eight macro pins got eight diodes besides,
# and the repair's buffer for it another diode at the next pass, round after round. Each diode goes
# back to the net of the pin nearest it, which a repair may have moved to a net of its own.
proc upwell_detach_diodes {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [upwell_box_center [$inst getBBox]] x y
      set nearest ""
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        lassign [upwell_box_center [$pin getBBox]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $pin
          set best $distance
        }
      }
      set pin_name ""
      if {$nearest ne ""} {
        set pin_name [list [[$nearest getInst] getName] [[$nearest getMTerm] getName]]
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $pin_name]
      $iterm disconnect
    }
  }
  return $detached
}

proc upwell_attach_diodes {detached} {
  set block [ord::get_db_block]
  set moved 0
  foreach item $detached {
    lassign $item diode term net_name pin_name
    set net [$block findNet $net_name]
    if {$pin_name ne ""} {
      set load [$block findInst [lindex $pin_name 0]]
      if {$load ne "NULL" && [[$load findITerm [lindex $pin_name 1]] getNet] ne "NULL"} {
        set load_net [[$load findITerm [lindex $pin_name 1]] getNet]
        if {$net eq "NULL" || [$load_net getName] ne $net_name} {
          incr moved
        }
        set net $load_net
      }
    }
    if {$net eq "NULL"} {
      utl::error FLW 938 "No net for diode $diode, which was on $net_name"
    }
    [[$block findInst $diode] findITerm $term] connect $net
  }
  utl::info FLW 937 "[llength $detached] diodes back on their nets, $moved of them on a net that a repair split off"
}
