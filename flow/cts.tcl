# Port budgets count from the built tree's mean arrival, so the constraints are read again now.
# SDC_FILE is gone by this stage, and UPWELL_FLOW_SDC names the same file.
set ::clock_tree_built 1
source $::env(UPWELL_FLOW_SDC)
estimate_parasitics -placement

# Timing repair with the final budgets
repair_timing_helper
detailed_placement
check_placement -verbose
