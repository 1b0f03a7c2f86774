# Global and detailed routing

# Layer adjustments, set only for the router
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export UPWELL_GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# The stock 30 rip-up iterations left 55 gcells of overflow at 38% usage on the restructured netlist,
# all at the mouth of the gap between fifo and line2
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# The stock repair at global routing is replaced by a bounded one. Its hold repair inserted a buffer
# and legalized again at every iteration while the worst hold slack stayed at -0.012 ns for over 100
# iterations, as it had at -0.888 ns on an earlier netlist, and it has no bound of its own.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl

# One setup repair at global routing, and incremental routes that must end within capacity. The
# narrow outline differs in both (flow/narrow_settings.mk).
export UPWELL_GRT_SECOND_REPAIR = 0
export UPWELL_GRT_ALLOW_CONGESTION = 0

# The stock antenna repair after global routing is left out: it runs ahead of the repair hook, whose
# estimate then refuses the diodes (EST-0104). The hook repairs antennas last instead.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Every detailed route first clears the wires of cells moved since the last route, and runs once more
# with the router's net order seeded by UPWELL_ECO_RETRY_SEED if it stops with DRT-0206
# (flow/route.tcl, also sourced by the last ECO)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export UPWELL_ECO_RETRY_SEED = 7

# Hold ECO with the extracted routes, in the router's session (eco.mk)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl

# Filler without decap cells, after detailed routing. Placed before it, the filler left no site for
# the antenna diodes that the repair after detailed routing inserts, and legalization failed
# (DPL-0036) on a design that had routed with no violation.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
