# Useful skew for the last ECO on the narrow outline (UPWELL_ECO_USEFUL_SKEW, flow/eco_final.tcl)
#
# On the narrow route of commit 10b82cd sign-off read setup -0.377 ns at 16 endpoints of the pair loop
# (u_mq_core.lane_bits[0] to u_mq_core.code_high[6], 50 stages), with launch and capture clocked at
# the median leaf (1.903 ns at the slow corner). Sizing had nothing left to give on the path, and
# setup repair with buffers inserted none, since new nets have no parasitics in this session
# (EST-0027). Each round, ahead of the setup repair, the clock of registers on setup misses moves:
# - A register that launches a miss moves from its leaf net to the net that feeds its leaf buffer, so
#   that its clock comes one buffer earlier, where the paths that it captures keep eco_skew_margin
#   of setup, the parent net has room under Liberty's fanout limit, its driver is within
#   eco_skew_reach um, and the register's clock stays no earlier than the clock's earliest register.
# - A register that captures a miss moves onto a nearby leaf net whose registers are clocked later,
#   or else gets a clock delay cell of its own (a buf_1 or one of the delay gates, the smallest that
#   covers the miss), where the paths that it launches keep eco_skew_margin of setup, by no more than
#   eco_skew_limit, and its clock stays within eco_skew_spread of the clock's earliest register.
#   The specification holds each clock's skew within 0.6 ns (make clock-report).
# A moved register keeps its start of the tree (eco_final_clock_start), so a gated one keeps its gate.
# Hold of the paths whose margin these moves take is repaired in the same round.

set ::eco_skew_margin 0.05
set ::eco_skew_limit 0.3
set ::eco_skew_spread 0.55
set ::eco_skew_reach 150
set ::eco_skew_endpoints 300
# Clock delay cells from the smallest delay up, about 0.09, 0.21, 0.29 and 0.58 ns at the slow corner
set ::eco_skew_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::eco_skew_count 0

# Arrival of the clock at a register's clock pin, after the timer has caught up with the edits
proc eco_skew_clock_arrival {name} {
  sta::worst_slack_cmd max
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

proc eco_skew_is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Leaf nets: driven by a buffer, with register clock pins among their loads. Returns a dict of net
# name to {latest and earliest arrival at its register clock pins, their points, load count, clocks}.
proc eco_skew_leaf_nets {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set latest ""
    set earliest ""
    set points {}
    set loads 0
    set clocks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] ne "CLK" || ![eco_skew_is_register [$iterm getInst]]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
      if {[llength $pin] != 1} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
      lappend points [eco_final_center [$iterm getBBox]]
    }
    if {$latest ne ""} {
      dict set leaves [$net getName] [list $latest $earliest $points $loads $clocks]
    }
  }
  return $leaves
}

# Earliest register clock arrival of each clock
proc eco_skew_clock_minimums {leaves} {
  set minimums {}
  dict for {net item} $leaves {
    lassign $item latest earliest points loads clocks
    if {![dict exists $minimums $clocks] || $earliest < [dict get $minimums $clocks]} {
      dict set minimums $clocks $earliest
    }
  }
  return $minimums
}

# Worst setup slack of the paths from or to a register (-from the cell, -to its data pins)
proc eco_skew_out_slack {name} {
  set slack 1e9
  foreach path [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc eco_skew_in_slack {name} {
  set slack 1e9
  set pins [get_pins -quiet [list $name/D $name/SCD $name/SCE]]
  if {[llength $pins]} {
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

# Registers at the ends of setup misses: a dict of capture registers and one of launch registers, each
# to the worst slack of its misses
proc eco_skew_misses {} {
  set captures [dict create]
  set launches [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $::eco_skew_endpoints -endpoint_path_count 1 \
                  -slack_max 0.0] {
    set slack [get_property $path slack]
    foreach {kind pin} [list capture [get_property $path endpoint] launch [get_property $path startpoint]] {
      if {[catch {get_cells -of_objects $pin} cells] || [llength $cells] != 1} {
        continue
      }
      set name [get_full_name $cells]
      set inst [sta::sta_to_db_inst $cells]
      if {![eco_skew_is_register $inst]} {
        continue
      }
      if {$kind eq "capture"} {
        if {![dict exists $captures $name] || $slack < [dict get $captures $name]} {
          dict set captures $name $slack
        }
      } elseif {![dict exists $launches $name] || $slack < [dict get $launches $name]} {
        dict set launches $name $slack
      }
    }
  }
  return [list $captures $launches]
}

# The register's clock pin, its net and that net's driving buffer, or {} where the net is no leaf
proc eco_skew_leaf_of {name} {
  # The database's names escape the brackets that the timer's names carry plain
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    return {}
  }
  set net [$clock_iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $clock_iterm $net [$driver getInst]]
}

proc eco_skew_move_clock {name from to} {
  disconnect_pin $from $name/CLK
  connect_pin $to $name/CLK
}

# Launch registers: one buffer earlier
proc eco_skew_launch_early {launches leaves} {
  set minimums [eco_skew_clock_minimums $leaves]
  set reach [ord::microns_to_dbu $::eco_skew_reach]
  set moved 0
  dict for {name slack} $launches {
    set leaf [eco_skew_leaf_of $name]
    if {$leaf eq {}} {
      continue
    }
    lassign $leaf clock_iterm net buffer
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL" || [$parent getFirstOutput] eq "NULL"} {
      continue
    }
    set arrival [eco_skew_clock_arrival $name]
    set earlier [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set clocks [lsort [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]]
    if {$arrival eq "" || ![string is double -strict $earlier] || ![dict exists $minimums $clocks]} {
      continue
    }
    set shift [expr {$arrival - $earlier}]
    set in_slack [eco_skew_in_slack $name]
    set here [eco_final_center [$clock_iterm getBBox]]
    set there [eco_final_center [[$parent getFirstOutput] getBBox]]
    set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
    set loads [expr {[llength [$parent getITerms]] - 1}]
    if {$in_slack - $shift < $::eco_skew_margin || $earlier < [dict get $minimums $clocks]
        || $loads >= $::eco_final_clock_fanout || $distance > $reach} {
      utl::info FLW 993 [format "useful skew: launch %s (setup %.3f ns) stays: %.3f ns earlier would leave %.3f ns into it, %d loads on %s, %.0f um away" \
        $name $slack $shift [expr {$in_slack - $shift}] $loads [$parent getName] [ord::dbu_to_microns $distance]]
      continue
    }
    eco_skew_move_clock $name [$net getName] [$parent getName]
    utl::info FLW 991 [format "useful skew: launch %s (setup %.3f ns) moved from %s to %s, %.3f ns earlier" \
      $name $slack [$net getName] [$parent getName] $shift]
    incr moved
  }
  return $moved
}

# Capture registers: a later leaf, or a clock delay cell
proc eco_skew_capture_late {captures leaves} {
  set block [ord::get_db_block]
  set minimums [eco_skew_clock_minimums $leaves]
  set reach [ord::microns_to_dbu $::eco_skew_reach]
  set starts [dict create]
  set moved 0
  dict for {name slack} $captures {
    set leaf [eco_skew_leaf_of $name]
    if {$leaf eq {}} {
      continue
    }
    lassign $leaf clock_iterm net buffer
    set arrival [eco_skew_clock_arrival $name]
    set clocks [lsort [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]]
    if {$arrival eq "" || ![dict exists $minimums $clocks]} {
      continue
    }
    set out_slack [eco_skew_out_slack $name]
    set limit [expr {min($::eco_skew_limit, $out_slack - $::eco_skew_margin,
      [dict get $minimums $clocks] + $::eco_skew_spread - $arrival)}]
    set need [expr {-$slack + $::eco_skew_margin}]
    if {$limit < 0.12} {
      utl::info FLW 993 [format "useful skew: capture %s (setup %.3f ns) stays: %.3f ns later at most" $name $slack $limit]
      continue
    }
    if {![dict exists $starts [$net getName]]} {
      dict set starts [$net getName] [eco_final_clock_start $net]
    }
    set start [dict get $starts [$net getName]]
    set here [eco_final_center [$clock_iterm getBBox]]
    # The leaf with the smallest shift that covers the need, or else the largest shift under the limit
    set best ""
    set best_shift 0
    dict for {other item} $leaves {
      lassign $item other_arrival other_earliest points loads
      set shift [expr {$other_arrival - $arrival}]
      if {$other eq [$net getName] || $loads >= $::eco_final_clock_fanout || $shift <= 0.02 || $shift > $limit} {
        continue
      }
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1]) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      if {![dict exists $starts $other]} {
        dict set starts $other [eco_final_clock_start [$block findNet $other]]
      }
      if {[dict get $starts $other] ne $start} {
        continue
      }
      set covers [expr {$shift >= $need}]
      set best_covers [expr {$best ne "" && $best_shift >= $need}]
      if {$best eq "" || ($covers && (!$best_covers || $shift < $best_shift)) || (!$covers && !$best_covers && $shift > $best_shift)} {
        set best $other
        set best_shift $shift
      }
    }
    if {$best ne "" && $best_shift >= $need} {
      eco_skew_move_clock $name [$net getName] $best
      dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
      utl::info FLW 991 [format "useful skew: capture %s (setup %.3f ns) moved from %s to %s, %.3f ns later" \
        $name $slack [$net getName] $best $best_shift]
      incr moved
      continue
    }
    # A clock delay cell beside the register: the smallest cell that covers the need within the limit,
    # or else the largest within it
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set index [incr ::eco_skew_count]
    insert_buffer -buffer_cell [lindex $::eco_skew_cells 0] -net [$net getName] -load_pins [get_pins $name/CLK] \
      -location $location -buffer_name eco_skew_${index}_ -net_name eco_skew_net_${index}_
    set cell [get_cells eco_skew_${index}_*]
    set delay_net [[[sta::sta_to_db_inst $cell] findITerm X] getNet]
    $delay_net setSigType CLOCK
    set chosen ""
    set chosen_shift 0
    foreach master $::eco_skew_cells {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      set shift [expr {[eco_skew_clock_arrival $name] - $arrival}]
      if {$shift > $limit} {
        break
      }
      set chosen $master
      set chosen_shift $shift
      if {$shift >= $need} {
        break
      }
    }
    if {$chosen eq ""} {
      # Even the smallest cell is too slow: take it out again
      set input_net [[[sta::sta_to_db_inst $cell] findITerm A] getNet]
      disconnect_pin [$delay_net getName] $name/CLK
      connect_pin [$input_net getName] $name/CLK
      delete_instance $cell
      delete_net [$delay_net getName]
      utl::info FLW 993 [format "useful skew: capture %s (setup %.3f ns) stays: %.3f ns later at most, a delay cell gives more" \
        $name $slack $limit]
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
    utl::info FLW 991 [format "useful skew: capture %s (setup %.3f ns) clocked through %s (%s), %.3f ns later" \
      $name $slack [get_full_name $cell] $chosen $chosen_shift]
    incr moved
  }
  return $moved
}

proc eco_skew_registers {} {
  lassign [eco_skew_misses] captures launches
  if {[dict size $captures] == 0 && [dict size $launches] == 0} {
    utl::info FLW 990 "useful skew: no register misses setup"
    return
  }
  set early [eco_skew_launch_early $launches [eco_skew_leaf_nets]]
  lassign [eco_skew_misses] captures launches
  set late [eco_skew_capture_late $captures [eco_skew_leaf_nets]]
  utl::info FLW 992 "useful skew: $early launch registers earlier, $late capture registers later"
}
