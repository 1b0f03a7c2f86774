# Placement

# Standard cells take about 45% of the free core area at placement, before the tree and repairs
export PLACE_DENSITY = 0.55

# Scan chains are stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
