# Global and detailed routing

# Layer adjustments, set only for the router
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# The stock 30 rip-up iterations left 55 gcells of overflow at 38% usage on the restructured netlist,
# all at the mouth of the gap between fifo and line2
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Antenna repair after global routing and again after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filler goes in before detailed routing, where it routes clean, and holds no decap cells, so the fill
# stage after routing has nothing left to place
export FILL_CELLS =
export UPWELL_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl
