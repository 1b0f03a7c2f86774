# Procedures of the last repairs on the routed design (flow/eco_final.tcl)

# The detailed router's arguments, as ORFS's detailed routing step builds them
proc eco_final_routing_args {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1] $arguments]
}

# Extraction in a separate process (flow/eco_extract.tcl), read back with the sign-off's capacitance
# scale at each corner, as the router's ECO does
proc eco_final_extract {name} {
  set db $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $db
  set ::env(UPWELL_EXTRACT_DB) $db
  set ::env(UPWELL_EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_splash -exit -threads $::env(NUM_CORES) $::eco_dir/eco_extract.tcl \
    >& $::env(LOG_DIR)/$name.log
  file delete $db
  set source [open $spef]
  set text [read $source]
  close $source
  foreach {corner scale} $::env(UPWELL_CORNER_CAP_SCALE) {
    set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
    set target [open $scaled w]
    puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $target
    read_spef -corner $corner $scaled
  }
}

# Clock leaves: buffers on a clock net whose loads include a register or macro clock pin. Returns a
# dict of leaf name to {arrival at its output, clock names}.
proc eco_final_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set pin [get_pins [$inst getName]/X]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict set leaves [$inst getName] [list [get_property $pin arrival_max_rise] $clocks]
  }
  return $leaves
}

proc eco_final_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Medians of the leaves' arrivals by clock
proc eco_final_leaf_medians {leaves} {
  set groups {}
  dict for {name item} $leaves {
    lassign $item arrival clocks
    dict lappend groups $clocks $arrival
  }
  set medians {}
  dict for {clocks arrivals} $groups {
    dict set medians $clocks [list [eco_final_median $arrivals] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $medians
}

# Late leaves, as a list of {name arrival median clocks}
proc eco_final_late_leaves {} {
  set leaves [eco_final_leaves]
  set medians [eco_final_leaf_medians $leaves]
  set late {}
  dict for {name item} $leaves {
    lassign $item arrival clocks
    set median [lindex [dict get $medians $clocks] 0]
    if {$arrival > $median + $::eco_final_clock_late} {
      lappend late [list $name $arrival $median $clocks]
    }
  }
  return $late
}

proc eco_final_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# True when a macro overlaps the box spanned by two points
proc eco_final_macro_between {a b} {
  lassign $a ax ay
  lassign $b bx by
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Where a clock net's tree starts: the first driver up the tree that is not a buffer or an inverter
# (a clock gate's output, the clock port, or another cell), with the number of inverters on the way.
# A leaf may only move between nets of one start. On the narrow outline the move compared clock names
# alone, and it moved four leaf buffers of the feeder's gated clock (u_byte_feeder.result_clock) onto
# the ungated tree of clk_core, so that 16 test result registers lost their clock gate; sign-off's
# frozen-netlist check found the changed logic.
proc eco_final_clock_start {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports {}
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      return [list port [lsort $ports] $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      return [list [$inst getName]/[[$driver getMTerm] getName] $inverters]
    }
    if {$kind eq "inv"} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list [$inst getName] unconnected $inverters]
    }
  }
  return [list deep [$net getName] $inverters]
}

# Move each late leaf onto the input net of the nearest on-time leaf of its clock, from the same start
# of the tree (eco_final_clock_start), that can take it
proc eco_final_move_leaves {late} {
  if {[llength $late] == 0} {
    return
  }
  set block [ord::get_db_block]
  set leaves [eco_final_leaves]
  set medians [eco_final_leaf_medians $leaves]
  set reach [ord::microns_to_dbu $::eco_final_clock_reach]
  set late_names {}
  foreach item $late {
    lappend late_names [lindex $item 0]
  }
  foreach item $late {
    lassign $item name arrival median clocks
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set here [eco_final_center [$input getBBox]]
    set start [eco_final_clock_start [$input getNet]]
    set best ""
    set best_distance $reach
    dict for {other other_item} $leaves {
      lassign $other_item other_arrival other_clocks
      if {$other in $late_names || $other_clocks ne $clocks || abs($other_arrival - $median) > $::eco_final_clock_on_time} {
        continue
      }
      set net [[[$block findInst $other] findITerm A] getNet]
      if {$net eq [$input getNet] || [llength [$net getITerms]] > $::eco_final_clock_fanout
          || [eco_final_clock_start $net] ne $start} {
        continue
      }
      foreach iterm [$net getITerms] {
        set point [eco_final_center [$iterm getBBox]]
        set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$distance < $best_distance && ![eco_final_macro_between $here $point]} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 973 "No on-time clock net within $::eco_final_clock_reach um of late leaf $name"
      continue
    }
    set old [$input getNet]
    disconnect_pin [$old getName] $name/A
    connect_pin [$best getName] $name/A
    utl::info FLW 974 [format "%s, %.3f ns against a median of %.3f ns, moved from %s to %s (%.0f um away)" \
      $name $arrival $median [$old getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# Macro pins over the ECO's limits (eco.mk) get a strong buffer, as in the router's ECO
# (flow/eco_drive.tcl): an output beside the macro pin, an input beside its driver, so the macro or the
# weak driver sees one short load. Left to the design-rule repair on the route of commit 4070831,
# a0's B_DOUT[29] got a buf_1 wire repeater that drove 79 fF, and its read path missed setup by
# 0.067 ns at sign-off.
set ::eco_final_macro_count 0
proc eco_final_macro_pins {} {
  set buffered {}
  set block [ord::get_db_block]
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set targets {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin slew_max] <= $::env(UPWELL_ECO_MACRO_SLEW)} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_full_name $net] in $buffered} {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    lappend targets [list $net [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      "slew [format %.3f [get_property $pin slew_max]] ns at [get_full_name $pin]"]
    lappend buffered [get_full_name $net]
  }
  foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $buffered} {
      continue
    }
    set capacitance [eco_final_net_capacitance $net]
    if {$capacitance <= $::env(UPWELL_ECO_MACRO_CAP)} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    lappend targets [list $net [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      "[format %.1f [expr {$capacitance * 1000}]] fF on [get_full_name $pin]"]
    lappend buffered [get_full_name $net]
  }
  foreach target $targets {
    lassign $target net x y reason
    insert_buffer -buffer_cell $::env(UPWELL_ECO_DRIVE_BUFFER) -net $net -location [list $x $y] \
      -buffer_name eco_final_macro_$::eco_final_macro_count -net_name eco_final_macro_net_$::eco_final_macro_count
    utl::info FLW 980 "eco_final_macro_$::eco_final_macro_count on [get_full_name $net], $reason"
    incr ::eco_final_macro_count
  }
}

# Worst capacitance of a net over the corners
proc eco_final_net_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance]
      && ![regexp {Total capacitance: ([0-9.]+)} $text -> capacitance]} {
    utl::error FLW 975 "No capacitance in the report of net [get_full_name $net]"
  }
  return $capacitance
}

# Misses of slew and capacitance, and macro pins over the ECO's limits for them. Fanout is left to the
# repair: sta::max_fanout_violation_count stopped this session with signal 11 in CheckFanouts::check.
proc eco_final_rule_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] ne "" && [get_property $pin slew_max] > $::env(UPWELL_ECO_MACRO_SLEW)} {
      puts "eco final: slew [format %.3f [get_property $pin slew_max]] ns at [get_full_name $pin]"
      incr misses
    }
  }
  foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set capacitance [eco_final_net_capacitance $net]
    if {$capacitance > $::env(UPWELL_ECO_MACRO_CAP)} {
      puts "eco final: [format %.1f [expr {$capacitance * 1000}]] fF on [get_full_name $pin]"
      incr misses
    }
  }
  return $misses
}

# Antenna pins over the limit, as a list of {instance pin ratio required}. The report's lines are read
# in full: a line that fits no known form stops the step.
proc eco_final_antenna_pins {report} {
  file delete $report
  set count [check_antennas -report_file $report]
  set pins {}
  if {$count == 0 && ![file exists $report]} {
    return $pins
  }
  set pin ""
  set ratio ""
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Layer: } $line]} {
      continue
    } elseif {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^Pin: +(\S+)/(\S+) \(} $line -> inst term]} {
      set pin [list $inst $term]
    } elseif {[regexp {^(Partial|Cumulative) (side )?area ratio: +([0-9.]+)$} $line -> kind side value]} {
      set ratio $value
    } elseif {[regexp {^Required ratio: +([0-9.]+) \([A-Za-z ]+\)( \(VIOLATED\))?$} $line -> required violated]} {
      if {$violated ne "" && $pin ne ""} {
        lappend pins [concat $pin $ratio $required]
      }
    } else {
      close $source
      utl::error FLW 976 "Unread line in the antenna report $report: $line"
    }
  }
  close $source
  return $pins
}

# Gate areas of the standard cells' inputs, from the cell LEF
proc eco_final_gate_areas {} {
  set areas {}
  set source [open $::env(SC_LEF)]
  set macro ""
  set pin ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $macro ne "" && $pin ne ""} {
      dict set areas $macro $pin $area
    }
  }
  close $source
  return $areas
}

# Resize each antenna pin's cell to the smallest cell of the same function, with the same pins, whose
# gate area on that pin brings the worst ratio within eco_final_antenna_fill of the limit
proc eco_final_resize_antenna_pins {pins} {
  if {[llength $pins] == 0} {
    return
  }
  set areas [eco_final_gate_areas]
  set worst {}
  foreach item $pins {
    lassign $item inst term ratio required
    set key [list $inst $term]
    set share [expr {$ratio / $required}]
    if {![dict exists $worst $key] || [dict get $worst $key] < $share} {
      dict set worst $key $share
    }
  }
  set block [ord::get_db_block]
  dict for {key share} $worst {
    lassign $key name term
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_[0-9]+$} $master -> family] || ![dict exists $areas $master $term]} {
      utl::warn FLW 977 "No larger size known for $master at antenna pin $name/$term"
      continue
    }
    set need [expr {[dict get $areas $master $term] * $share / $::eco_final_antenna_fill}]
    set terms [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    set choice ""
    foreach candidate [dict keys $areas ${family}_*] {
      set other [[ord::get_db] findMaster $candidate]
      if {$other eq "NULL" || ![regexp "^${family}_\[0-9\]+$" $candidate]
          || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $terms
          || ![dict exists $areas $candidate $term] || [dict get $areas $candidate $term] < $need} {
        continue
      }
      if {$choice eq "" || [$other getWidth] < [[[ord::get_db] findMaster $choice] getWidth]} {
        set choice $candidate
      }
    }
    if {$choice eq ""} {
      utl::warn FLW 977 "No size of $family has the gate area for antenna pin $name/$term"
      continue
    }
    replace_cell $name $choice
    utl::info FLW 978 [format "%s resized from %s to %s for antenna ratio %.2f of the limit on %s" \
      $name $master $choice $share $term]
  }
}

# Cells, connections and wires before a round of changes
proc eco_final_record {} {
  set block [ord::get_db_block]
  set ::eco_final_placed {}
  foreach inst [$block getInsts] {
    dict set ::eco_final_placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  set ::eco_final_connections {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set ::eco_final_connections [$net getName] [lsort $pins]
  }
  global_route -start_incremental
}

# Legalize the new and resized cells, clear the wires of every net whose pins changed or moved, and
# route. The repairs clear the wires of the nets they touch themselves.
proc eco_final_route {routing_args} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_final_placed $name]} {
      continue
    }
    lassign [dict get $::eco_final_placed $name] master location status
    if {$status eq "PLACED" && $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco.rpt

  set stale 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {![dict exists $::eco_final_placed [$inst getName]]} {
        set moved 1
        continue
      }
      lassign [dict get $::eco_final_placed [$inst getName]] master location
      if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        set moved 1
      }
    }
    set changed [expr {$moved || ![dict exists $::eco_final_connections $name]
                       || [dict get $::eco_final_connections $name] ne [lsort $pins]}]
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    }
    if {[$net getWire] eq "NULL" && [llength $pins] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  utl::info FLW 979 "$unrouted nets to route again, $stale of them changed and cleared here"
  detailed_route {*}$routing_args
}

proc eco_final_report {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
  set medians [eco_final_leaf_medians [eco_final_leaves]]
  dict for {clocks item} $medians {
    lassign $item median lowest highest count
    puts [format "clock leaves of %s: %d, output arrival %.3f to %.3f ns, median %.3f ns" $clocks $count \
      $lowest $highest $median]
  }
  puts "== $label, pair loop"
  report_checks -path_delay max -to [get_pins -of_objects [get_cells u_mq_core.*] -filter "direction == input"] \
    -fields {cap slew} -digits 3
}
