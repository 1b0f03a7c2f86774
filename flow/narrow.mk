# Narrow outline: the freeze outline's final netlist, placed and routed again in the core less the east
# strip, with the stages and hooks of the freeze outline and the settings of flow/narrow_settings.mk

NARROW_WORK ?= build/flow_narrow
NARROW_START ?= $(FLOW_RESULTS)/6_final.odb

NARROW_WORK_HOME = $(abspath $(NARROW_WORK))
NARROW_RESULTS = $(call flow_results,$(NARROW_WORK_HOME))
NARROW_LOGS = $(call flow_logs,$(NARROW_WORK_HOME))

include flow/narrow_settings.mk
NARROW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(NARROW_WORK_HOME) UPWELL_OUTLINE=narrow $(NARROW_SETTINGS)
NARROW_LATE = $(NARROW_ORFS) NUM_CORES=$(NARROW_LATE_CORES)

NARROW_CTS_INPUTS = $(FLOW_CTS_INPUTS) flow/narrow_settings.mk
NARROW_GRT_INPUTS = $(FLOW_GRT_INPUTS) flow/narrow_settings.mk
NARROW_ROUTE_INPUTS = $(FLOW_ROUTE_INPUTS) flow/narrow_settings.mk
NARROW_ECO_INPUTS = $(FLOW_ECO_INPUTS) flow/narrow_settings.mk flow/eco_skew.tcl

NARROW_ECO = $(NARROW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_4_eco && \
  cp $(NARROW_RESULTS)/5_4_eco.odb $(NARROW_RESULTS)/5_route.odb

# Start netlist in place of synthesis (flow/strip_netlist.tcl). ORFS then reads it as the synthesized
# netlist, with the flow's constraints, and the scan hooks find its chains stitched.
NARROW_NETLIST_INPUTS = $(NARROW_START) flow/strip_netlist.tcl flow/config.mk $(FLOW_CONSTRAINTS)
NARROW_NETLIST = mkdir -p $(NARROW_RESULTS) $(NARROW_LOGS) && \
  { UPWELL_START_ODB=$(abspath $(NARROW_START)) UPWELL_NETLIST=$(NARROW_RESULTS)/1_2_yosys.v timeout 1200 \
    openroad -no_splash -exit -threads 4 flow/strip_netlist.tcl > $(NARROW_LOGS)/1_0_strip.log 2>&1 \
    || { tail -20 $(NARROW_LOGS)/1_0_strip.log; false; }; } && \
  grep '^\[INFO FLW-0952\]' $(NARROW_LOGS)/1_0_strip.log && \
  cp constraints/flow.sdc $(NARROW_RESULTS)/1_2_yosys.sdc && \
  $(NARROW_ORFS) do-1_synth

$(eval $(call flow_stage,narrow,netlist,,$(NARROW_NETLIST_INPUTS),$(NARROW_NETLIST),1_synth.odb,$(NARROW_WORK_HOME)))
$(eval $(call flow_stage,narrow,floorplan,netlist,$(FLOW_FLOORPLAN_INPUTS),$(NARROW_ORFS) do-floorplan,2_floorplan.odb,$(NARROW_WORK_HOME)))
$(eval $(call flow_stage,narrow,place,floorplan,$(FLOW_PLACE_INPUTS),$(NARROW_ORFS) do-place,3_place.odb,$(NARROW_WORK_HOME)))
$(eval $(call flow_stage,narrow,cts,place,$(NARROW_CTS_INPUTS),$(NARROW_ORFS) do-cts,4_cts.odb,$(NARROW_WORK_HOME)))
$(eval $(call flow_stage,narrow,grt,cts,$(NARROW_GRT_INPUTS),$(NARROW_ORFS) do-grt,5_1_grt.odb,$(NARROW_WORK_HOME)))
$(eval $(call flow_stage,narrow,route,grt,$(NARROW_ROUTE_INPUTS),$(NARROW_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,$(NARROW_WORK_HOME)))
$(eval $(call flow_stage,narrow,eco,route,$(NARROW_ECO_INPUTS),$(NARROW_ECO),5_4_eco.odb,$(NARROW_WORK_HOME)))
$(eval $(call flow_stage,narrow,final,eco,$(FLOW_FINAL_INPUTS),$(NARROW_LATE) do-finish do-gds,6_final.gds,$(NARROW_WORK_HOME)))

# Stages for use. None of them builds the freeze outline: they start from whatever NARROW_START holds.
.PHONY: narrow-netlist narrow-floorplan narrow-place narrow-cts narrow-grt narrow-route narrow-final
narrow-netlist: narrow-stage-netlist
narrow-floorplan: narrow-stage-floorplan
narrow-cts: narrow-stage-cts
narrow-grt: narrow-stage-grt
narrow-route: narrow-stage-route
narrow-eco: narrow-stage-eco
narrow-final: narrow-stage-final

narrow-place: narrow-stage-place
	$(call place_checks,$(NARROW_RESULTS),$(NARROW_WORK_HOME))

.PHONY: narrow-place-report
narrow-place-report: narrow-stage-place
	$(call place_report,$(NARROW_RESULTS),$(NARROW_WORK_HOME))

# Constraints and taps of the placed narrow design, as sign-off judges them
.PHONY: narrow-early
narrow-early: narrow-stage-place
	signoff run signoff/upwell_grd_narrow.toml -j 6 --early $(NARROW_RESULTS)/3_place.odb --out build/signoff/narrow_early
