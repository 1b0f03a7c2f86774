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

# Root buffers at the clock entry points
export PRE_CTS_TCL = $(FLOW_DIR)/cts_roots.tcl
