# Last repairs on the routed design, in a session of its own after the route stage
#
# The ECO in the router's session (flow/eco.tcl) ends with a second route of several thousand nets and
# the antenna loop, and nothing judges the design after that. On the route of commit 4070831 sign-off
# then found three things that this step repairs, each on an extraction of the routed design:
# - A clock leaf buffer 0.69 ns later than the other leaves. The router had taken its feed, and the
#   net above it, round the line buffer macro in detours of 1.9 and 2.5 mm. A leaf that ends later
#   than the median leaf by more than eco_final_clock_late climbs past a buffer that drives it alone,
#   or moves onto the input net of a nearby leaf that ends on time, at the same depth of the tree.
# - A macro input at 0.628 ns against its 0.595 ns slew limit and a macro output at 70 fF against
#   64 fF, on nets that the second route had routed longer. Macro pins over 90% of their limits get a
#   strong buffer as in the router's ECO, and the other nets the design-rule repair of the router's
#   session, with its 20% margin, against this extraction. Setup is then repaired by sizing only.
# - A gate pin at antenna ratio 322.5 on Metal2 against 200, where five rounds of diodes had not
#   helped: legalization had put each diode 25 to 35 um away, joined above Metal2. A pin that the
#   stock repair leaves over the limit gets the smallest cell of its function whose gate area brings
#   the ratio under eco_final_antenna_fill of the limit.
# Hold is repaired again, since an earlier clock at a leaf's registers makes every path out of them
# earlier. Each round routes only the nets that changed, and the last extraction is reported.
#
# Each round runs in a process of its own that reads the last round's database, and ends with its
# detailed route. Two builds of one commit from empty folders, identical up to the first detailed
# route, parted in the repairs that followed it in the same session: the round after the route read a
# macro pin's slew 0.01 ns apart and routed 711 nets against 707. A session that repairs and routes
# again after a detailed route does not repeat.
if {![info exists ::env(UPWELL_ECO_ROUND)]} {
  # Rounds, each a session of its own
  set rounds 5
  for {set round 1} {1} {incr round} {
    set log $::env(LOG_DIR)/5_4_eco_round_$round.log
    set status $::env(RESULTS_DIR)/5_4_eco_round_$round.status
    file delete $status
    set ::env(UPWELL_ECO_ROUND) $round
    set ::env(UPWELL_ECO_ROUNDS) $rounds
    if {[catch {exec [info nameofexecutable] -no_splash -exit -threads $::env(NUM_CORES) [info script] >& $log}]
        || ![file exists $status]} {
      utl::error FLW 973 "Last ECO round $round failed, see $log"
    }
    set source [open $status]
    set state [string trim [read $source]]
    close $source
    if {![catch {exec grep {FLW-09[78]} $log} lines]} {
      puts $lines
    }
    if {$state eq "done"} {
      break
    }
  }
  exit
}

set round $::env(UPWELL_ECO_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$round == 1 ? "5_2_route.odb" : "5_4_eco_round_[expr {$round - 1}].odb"}] 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/route.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
if {$::env(UPWELL_ECO_USEFUL_SKEW)} {
  source $::env(FLOW_DIR)/eco_skew.tcl
}

# A leaf is late when it ends this much after the median leaf of its clock, and it may move onto the
# input net of a leaf that ends within eco_final_clock_on_time of the median and has a pin within
# eco_final_clock_reach um of it, with no macro between them. Liberty's fanout limit of 8 binds the
# tree's nets too.
set ::eco_final_clock_late 0.25
set ::eco_final_clock_on_time 0.1
set ::eco_final_clock_reach 300
set ::eco_final_clock_fanout 8

# Antenna pins are resized to reach this share of the limit
set ::eco_final_antenna_fill 0.8

set routing_args [eco_final_routing_args]
set congestion_report $::env(REPORTS_DIR)/congestion_5_4_eco.rpt
set status $::env(RESULTS_DIR)/5_4_eco_round_$round.status

# The last round's route, extracted and judged. Each route can take a pin over its limit again: on the
# route of commit 4070831 the first round's left one fifo input at 0.620 ns. The narrow outline needed
# three rounds on both netlists of commit d42b988, and on the second build of commit fe4a62d it ended
# the third with 13 slew and capacitance misses, which sign-off then failed. Misses that remain after
# the last round stop the stage.
eco_extract 5_4_eco_[expr {$round - 1}]
eco_report [expr {$round == 1 ? "routed, extracted" : "round [expr {$round - 1}], routed, extracted"}]
set late [eco_final_late_leaves]
set rule_misses [eco_final_rule_misses]
set fanout_misses [eco_final_fanout_misses]
set setup_misses [eco_final_setup_misses]
set antenna_pins [eco_final_antenna_pins $::env(REPORTS_DIR)/5_4_eco_antenna_$round.rpt]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set counts "[llength $late] late clock leaves, $rule_misses slew and capacitance misses, $fanout_misses\
  fanout misses, $setup_misses setup misses, [llength $antenna_pins] antenna pins, worst hold slack\
  [format %.3f $hold] ns"
if {[llength $late] == 0 && $rule_misses == 0 && $fanout_misses == 0 && $setup_misses == 0
    && [llength $antenna_pins] == 0 && $hold >= $::env(UPWELL_ECO_HOLD_MARGIN)} {
  utl::info FLW 970 "nothing left to repair after [expr {$round - 1}] rounds"
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  check_placement
  upwell_report_macro_diodes $::env(REPORTS_DIR)/5_4_eco_macro_diodes.txt
  if {![design_is_routed]} {
    utl::error FLW 972 "The design has unrouted nets after the last repairs"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  set target [open $status w]
  puts $target done
  close $target
  exit
}
if {$round > $::env(UPWELL_ECO_ROUNDS)} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  utl::error FLW 971 "misses remain after $::env(UPWELL_ECO_ROUNDS) rounds: $counts"
}
utl::info FLW 970 "round $round: $counts"

eco_record
eco_final_move_leaves $late
eco_macro_pins eco_final_macro
set held [upwell_hold_diode_nets]
repair_design -slew_margin 20 -cap_margin 20 -verbose
upwell_release_nets $held
eco_rule_buffers

# Antennas: the stock repair's diodes, and a larger cell on a pin that was still over the limit with
# them after the round before
if {[llength $antenna_pins] > 0} {
  repair_antennas
}
set before $::env(RESULTS_DIR)/5_4_eco_antenna_round_[expr {$round - 1}].txt
set again {}
if {[file exists $before]} {
  set source [open $before]
  set earlier [read $source]
  close $source
  foreach item $antenna_pins {
    if {[lsearch -exact -index 0 $earlier [lindex $item 0]] >= 0} {
      lappend again $item
    }
  }
}
eco_final_resize_antenna_pins $again
set target [open $::env(RESULTS_DIR)/5_4_eco_antenna_round_$round.txt w]
puts $target $antenna_pins
close $target

# Hold buffers that a setup miss carries and hold no longer needs (flow/eco_hold_excess.tcl), and
# drive buffers, once, in the first round. The buffers' nets have no parasitics until the round's
# route and extraction, so the next round judges them. On the narrow outline, with no ECO in the
# router's session, sign-off read -0.232 ns in the pair loop on the freeze netlist of the release
# run of commit 6e40b42, where a nand2_2 drove 0.185 pF across line2 with 0.909 ns of slew.
if {$round == 1} {
  source $::env(FLOW_DIR)/eco_hold_excess.tcl
  eco_hold_excess
  eco_drive_buffers
}

# Useful skew (UPWELL_ECO_USEFUL_SKEW, flow/eco_skew.tcl), then setup by sizing and hold
if {$::env(UPWELL_ECO_USEFUL_SKEW)} {
  eco_skew_registers
}
repair_timing -setup -setup_margin $::env(UPWELL_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(UPWELL_ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose

# Diodes for macro inputs whose nets the repairs above split, and the round's route
upwell_macro_diodes 1
eco_route $routing_args $congestion_report
upwell_release_macro_diodes
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round_$round.odb
set target [open $status w]
puts $target routed
close $target
