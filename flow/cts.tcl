# Port budgets count from the built tree's mean arrival, so the constraints are read again now.
# SDC_FILE is gone by this stage, and UPWELL_FLOW_SDC names the same file.
set ::clock_tree_built 1
source $::env(UPWELL_FLOW_SDC)
estimate_parasitics -placement

# Timing repair with the final budgets. A trial netlist that misses by whole nanoseconds can keep the
# repair going for hours, so UPWELL_CTS_REPAIR_ARGS may bound it for such a run.
set repair_args {}
if {[info exists ::env(UPWELL_CTS_REPAIR_ARGS)]} {
  set repair_args $::env(UPWELL_CTS_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
