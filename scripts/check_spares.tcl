# Spare groups of a routed database (CHECK_ODB), run from the repository root

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  if {[llength $failures] <= 40} {
    puts "FAIL: $message"
  }
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: no database in CHECK_ODB"
  puts "check_spares: FAIL"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
source flow/spare_plan.tcl
source scripts/cell_area.tcl

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]
}

# The router's antenna diodes load no logic
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [llength [spare_role $inst]] == 0}]
}

# Instance pins on a net other than the given one, and the net's ports
proc loads_of {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip} {
      lappend loads [pin_name $iterm]
    }
  }
  foreach port [$net getBTerms] {
    lappend loads [$port getName]
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver of a net up through buffers and inverters: a port name, an instance pin, or empty
proc source_of {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Scan data pins and scan_out ports that a net reaches through buffers and inverters, and any other load
proc chain_sinks {net} {
  set sinks {}
  foreach port [$net getBTerms] {
    lappend sinks [list port [$port getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks [list scan [$inst getName]]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [list other [pin_name $iterm]]
    }
  }
  return $sinks
}

# Clock port at the root of a clock net, through the tree's buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tied {ties role iterm} {
  return [expr {[dict exists $ties $role] && [$iterm getNet] eq [dict get $ties $role]}]
}

# Groups against the grid of this outline
set groups [spare_groups $block]
set places [spare_grid $block]
set mix [spare_mix]
set count [llength $places]
puts "[dict size $groups] spare groups found, $count places on the grid"
for {set group 0} {$group < $count} {incr group} {
  if {![dict exists $groups $group]} {
    fail "spare group $group is missing"
  }
}
foreach group [dict keys $groups] {
  if {$group >= $count} {
    fail "spare group $group has no place on the grid"
  }
}

set height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
set spare_area 0.0
set spare_cells 0
foreach group [lsort -integer [dict keys $groups]] {
  set label [format "spare group %02d" $group]
  set insts [dict create]
  foreach inst [dict get $groups $group] {
    dict set insts [lindex [spare_role $inst] 1] $inst
  }

  # Mix
  dict for {role master} $mix {
    if {![dict exists $insts $role]} {
      fail "$label: [spare_name $group $role] ($master) is missing"
    } elseif {[master_of [dict get $insts $role]] ne $master} {
      fail "$label: [spare_name $group $role] is [master_of [dict get $insts $role]], not $master"
    }
  }
  dict for {role inst} $insts {
    if {![dict exists $mix $role]} {
      fail "$label: [$inst getName] is not part of the mix"
      dict unset insts $role
    }
  }

  # Places, side by side on the group's two rows, and fixed. A flop can come back from the repairs at
  # global routing as PLACED (spare_28_flop1 on the global route of a3016f1), so it need only keep its
  # place.
  if {$group < $count} {
    lassign [lindex $places $group] x0 y0
    set y $y0
    foreach row $::spare_rows {
      set x $x0
      foreach {role master} $row {
        if {[dict exists $insts $role]} {
          set inst [dict get $insts $role]
          lassign [$inst getLocation] ix iy
          if {$ix != $x || $iy != $y} {
            fail [format "%s: %s at (%.2f, %.2f), planned (%.2f, %.2f)" $label [$inst getName] \
              [ord::dbu_to_microns $ix] [ord::dbu_to_microns $iy] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
          }
          if {[$inst getPlacementStatus] ni {FIRM LOCKED} && ![string match flop* $role]} {
            fail "$label: [$inst getName] is [$inst getPlacementStatus], not fixed"
          }
        }
        incr x [[[ord::get_db] findMaster $master] getWidth]
      }
      incr y $height
    }
  }

  # Keeping: gates and ties dont_touch, flops not
  dict for {role inst} $insts {
    if {[$inst isDoNotTouch] != [spare_kept $role]} {
      fail "$label: [$inst getName] has dont_touch [$inst isDoNotTouch]"
    }
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      set box [$inst getBBox]
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
      incr spare_cells
    }
  }

  # Tie cells drive only their own group
  set ties [dict create]
  foreach role {tielo tiehi} {
    if {![dict exists $insts $role]} {
      continue
    }
    set tie [dict get $insts $role]
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      fail "$label: [$tie getName] drives nothing"
      continue
    }
    set net [$output getNet]
    dict set ties $role $net
    foreach port [$net getBTerms] {
      fail "$label: [$tie getName] drives port [$port getName]"
    }
    foreach load [$net getITerms] {
      if {[is_diode [$load getInst]]} {
        continue
      }
      set found [spare_role [$load getInst]]
      if {[llength $found] == 0 || [lindex $found 0] != $group} {
        fail "$label: [$tie getName] drives [pin_name $load], outside the group"
      }
    }
  }

  dict for {role inst} $insts {
    switch -glob $role {
      tie* {}
      diode* {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet] $iterm]] > 0} {
            fail "$label: [pin_name $iterm] is connected to [join [loads_of [$iterm getNet] $iterm] {, }]"
          }
        }
      }
      flop* {
        if {![tied $ties tielo [$inst findITerm D]]} {
          fail "$label: [$inst getName]/D is not on the group's low tie"
        }
        if {![tied $ties tiehi [$inst findITerm RESET_B]]} {
          fail "$label: [$inst getName]/RESET_B is not on the group's high tie"
        }

        # Clock from the tree
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
          fail "$label: [$inst getName] has no clock"
        } else {
          set driver [$clock getFirstOutput]
          set root [clock_root $clock]
          if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || $root ni {clk_core clk_reg}} {
            fail "$label: [$inst getName] is clocked by [$clock getName], not a leaf of the clk_core or clk_reg tree"
          }
        }

        # Scan enable, and a place in a chain
        set enable [source_of [[$inst findITerm SCE] getNet]]
        if {$enable ne [list port scan_en]} {
          fail "$label: [$inst getName]/SCE is not driven from scan_en"
        }
        set data [source_of [[$inst findITerm SCD] getNet]]
        if {!([lindex $data 0] eq "port" && [string match scan_in* [lindex $data 1]]) &&
            !([lindex $data 0] eq "pin" && [[[lindex $data 1] getMTerm] getName] eq "Q"
              && [[[lindex $data 1] getInst] findITerm SCD] ne "NULL")} {
          fail "$label: [$inst getName]/SCD does not come from a chain"
        }
        set output [[$inst findITerm Q] getNet]
        set sinks [expr {$output eq "NULL" ? {} : [chain_sinks $output]}]
        if {[llength $sinks] != 1 || [lindex $sinks 0 0] eq "other" ||
            ([lindex $sinks 0 0] eq "port" && ![string match scan_out* [lindex $sinks 0 1]])} {
          fail "$label: [$inst getName]/Q reaches [expr {[llength $sinks] ? [join $sinks {, }] : {nothing}}], not one scan input or scan_out"
        }
      }
      default {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
          }
          if {[$iterm isInputSignal] && ![tied $ties tielo $iterm] && ![tied $ties tiehi $iterm]} {
            fail "$label: [pin_name $iterm] is not on a tie cell of the group"
          }
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet] $iterm]] > 0} {
            fail "$label: [pin_name $iterm] drives [join [loads_of [$iterm getNet] $iterm] {, }]"
          }
        }
      }
    }
  }
}

set used [dict get [cell_utilization $block] cell_area]
puts [format "%d spare cells without diodes, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $spare_cells $spare_area [expr {100.0 * $spare_area / $used}] $used]
if {[llength $failures]} {
  puts "check_spares: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_spares: PASS, $count groups"
