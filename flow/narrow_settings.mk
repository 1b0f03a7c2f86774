# Settings in which the narrow outline differs from the freeze outline. They are passed to each of its
# stages and hashed into every stage from the tree on. The freeze outline's values stand in the
# settings of each stage (flow/cts.mk, flow/route.mk, flow/eco.mk).

# Tree: a register further than 500 um from its leaf's driver moves onto a nearer leaf of the same
# start of the tree (flow/cts.tcl). The freeze outline keeps the tree with which it was signed off,
# which has none further than 415 um.
NARROW_SETTINGS = UPWELL_CTS_FAR_REGISTER=500

# Global route and ECOs: incremental routes and the antenna repair may end over capacity. On the
# netlist of commit 0f9092d the antenna repair's 199 diodes and 35 jumpers stopped the incremental
# route with GRT-0232, and a full route of the result showed 10 gcells over by one track, each a gcell
# of no capacity. The detailed router judges the real shapes there. The freeze outline's routes end
# within capacity, and stop if they don't.
NARROW_SETTINGS += UPWELL_GRT_ALLOW_CONGESTION=1

# Last ECO: useful skew ahead of each round's setup repair (flow/eco_skew.tcl). With sizing alone the
# route of commit b5fca7e kept -0.190 ns at 14 endpoints of the pair loop, and setup repair with
# buffering inserted none, since new nets have no parasitics in that session (EST-0027).
NARROW_SETTINGS += UPWELL_ECO_USEFUL_SKEW=1

# Threads from the route on. The router's results depend on the thread count, and the narrow routes
# that passed sign-off were made at seven.
NARROW_LATE_CORES = 7
