# Floorplan, macros, pins, scan replacement and power grid

# Core sized from synthesis and placement: 763,000 um2 of standard cells at placement, about
# 855,000 um2 at freeze after the tree and repairs, fill half of the core area outside the macros'
# 1,392,000 um2. That gives 2,230.08 um by 1,391.04 um (4,646 sites, 368 rows, 1.60 to 1), inset
# two rows from the die on every side.
export CORE_AREA = 7.68 7.56 2237.76 1398.60
export DIE_AREA = 0 0 2245.44 1406.16

export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
