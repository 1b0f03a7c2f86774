# Procedures of the ECOs on the routed design, in the router's session (flow/eco.tcl) and in the last
# ECO's own session (flow/eco_final.tcl)
set ::eco_dir [file dirname [file normalize [info script]]]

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
# scale at each corner
proc eco_extract {name} {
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
# Late leaves, as a list of {name arrival median clocks}. Useful-skew delay cells (eco_skew_*,
# flow/eco_skew.tcl) are late on purpose and are left out.
proc eco_final_late_leaves {} {
  set leaves [eco_final_leaves]
  set medians [eco_final_leaf_medians $leaves]
  set late {}
  dict for {name item} $leaves {
    lassign $item arrival clocks
    set median [lindex [dict get $medians $clocks] 0]
    if {$arrival > $median + $::eco_final_clock_late && ![string match eco_skew_* $name]} {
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

# The buffer that drives a leaf's input net and nothing else, or NULL
proc eco_final_pass_through {leaf} {
  set net [[$leaf findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match eco_skew_* [$driver getName]]
      || [llength [$net getITerms]] != 2} {
    return NULL
  }
  if {[[$driver findITerm A] getNet] eq "NULL"} {
    return NULL
  }
  return $driver
}

# Move each late leaf one buffer up, or onto the input net of the nearest on-time leaf of its clock
#
# A late leaf whose driver is a buffer with no other load climbs: it joins that buffer's input net and
# the buffer is removed, so the leaf comes one buffer earlier from the same start of the tree. On the
# narrow route of commit b80a6e3 four leaves of the feeder's gated result clock (clkbuf_far_11 to 14)
# ended 0.55 to 0.77 ns after the median leaf, each behind a builder's leaf buffer 270 um away on the
# other side of a macro, with no on-time net of the same gate within reach. Every other late leaf
# moves onto the nearest on-time net of the same start of the tree (eco_final_clock_start).
proc eco_final_move_leaves {late} {
  if {[llength $late] == 0} {
    return
  }
  set block [ord::get_db_block]
  set rest {}
  foreach item $late {
    lassign $item name arrival median
    set leaf [$block findInst $name]
    set driver [eco_final_pass_through $leaf]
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
  if {[llength $rest] == 0} {
    return
  }

  set leaves [eco_final_leaves]
  set reach [ord::microns_to_dbu $::eco_final_clock_reach]
  set late_names {}
  foreach item $rest {
    lappend late_names [lindex $item 0]
  }
  foreach item $rest {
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

# Buffers beside pins that sizing can't help
#
# Macro pins over the ECO's limits (eco.mk) get a strong buffer: an output beside the macro pin, an
# input beside its driver, so that the macro or the weak driver sees one short load. Left to the
# design-rule repair on the route of commit 4070831, a0's B_DOUT[29] got a buf_1 wire repeater that
# drove 79 fF, and its read path missed setup by 0.067 ns at sign-off. On the route of commit e0c8b28,
# sign-off read seven state macro address pins at 0.61 to 0.67 ns against their 0.595 ns limit, each
# driven by a nand3_1 about 50 um away, and two macro outputs at 68 fF against 64 fF.
#
# insert_buffer adds a number of its own to each name, so names stay unique across sessions
set ::eco_buffer_count 0
proc eco_buffer {prefix net location reason} {
  set index $::eco_buffer_count
  incr ::eco_buffer_count
  insert_buffer -buffer_cell $::env(UPWELL_ECO_DRIVE_BUFFER) -net $net -location $location \
    -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  utl::info FLW 980 "${prefix}_$index on [get_full_name $net], $reason"
}

proc eco_pin_location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Buffers at macro pins over the limits. Returns the names of the nets buffered.
proc eco_macro_pins {prefix} {
  set buffered {}
  set targets {}
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin slew_max] <= $::env(UPWELL_ECO_MACRO_SLEW)} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_full_name $net] in $buffered} {
      continue
    }
    lappend targets [list $net [eco_pin_location $driver] \
      "slew [format %.3f [get_property $pin slew_max]] ns at [get_full_name $pin]"]
    lappend buffered [get_full_name $net]
  }
  foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $buffered} {
      continue
    }
    set capacitance [eco_net_capacitance $net]
    if {$capacitance <= $::env(UPWELL_ECO_MACRO_CAP)} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    lappend targets [list $net [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      "[format %.1f [expr {$capacitance * 1000}]] fF on [get_full_name $pin]"]
    lappend buffered [get_full_name $net]
  }
  foreach target $targets {
    lassign $target net location reason
    eco_buffer $prefix $net $location $reason
  }
  return $buffered
}

# Buffers beside the drivers of nets still over Liberty's slew or capacitance limit after the
# design-rule repair, which in these rounds has no wire estimate (EST-0027) and can leave a net as it
# was. On the route of commit 1ea7fbe an o21ai_1 drove a flop 260 um away at 2.54 ns against 2.51 ns
# through rounds 3 to 5. Macro outputs are left to eco_macro_pins.
proc eco_rule_buffers {} {
  set targets {}
  foreach kind {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $kind -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![string match "*(VIOLATED)" $line]} {
        continue
      }
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
      }
      if {$pin eq ""} {
        utl::error FLW 939 "No pin $name of the $kind report"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $targets [get_full_name $net]]} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      dict set targets [get_full_name $net] [list $net [eco_pin_location $driver] "$kind [lrange $line 1 end] at $name"]
    }
  }
  dict for {name target} $targets {
    eco_buffer eco_rule {*}$target
  }
  return [dict size $targets]
}

# Drive buffers: the macro pins above, and slow drivers on the paths near a setup miss
#
# The sizing pass can't grow a nand3_1 or nor2_2, which have no larger size in the library. A buffer
# beside such a driver takes the wire. On the route of commit e0c8b28 a setup miss of 0.043 ns ran
# through a nor2_2 that drove 100 fF. The margin is wider than the sizing pass's, since the views
# differ: that path was not picked at a 0.05 ns margin, and it still missed by 0.002 ns after the
# drive buffers of commit a512d1f. Up to ten paths are taken into each endpoint, since many start
# points of the pair loop meet at each code register: on the route of commit 8136624 a nor2_2 at
# 0.67 ns on the second path into code_high[5] was not buffered with one path searched.
# The buffers go in after the search. A path found before a buffer went in can't be read after it,
# and the ECO of commit 7800d61 stopped there with signal 11 in Path::prevArc.
proc eco_drive_buffers {} {
  set buffered [eco_macro_pins eco_drive]
  set count [llength $buffered]
  set slow {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(UPWELL_ECO_DRIVE_MARGIN) \
                  -group_path_count 10000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [get_full_name $net] in $buffered || [dict exists $slow [get_full_name $net]]} {
        continue
      }
      if {[get_property $pin slew_max] <= $::env(UPWELL_ECO_DRIVE_SLEW)} {
        continue
      }
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      dict set slow [get_full_name $net] [list $net [eco_pin_location $pin] \
        "slew [format %.3f [get_property $pin slew_max]] ns out of [get_full_name $pin], slack [format %.3f [get_property $path slack]] ns"]
    }
  }
  dict for {name item} $slow {
    lassign $item net location reason
    eco_buffer eco_drive $net $location $reason
    incr count
  }
  utl::info FLW 941 "$count drive buffers inserted"
}

# Worst capacitance of a net over the corners
proc eco_net_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance]
      && ![regexp {Total capacitance: ([0-9.]+)} $text -> capacitance]} {
    utl::error FLW 975 "No capacitance in the report of net [get_full_name $net]"
  }
  return $capacitance
}

# Misses of slew and capacitance, and macro pins over the ECO's limits for them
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
    set capacitance [eco_net_capacitance $net]
    if {$capacitance > $::env(UPWELL_ECO_MACRO_CAP)} {
      puts "eco final: [format %.1f [expr {$capacitance * 1000}]] fF on [get_full_name $pin]"
      incr misses
    }
  }
  return $misses
}

# Fanout with the antenna diodes aside, as the sign-off counts it. The timer counts them, so a net
# into eight mask pins read fanout 16 with its diodes (flow/macro_diodes.tcl), and the repair's buffer
# for it took another diode at the next round, round after round. Taking the diodes off their nets
# while the repair ran cleared the wires of every net they were on, about 1,500 a round, so the repair
# holds those nets instead (dont_touch).
set ::upwell_fanout_limit 8

proc upwell_real_fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# Nets over the fanout limit only with their diodes, made dont_touch until upwell_release_nets
proc upwell_hold_diode_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set diodes 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
    if {$diodes > 0 && $loads > $::upwell_fanout_limit && $loads - $diodes <= $::upwell_fanout_limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::info FLW 940 "[llength $held] nets over the fanout limit only with their diodes held from the repair"
  return $held
}

proc upwell_release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Fanout misses, read from the timer's report, with the antenna diodes aside (flow/macro_diodes.tcl).
# sta::max_fanout_violation_count stopped this session once with signal 11 in CheckFanouts::check,
# while the report has run in every round. A line of no known form stops the step.
proc eco_final_fanout_misses {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set misses 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string match "*(VIOLATED)" $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin ne "" && [upwell_real_fanout [sta::sta_to_db_net [get_nets -of_objects $pin]]]
                          <= $::upwell_fanout_limit} {
        continue
      }
      puts "eco final: fanout $line"
      incr misses
    } elseif {$line ne "" && $line ne "max fanout" && ![regexp {^Pin +Limit +Fanout +Slack$} $line]
              && ![regexp {^-+$} $line]} {
      utl::error FLW 968 "Unread line in the fanout report: $line"
    }
  }
  return $misses
}

# Endpoints that miss setup. Paths from an input straight to an output are left out: the flow's
# constraints time them without the neighbours' tree lag at both ends, so s_axil_awready and
# s_axil_wready read -0.35 to -0.38 ns here while sign-off and make port-timing meet them.
proc eco_final_setup_misses {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 10 \
                  -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$slack >= 0 || ([get_property $start is_port] && [get_property $end is_port])} {
      continue
    }
    if {![dict exists $ends [get_full_name $end]]} {
      puts [format "eco final: setup %.3f ns, %s to %s" $slack [get_full_name $start] [get_full_name $end]]
      dict set ends [get_full_name $end] $slack
    }
  }
  return [dict size $ends]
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
proc eco_record {} {
  set block [ord::get_db_block]
  set ::eco_placed {}
  foreach inst [$block getInsts] {
    dict set ::eco_placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  set ::eco_connections {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set ::eco_connections [$net getName] [lsort $pins]
  }
  global_route -start_incremental
}

# Legalize the new and resized cells, clear the wires of every net whose pins changed or moved, and
# route. The repairs and the incremental global route clear the wires of the nets they touch
# themselves, also of those whose change a repair undid, so a net is counted by the wire it lacks.
# On the route of commit 8136624 a count of changed wires read 0 after 20 resized cells and 93
# buffers.
proc eco_route {routing_args congestion_report} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_placed $name]} {
      continue
    }
    lassign [dict get $::eco_placed $name] master location status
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
  global_route -end_incremental -congestion_report_file $congestion_report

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
      if {![dict exists $::eco_placed [$inst getName]]} {
        set moved 1
        continue
      }
      lassign [dict get $::eco_placed [$inst getName]] master location
      if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        set moved 1
      }
    }
    set changed [expr {$moved || ![dict exists $::eco_connections $name]
                       || [dict get $::eco_connections $name] ne [lsort $pins]}]
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    }
    if {[$net getWire] eq "NULL" && [llength $pins] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  utl::info FLW 930 "$unrouted nets to route again, $stale of them changed and cleared here"
  detailed_route {*}$routing_args
}

proc eco_report {label} {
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
