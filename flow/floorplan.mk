# Floorplan, macros, pins, spare cells, scan replacement and power grid

# Core and die of the outline (flow/outline.tcl): 50% utilization at 1.6 to 1 at freeze, and the
# same core less the east strip for the narrow outline
export UPWELL_OUTLINE ?= freeze
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl $(UPWELL_OUTLINE) core)
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl $(UPWELL_OUTLINE) die)

# Spare gates that a netlist brings must stay through dead logic and buffer removal
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/spares_keep.tcl
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
