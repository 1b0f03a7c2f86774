# Setup sizing, design-rule repair and hold ECO on the routed design, in the session of detailed routing
#
# The repairs before detailed routing judge wires by estimate. This step extracts the routed wires,
# resizes cells for setup and repairs slew against the extraction, and routes and extracts again
# before the drive buffers and the hold repair, which are routed in a second round. It runs in the
# router's own session, as the antenna repair does: read back from the database, the routed design of
# commit 5e28e47 stopped the router with DRT-1010 on pin stubs, and with those nets cleared it gave
# 620,000 violations.
set block [ord::get_db_block]
set ::eco_dir [file dirname [file normalize [info script]]]

proc eco_report {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
  puts "== $label, pair loop"
  report_checks -path_delay max -to [get_pins -of_objects [get_cells u_mq_core.*] -filter "direction == input"] \
    -fields {cap slew} -digits 3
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

# Cells, connections and wires before a round of changes
proc eco_record {} {
  set block [ord::get_db_block]
  set ::eco_placed {}
  foreach inst [$block getInsts] {
    dict set ::eco_placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set ::eco_connections {}
  set ::eco_routed {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set ::eco_connections [$net getName] [lsort $pins]
    if {[$net getWire] ne "NULL"} {
      dict set ::eco_routed [$net getName] 1
    }
  }
  global_route -start_incremental
}

# Legalize the new and resized cells, then route every net whose pins changed or moved. The repairs
# and the incremental global route clear the wires of the nets they touch themselves, also of those
# whose change a repair undid, so a net is counted by its change and by the wire it lost. On the
# route of commit 8136624 the count looked only at wires and read 0 after 20 resized cells and 93
# buffers. Taken before the end of the incremental global route, it missed 65 nets that this cleared
# in the sizing round of commit fc23dab on the same route.
proc eco_route {} {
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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set added 0
  set cleared 0
  set stale 0
  set lost 0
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
    set wired [expr {[$net getWire] ne "NULL"}]
    if {![dict exists $::eco_connections $name]} {
      incr added
    } elseif {$moved || [dict get $::eco_connections $name] ne [lsort $pins]} {
      if {$wired} {
        odb::dbWire_destroy [$net getWire]
        incr stale
      } elseif {[dict exists $::eco_routed $name]} {
        incr cleared
      }
    } elseif {!$wired && [dict exists $::eco_routed $name]} {
      incr lost
    }
  }
  utl::info FLW 930 "[expr {$added + $cleared + $stale + $lost}] nets to route again: $added new,\
    $cleared changed and cleared by the repairs, $stale changed and cleared here, $lost unchanged but cleared"
  detailed_route {*}$::all_args
}

eco_extract 5_2_eco_before
eco_report "routed, extracted"

# Setup by sizing and pin swaps only. Buffering is left to the repair after global
# routing: new nets have no wires until they are routed, so a repair here sees them without wire
# load (EST-0027), and on the route of commit 7a48069 a fanout buffer that it inserted came out at
# 1.3 ns once routed, which took setup from -0.82 to -1.24 ns. Sizing keeps every net and changes
# only the resized cells' pins, whose nets are routed again below. On the route of commit b264213
# the last setup misses were buf_1 drivers of 100 fF routes from the state macros.
eco_record
repair_timing -setup -setup_margin $::env(UPWELL_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Slew, capacitance and fanout against the extraction. The repair after global routing left one
# macro address input of b1 at 0.673 ns against 0.595 ns on the route of commit 5d243bf, driven
# by a nand3_1 about 330 um away, where the estimate had read it within the 20% margin. The repair
# keeps the same 20% margin here: its fanout buffers are judged before their nets have wires, and on
# the route of commit 0f9092d one of them came out at 303.8 fF against 300 fF once routed.
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_check_types -max_slew -max_capacitance

# Route and extract the sized design before the drive buffers and hold repair judge it. Without
# this round they saw every net of a resized cell by the global route's estimate, since the sizing
# had cleared its wire.
eco_route
eco_extract 5_2_eco_sized
eco_report "sized, routed, extracted"

# Hold buffers that a setup miss carries and hold no longer needs (flow/eco_hold_excess.tcl), buffers
# beside drivers that sizing can't help, slew, capacitance and fanout against this extraction, then
# hold. The first round's repair judged its own fanout buffers before their nets had wires, and on the
# route of commit 02f98c1 one of them drove 300.2 fF against 300 fF at sign-off.
eco_record
source $::eco_dir/eco_hold_excess.tcl
eco_hold_excess
source $::eco_dir/eco_drive.tcl
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(UPWELL_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose

# Route, then antennas as the stock loop repairs them
eco_route
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}

# Timing after the ECO, extracted again
eco_extract 5_2_eco_after
eco_report "after the ECO, extracted"
