# Global and detailed routing

# Layer adjustments, set only for the router
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# The stock 30 rip-up iterations left 55 gcells of overflow at 38% usage on the restructured netlist,
# all at the mouth of the gap between fifo and line2
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# The stock repair at global routing is replaced by a bounded one. Its hold repair inserted a buffer
# and legalized again at every iteration while the worst hold slack stayed at -0.012 ns for over 100
# iterations, as it had at -0.888 ns on an earlier netlist, and it has no bound of its own.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl

# Antenna repair after detailed routing only. Repaired after global routing as well, the diodes left
# the global routes in a state that the estimate for the design repair refused (EST-0104), and the
# repair after detailed routing had cleared all 25 violations of the route before.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filler without decap cells, after detailed routing. Placed before it, the filler left no site for
# the antenna diodes that the repair after detailed routing inserts, and legalization failed
# (DPL-0036) on a design that had routed with no violation.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
