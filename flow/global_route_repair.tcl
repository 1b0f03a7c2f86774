# Repair with the global route's parasitics
#
# The stock repair at this stage is left out, since its hold repair has no bound. Slew, capacitance
# and fanout are repaired in full with a 20% margin below Liberty's limits, since the extraction after
# detailed routing read about 120 pins over them where this repair had left none, and setup gets a
# bounded pass. Hold stays as the tree's repair left it: -max_iterations does not bound the hold
# repair, which ran past 90 legalizations at -0.012 ns on one macro input. Hold is mended after
# detailed routing.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper -setup -max_iterations 1000

# Chains of repair buffers. Setup repair leaves rebuffer cells that drive only another buffer once
# it has moved their other loads away. On the route of commit 5d243bf there were 171, and the worst
# path ran through four buf_1 in a row (0.54 ns) with 4 to 6 fF on each. A rebuffer cell goes when
# a buffer at least as strong drives it alone, so the wire behind it keeps its drive.
proc buffer_strength {inst} {
  if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength]} {
    return $strength
  }
  return 0
}
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]] || [buffer_strength $inst] == 0 || [$inst isDoNotTouch]} {
    continue
  }
  set driver NULL
  set sinks 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && $sinks == 1 && [buffer_strength $driver] >= [buffer_strength $inst]} {
    lappend chained [$inst getName]
  }
}
utl::info FLW 931 "[llength $chained] chained repair buffers to remove"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Legalize and route what the repair changed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Antennas, last. The stock repair ran before this hook and left diodes that the global-route estimate
# above refused (EST-0104), and without any repair before detailed routing the router needed five
# rounds of repair, each a partial route of its own, for about 250 violations.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
