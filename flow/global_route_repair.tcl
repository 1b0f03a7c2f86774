# Repair with the global route's parasitics
#
# The stock repair at this stage is left out, since its hold repair has no bound. Slew, capacitance
# and fanout are repaired in full with a 20% margin below Liberty's limits, since the extraction after
# detailed routing read about 120 pins over them where this repair had left none, and setup gets a
# bounded pass. Hold stays as the tree's repair left it: -max_iterations does not bound the hold
# repair, which ran past 90 legalizations at -0.012 ns on one macro input. Hold is mended after
# detailed routing.
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/chained_buffers.tcl

estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper -setup -max_iterations 1000

# Chains of repair buffers
remove_chained_buffers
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

# Second setup repair (UPWELL_GRT_SECOND_REPAIR). It starts from legal places and changes far fewer
# cells than the first, whose buffers and larger cells overlap their neighbours until legalization
# spreads them. After the antenna repair's incremental route a repair stopped with EST-0104
# (inconsistent parasitics state), so it comes first.
if {$::env(UPWELL_GRT_SECOND_REPAIR)} {
  repair_timing_helper -setup -max_iterations 300
  remove_chained_buffers
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_2.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

# Diodes beside the macro inputs (flow/macro_diodes.tcl)
source $::env(FLOW_DIR)/macro_diodes.tcl
global_route -start_incremental
upwell_macro_diodes
detailed_placement
upwell_release_macro_diodes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt
upwell_report_macro_diodes $::env(REPORTS_DIR)/grt_macro_diodes.txt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Antennas, last. The stock repair ran before this hook and left diodes that the global-route estimate
# above refused (EST-0104), and without any repair before detailed routing the router needed five
# rounds of repair, each a partial route of its own, for about 250 violations.
set antenna_args {-iterations 5 -ratio_margin 30}
if {$::env(UPWELL_GRT_ALLOW_CONGESTION)} {
  lappend antenna_args -allow_congestion
}
repair_antennas {*}$antenna_args
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
