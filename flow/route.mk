# Global and detailed routing

# Layer adjustments, set only for the router, one set for both outlines. They were 0.65 and 0.5 on
# Metal2 and Metal3 at first. With those the narrow outline's route after its second setup repair
# ended over capacity at line1's south-east corner, with nets of about 150 um on 2.6 to 3.0 mm of
# guides and setup at -5.970 ns (freeze netlist of the release run of commit 6e40b42), and the freeze
# outline's first route took clknet_6_4_0 round line2 in 2,513 um for pins 320 um apart: the row-free
# 40 um gap between line2 and a0 held 24 Metal2 routes against a capacity of about 25. With 0.5 and
# 0.35 the narrow outline's second repair read -0.399 ns with no route over capacity, and the freeze
# outline's first route (tree database of the build of c09bc06) is 1.9% shorter, has no clock net over
# twice its pins' span plus 300 um, and reads TNS -121.9 ns against -152.0 ns.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export UPWELL_GRT_ADJUSTMENTS = Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15

# The stock 30 rip-up iterations left 55 gcells of overflow at 38% usage on the restructured netlist,
# all at the mouth of the gap between fifo and line2
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# The stock repair at global routing is replaced by a bounded one. Its hold repair inserted a buffer
# and legalized again at every iteration while the worst hold slack stayed at -0.012 ns for over 100
# iterations, as it had at -0.888 ns on an earlier netlist, and it has no bound of its own.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl

# A second setup repair at global routing once the first has been legalized, since no ECO in the
# router's session wins back what legalizing costs: on the narrow route of commit b5fca7e it took
# setup from -0.372 to -0.662 ns, and on the freeze route of 4070831 from -0.316 to -0.619 ns.
# Incremental routes must end within capacity; the narrow outline's may not (flow/narrow_settings.mk).
export UPWELL_GRT_SECOND_REPAIR = 1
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

# No ECO in the router's session: the last ECO (flow/eco_final.tcl) repairs in sessions of its own,
# which repeat from one build to the next where repairs after a detailed route in the same session
# did not. On the netlist of commit c09bc06 the narrow outline's router ECO also stopped its second
# route with DRT-0206 at six, seven and eight threads.
export POST_DETAIL_ROUTE_TCL =

# Filler without decap cells, after detailed routing. Placed before it, the filler left no site for
# the antenna diodes that the repair after detailed routing inserts, and legalization failed
# (DPL-0036) on a design that had routed with no violation.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
