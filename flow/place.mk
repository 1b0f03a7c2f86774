# Placement

# Standard cells take about 45% of the free core area at placement, before the tree and repairs. The
# target density is the placer's upper bound, and at 0.55 it spread the MQ core's registers over most
# of the loop channel. At 0.70 the loop's cells stay closer together.
export PLACE_DENSITY = 0.70

# Scan chains are stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Bound of the setup repair at the end of placement, as after the tree
export UPWELL_PLACE_REPAIR_ARGS ?= -max_iterations 1500
