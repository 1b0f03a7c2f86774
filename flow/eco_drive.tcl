# Buffers for drivers that sizing can't help, sourced by the ECO (flow/eco.tcl)
#
# The sizing pass can't grow a nand3_1 or nor2_2, which have no larger size in the library, and the
# repairs that buffer see their new nets without wires in the router's session (EST-0027), so their
# gains can't be judged there. On the route of commit e0c8b28, sign-off read seven state macro
# address pins at 0.61 to 0.67 ns against their 0.595 ns limit, each driven by a nand3_1 about 50 um
# away, two macro outputs at 68 fF against 64 fF, and a setup miss of 0.043 ns through a nor2_2 that
# drove 100 fF. A buffer beside such a driver, or beside the macro output, takes the wire, so the
# weak pin sees a single short load. The limits here sit 10% inside the macros' Liberty limits.

proc eco_net_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)} $text -> capacitance]} {
    utl::error FLW 940 "No capacitance in the report of net [get_full_name $net]"
  }
  return $capacitance
}

proc eco_drive_buffer {net location reason} {
  set index $::eco_drive_count
  incr ::eco_drive_count
  insert_buffer -buffer_cell $::env(UPWELL_ECO_DRIVE_BUFFER) -net $net -location $location \
    -buffer_name eco_drive_$index -net_name eco_drive_net_$index
  puts "eco drive $index: [get_full_name $net], $reason"
}

proc eco_location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set ::eco_drive_count 0
set buffered {}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]

# Macro inputs over 90% of their slew limit, from the driver's side
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_property $pin slew_max] <= $::env(UPWELL_ECO_MACRO_SLEW)} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_full_name $net] in $buffered} {
    continue
  }
  eco_drive_buffer $net [eco_location $driver] \
    "slew [format %.3f [get_property $pin slew_max]] ns at [get_full_name $pin]"
  lappend buffered [get_full_name $net]
}

# Macro outputs over 90% of their capacitance limit, beside the macro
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
  eco_drive_buffer $net [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    "[format %.1f [expr {$capacitance * 1000}]] fF on [get_full_name $pin]"
  lappend buffered [get_full_name $net]
}

# Slow drivers on the paths near a setup miss. The margin is wider than the sizing pass's, since the
# views differ: the path that missed by 0.043 ns on the route of commit e0c8b28 was not picked at a
# 0.05 ns margin here, and it still missed by 0.002 ns after the drive buffers of commit a512d1f.
# Up to ten paths are taken into each endpoint, since many start points of the pair loop meet at
# each code register. On the route of commit 8136624 the path from candidate_lane_inverted[1] to
# code_high[5] stood at -0.097 ns here with a nor2_2 at 0.67 ns on it, and with only the worst path
# into each endpoint searched, that nor2_2 was not buffered.
# The buffers go in after the search: a path found before a buffer went in can't be read after it,
# and the ECO of commit 7800d61 stopped there with signal 11 in Path::prevArc.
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
    dict set slow [get_full_name $net] [list $net [eco_location $pin] \
      "slew [format %.3f [get_property $pin slew_max]] ns out of [get_full_name $pin], slack [format %.3f [get_property $path slack]] ns"]
  }
}
dict for {name item} $slow {
  lassign $item net location reason
  eco_drive_buffer $net $location $reason
  lappend buffered $name
}
utl::info FLW 941 "$::eco_drive_count drive buffers inserted"
