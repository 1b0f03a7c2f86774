# Clock tree

# Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8

# At 100 um the first tree put a repeater every 100 um along its trunks, 0.13 ns each, while 100 um of
# clock wire costs about 10 ps. Half as many repeaters keep the insertion delay under its 2.7 ns cap.
export CTS_BUF_DISTANCE = 200

# Timing repair waits for the hook, which reads the constraints again with the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Setup repair after the tree and at global routing works on the worst fifth of the failing endpoints,
# and after the tree stops after 1,500 moves. On a netlist that still misses by about a nanosecond an
# unbounded repair ran for over half an hour a stage while the worst slack stayed where it was.
export TNS_END_PERCENT = 20
export UPWELL_CTS_REPAIR_ARGS ?= -max_iterations 1500

# Root buffers at the clock entry points
export PRE_CTS_TCL = $(FLOW_DIR)/cts_roots.tcl

# A clock buffer moves onto one of its loads where that shortens the wire from its driver to it and on
# to its farthest load by more than this many um (flow/cts_relocate.tcl)
export UPWELL_CTS_RELOCATE_GAIN = 50
