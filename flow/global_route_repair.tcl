# Repair with the global route's parasitics
#
# The stock repair at this stage is left out, since its hold repair has no bound. Slew, capacitance
# and fanout are repaired in full, because without it the routed design missed Liberty's limits on
# long nets such as the state macros' outputs, and setup gets a bounded pass. Hold stays as the
# tree's repair left it: -max_iterations does not bound the hold repair, which again ran past 90
# legalizations at -0.012 ns on one macro input.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup -max_iterations 300

# Legalize and route what the repair changed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
