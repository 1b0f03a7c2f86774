# Spare groups of both outlines: names, cell mix and grid
#
# Every spare cell is named spare_GG_ROLE, GG being its group. A group stands on two rows: the two scan
# flops and the tie cells below, the gates and diodes above, left to right as listed.
source [file join [file dirname [file normalize [info script]]] plan.tcl]

set ::spare_prefix spare_
set ::spare_rows {
  {flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 tielo sg13g2_tielo tiehi sg13g2_tiehi}
  {nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 inv0 sg13g2_inv_1
   inv1 sg13g2_inv_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
   buf sg13g2_buf_2 delay sg13g2_dlygate4sd3_1 diode0 sg13g2_antennanp diode1 sg13g2_antennanp}
}

# Grid, in um. A lattice over the core, and a finer one in the loop channel between the state macros.
# A point that falls in a keep-out moves to the nearest free place within reach, or is dropped.
set ::spare_pitch 340.0
set ::spare_channel_columns 6
set ::spare_channel_rows 3
set ::spare_reach 100.0
set ::spare_clearance 2.0

proc spare_name {group role} {
  return [format "%s%02d_%s" $::spare_prefix $group $role]
}

# Group number and role of a spare instance, or an empty list
proc spare_role {inst} {
  if {[regexp "^${::spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> group role]} {
    return [list [scan $group %d] $role]
  }
  return {}
}

# Master of each role
proc spare_mix {} {
  set mix [dict create]
  foreach row $::spare_rows {
    foreach {role master} $row {
      dict set mix $role $master
    }
  }
  return $mix
}

# Flops stay off dont_touch, since the tree builder stops on such a flop (ODB-0370)
proc spare_kept {role} {
  return [expr {![string match flop* $role]}]
}

# Spare instances by group
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set found [spare_role $inst]
    if {[llength $found]} {
      dict lappend groups [lindex $found 0] $inst
    }
  }
  return $groups
}

# Width of a group in DBU, the wider of its two rows
proc spare_width {} {
  set widest 0
  foreach row $::spare_rows {
    set width 0
    foreach {role master} $row {
      incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Free stretches [x0 x1] of a list less the stretches cut out of it
proc spare_cut {stretches cuts} {
  foreach cut $cuts {
    lassign $cut c0 c1
    set kept {}
    foreach stretch $stretches {
      lassign $stretch s0 s1
      if {$c1 <= $s0 || $c0 >= $s1} {
        lappend kept $stretch
        continue
      }
      if {$c0 > $s0} {
        lappend kept [list $s0 $c0]
      }
      if {$c1 < $s1} {
        lappend kept [list $c1 $s1]
      }
    }
    set stretches $kept
  }
  return $stretches
}

proc spare_overlap {stretches others} {
  set common {}
  foreach stretch $stretches {
    lassign $stretch s0 s1
    foreach other $others {
      lassign $other o0 o1
      if {max($s0, $o0) < min($s1, $o1)} {
        lappend common [list [expr {max($s0, $o0)}] [expr {min($s1, $o1)}]]
      }
    }
  }
  return $common
}

# Lower-left corners of the groups on the outline's grid, in DBU, in group order: the loop channel, the
# lattice outside it, the column east of the state macros and two groups at the register port's pins
proc spare_grid {block} {
  set width [spare_width]
  set height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
  set core [$block getCoreArea]
  set origin [$core xMin]
  set clearance [ord::microns_to_dbu $::spare_clearance]
  set reach [ord::microns_to_dbu $::spare_reach]

  # Rows by height, and keep-outs
  set rows [dict create]
  set site 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set site [[$row getSite] getWidth]
  }
  set keep_outs {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # State macros by their part in the arrangement
  foreach {part master orientation x_rule y_rule} $::macro_plan {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match "*$part*" [$inst getName]]} {
        set macro($part) [$inst getBBox]
      }
    }
    if {![info exists macro($part)]} {
      error "no macro $part"
    }
  }

  # Targets: group centres in DBU
  set channel [list [$macro(a0) xMin] [$macro(a0) yMax] [$macro(a1) xMax] [$macro(b0) yMin]]
  lassign $channel cx0 cy0 cx1 cy1
  set targets {}
  for {set row 0} {$row < $::spare_channel_rows} {incr row} {
    for {set column 0} {$column < $::spare_channel_columns} {incr column} {
      lappend targets [list [expr {$cx0 + ($cx1 - $cx0) * (2 * $column + 1) / (2 * $::spare_channel_columns)}] \
        [expr {$cy0 + ($cy1 - $cy0) * (2 * $row + 1) / (2 * $::spare_channel_rows)}]]
    }
  }
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set lattice_rows {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    lappend lattice_rows $y
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
        lappend targets [list $x $y]
      }
    }
  }
  foreach y $lattice_rows {
    lappend targets [list [expr {([$macro(a1) xMax] + [$core xMax]) / 2}] $y]
  }
  set pins {}
  foreach port [$block getBTerms] {
    if {[string match s_axil_* [$port getName]]} {
      set box [$port getBBox]
      lappend pins [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $pins] == 0} {
    error "no register port pins"
  }
  set pin_y [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  set strip [expr {[$core xMin] + [ord::microns_to_dbu $::west_strip]}]
  foreach step {1 3} {
    lappend targets [list [expr {$strip + $clearance + $step * ($width + $clearance) / 2}] $pin_y]
  }

  # Each target to the nearest free place on two rows
  set places {}
  foreach target $targets {
    lassign $target tx ty
    set best ""
    foreach y [lsort -integer [dict keys $rows]] {
      set top [expr {$y + $height}]
      if {![dict exists $rows $top] || abs($top - $ty) > $reach} {
        continue
      }
      set cuts {}
      foreach box [concat $keep_outs $places] {
        lassign $box x0 y0 x1 y1
        if {$y0 < $top + $height + $clearance && $y1 + $clearance > $y} {
          lappend cuts [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
        }
      }
      set free [spare_cut [spare_overlap [dict get $rows $y] [dict get $rows $top]] $cuts]
      foreach stretch $free {
        lassign $stretch x0 x1
        set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {$x < $x0 || $x + $width > $x1} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $tx) + abs($top - $ty)}]
        if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
          set best [list $x $y [expr {$x + $width}] [expr {$y + 2 * $height}]]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend places $best
    }
  }
  return $places
}
