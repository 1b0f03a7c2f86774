# SRAM clocks from the registers' tree
#
# Each macro gets a clock buffer of its own beside its clock pins, driven from the input of the leaf
# buffer nearest to them, so that the macro is clocked at the level of the registers' leaves.
set block [ord::get_db_block]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry macro pin net
  dict lappend macro_pins $macro [list $pin $net]
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set count 0
dict for {macro pins} $macro_pins {
  set inst [$block findInst $macro]
  set clock_net [lindex $pins 0 1]
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    set box [[$inst findITerm [lindex $entry 0]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]

  # Nearest leaf buffer of the same clock's register tree
  set best ""
  set best_distance 0
  foreach leaf $leaf_buffers {
    if {![string match "*_${clock_net}_regs" [$leaf getName]]} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 914 "No leaf buffer of $clock_net for $macro"
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$count]
  set sram_net [odb::dbNet_create $block clknet_sram_$count]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $sram_net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $sram_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
utl::info FLW 915 "$count SRAMs clocked from the registers' tree"

# clk_reg's tree to the depth of clk_core's
#
# clk_reg drives 80 registers against about 3,400 on clk_core, so its tree came out 0.66 ns shallower
# at the slow corner. Five buffers after its root buffer make up most of that, which keeps the paths
# between the two clocks close to those of trees of one depth and leaves less to repair at the
# register port.
set root_net [$block findNet clk_reg_root]
set loads [$root_net getITerms]
set previous $root_net
for {set stage 0} {$stage < 5} {incr stage} {
  set delay [odb::dbInst_create $block $buffer_master clkbuf_reg_delay_$stage]
  set next [odb::dbNet_create $block clknet_reg_delay_$stage]
  $next setSigType CLOCK
  [$delay findITerm A] connect $previous
  [$delay findITerm X] connect $next
  set root_box [[$block findInst clk_reg_root_buffer] getBBox]
  $delay setLocation [$root_box xMin] [expr {[$root_box yMin] - ($stage + 1) * 3780}]
  $delay setPlacementStatus PLACED
  set previous $next
}
foreach iterm $loads {
  if {[$iterm isOutputSignal]} {
    continue
  }
  $iterm disconnect
  $iterm connect $previous
}

# Registers far from their leaf (narrow outline only, UPWELL_CTS_FAR_REGISTER in um, set by
# flow/narrow.mk)
#
# On the narrow route of commit b5fca7e the tree builder put the packer's output register
# u_packer.m_axis_tdata[1] (which also ends scan chain 2 at the north pins, and so stands 1.4 mm west
# of the other output registers) on a leaf with three registers at the east edge. Its leaf buffer
# stood 1,125 um from it, and its clock pin read 181 ps of slew at the typical corner against 150 ps.
# A register further than the limit from its leaf's driver moves onto the leaf, of the same start of
# the tree (the first driver up the tree that is not a buffer or an inverter, the same number of
# inverters and the same depth), whose driver is nearest to it and at most half as far, if that leaf
# has room under Liberty's fanout limit of 8. The freeze outline's tree, with which it was signed off,
# has no register further than 415 um from its leaf's driver.
proc cts_tree_start {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports {}
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      return [list port [lsort $ports] $inverters $depth]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      return [list [$inst getName]/[[$driver getMTerm] getName] $inverters $depth]
    }
    if {$kind eq "inv"} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list [$inst getName] unconnected $inverters $depth]
    }
  }
  return [list deep [$net getName] $inverters $depth]
}
proc cts_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cts_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc cts_is_register_clock {iterm} {
  return [expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]}]
}
if {[info exists ::env(UPWELL_CTS_FAR_REGISTER)]} {
  set far_register [ord::microns_to_dbu $::env(UPWELL_CTS_FAR_REGISTER)]
  # Leaf nets: driven by a buffer or an inverter, with a register clock pin among their loads
  set leaf_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[cts_is_register_clock $iterm]} {
        lappend leaf_nets $net
        break
      }
    }
  }
  set starts [dict create]
  foreach net $leaf_nets {
    dict set starts [$net getName] [cts_tree_start $net]
  }
  set far_moved 0
  foreach net $leaf_nets {
    set driver [cts_point [$net getFirstOutput]]
    set start [dict get $starts [$net getName]]
    foreach iterm [$net getITerms] {
      if {![cts_is_register_clock $iterm]} {
        continue
      }
      set sink [cts_point $iterm]
      set distance [cts_distance $sink $driver]
      if {$distance <= $far_register} {
        continue
      }
      set best ""
      set best_distance [expr {$distance / 2}]
      foreach other $leaf_nets {
        if {$other eq $net || [dict get $starts [$other getName]] ne $start || [llength [$other getITerms]] > 8} {
          continue
        }
        set other_distance [cts_distance $sink [cts_point [$other getFirstOutput]]]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      set name [[$iterm getInst] getName]
      if {$best eq ""} {
        utl::warn FLW 985 [format "%s is %.0f um from its leaf's driver on %s, and no leaf of the same start has room within half of that" \
          $name [ord::dbu_to_microns $distance] [$net getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      utl::info FLW 986 [format "%s moved from %s (driver %.0f um away) to %s (%.0f um away)" $name [$net getName] \
        [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
      incr far_moved
    }
  }
  utl::info FLW 987 "$far_moved registers far from their leaf's driver moved to a nearer leaf"
}

# Clock buffers pulled away from their loads by legalization (flow/cts_relocate.tcl)
source [file join [file dirname [info script]] cts_relocate.tcl]
cts_relocate

# Registers behind a macro
#
# The tree builder judges its nets by length as the crow flies, and legalization can put a buffer on
# the far side of a macro from the registers it clocks. Global routing finds no capacity over any
# macro, so such a net goes round it. On the route of commit 0f9092d, 16 clock nets reached 70
# registers that way, and 18 clock pins of fifo's read-back registers east of line2 read up to 295 ps
# of slew at the typical corner against 150 ps. Each net's registers more than 100 um from its driver,
# with a macro overlapping the box between the two, get a buffer of their own beside them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc macro_between {macro_boxes from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach box $macro_boxes {
    if {min($x1, $x2) < [$box xMax] && max($x1, $x2) > [$box xMin] && min($y1, $y2) < [$box yMax] && max($y1, $y2) > [$box yMin]} {
      return 1
    }
  }
  return 0
}
set far_limit [ord::microns_to_dbu 100.0]
set split 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [center [[$net getFirstOutput] getBBox]]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set sink [center [$iterm getBBox]]
    set distance [expr {abs([lindex $sink 0] - [lindex $driver 0]) + abs([lindex $sink 1] - [lindex $driver 1])}]
    if {$distance > $far_limit && [macro_between $macro_boxes $driver $sink]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_far_$split]
  set far_net [odb::dbNet_create $block clknet_far_$split]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [center [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $far_net
  }
  # At the register nearest their centre, which is on a row, since the centre can fall on a macro
  set center_x [expr {$sum_x / [llength $far]}]
  set center_y [expr {$sum_y / [llength $far]}]
  set nearest ""
  foreach iterm $far {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - $center_x) + abs([$box yMin] - $center_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $box
      set nearest_distance $distance
    }
  }
  $buffer setLocation [$nearest xMin] [$nearest yMin]
  $buffer setPlacementStatus PLACED
  incr split
  incr moved [llength $far]
}
utl::info FLW 964 "$split clock nets split, $moved registers behind a macro moved to a buffer of their own"
global_connect
detailed_placement

# Port budgets count from the built tree's mean arrival, so the constraints are read again now.
# SDC_FILE is gone by this stage, and UPWELL_FLOW_SDC names the same file.
set ::clock_tree_built 1
source $::env(UPWELL_FLOW_SDC)
estimate_parasitics -placement

# Timing repair with the final budgets. A trial netlist that misses by whole nanoseconds can keep the
# repair going for hours, so UPWELL_CTS_REPAIR_ARGS may bound it for such a run.
set repair_args {}
if {[info exists ::env(UPWELL_CTS_REPAIR_ARGS)]} {
  set repair_args $::env(UPWELL_CTS_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
