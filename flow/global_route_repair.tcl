# Repair with the global route's parasitics
#
# The stock repair at this stage is left out, since its hold repair has no bound. Slew, capacitance
# and fanout are repaired in full, because without it the routed design missed Liberty's limits on
# long nets such as the state macros' outputs, and setup and hold get a bounded pass each.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold -max_iterations 50

# Legalize and route what the repair changed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
