# Place-and-route targets, run from the repository root

FLOW_WORK ?= build/flow
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOW_WORK_HOME = $(abspath $(FLOW_WORK))
FLOW_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/upwell_grd/base
FLOW_LOGS = $(FLOW_WORK_HOME)/logs/ihp-sg13g2/upwell_grd/base
FLOW_REPORTS = $(FLOW_WORK_HOME)/reports/ihp-sg13g2/upwell_grd/base
FLOW_STAMPS = $(FLOW_WORK_HOME)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK_HOME) VERILOG_FILES="$(abspath $(FLOW_RTL))"

# Stage inputs
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_SYNTH_INPUTS = $(FLOW_RTL) design.json $(FLOW_CONSTRAINTS) flow/config.mk flow/synth.mk
FLOW_FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/plan.tcl flow/pins.txt flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl \
  flow/scan_replace.tcl flow/pdn.tcl flow/layer_rc.tcl
FLOW_PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/place.tcl flow/chained_buffers.tcl flow/tie_cells.tcl
FLOW_CTS_INPUTS = flow/cts.mk flow/cts.tcl flow/cts_roots.tcl
FLOW_GRT_INPUTS = flow/route.mk flow/global_route.tcl flow/global_route_repair.tcl flow/chained_buffers.tcl
FLOW_ROUTE_INPUTS = flow/route.mk flow/eco.mk flow/eco.tcl flow/eco_extract.tcl flow/eco_drive.tcl
FLOW_FINAL_INPUTS = flow/final.mk

# File prefixes of each stage's ORFS results, logs and reports, and the stages from each one on
FLOW_PREFIX_synth = 1_
FLOW_PREFIX_floorplan = 2_
FLOW_PREFIX_place = 3_
FLOW_PREFIX_cts = 4_
FLOW_PREFIX_grt = 5_1_ route.guide
FLOW_PREFIX_route = 5_2_ 5_3_ 5_route
FLOW_PREFIX_final = 6_ upwell_grd.
FLOW_LATER_synth = synth floorplan place cts grt route final
FLOW_LATER_floorplan = floorplan place cts grt route final
FLOW_LATER_place = place cts grt route final
FLOW_LATER_cts = cts grt route final
FLOW_LATER_grt = grt route final
FLOW_LATER_route = route final
FLOW_LATER_final = final

# A stage runs when the hash of its inputs' content and of the stage before it changes, and then
# clears its own and every later stage's results first. File dates play no part, so a fresh checkout
# of unchanged sources rebuilds nothing. ORFS's own targets go by dates, so only its do- targets are
# used. Arguments: stage, stage before it, inputs, ORFS targets, result.
define flow_stage
.PHONY: flow-stage-$(1)
flow-stage-$(1): $(if $(2),flow-stage-$(2))
	@set -e; mkdir -p $(FLOW_STAMPS); \
	sums=$$$$(sha256sum $(3)); \
	before=$$$$(cat $(if $(2),$(FLOW_STAMPS)/$(2).hash,/dev/null)); \
	hash=$$$$(printf '%s\n%s\n' "$$$$before" "$$$$sums" | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$$$hash" = "$$$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  for stage in $(FLOW_LATER_$(1)); do rm -f $(FLOW_STAMPS)/$$$$stage.hash; done; \
	  for prefix in $(foreach stage,$(FLOW_LATER_$(1)),$(FLOW_PREFIX_$(stage))); do \
	    rm -f $(FLOW_RESULTS)/$$$${prefix}* $(FLOW_LOGS)/$$$${prefix}* $(FLOW_REPORTS)/$$$${prefix}*; \
	  done; \
	  start=$$$$(date +%s); \
	  $(ORFS) $(4); \
	  echo "$$$$hash" > $(FLOW_STAMPS)/$(1).hash; \
	  echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

$(eval $(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb))
$(eval $(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb))
$(eval $(call flow_stage,place,floorplan,$(FLOW_PLACE_INPUTS),do-place,3_place.odb))
$(eval $(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),do-cts,4_cts.odb))
$(eval $(call flow_stage,grt,cts,$(FLOW_GRT_INPUTS),do-grt,5_1_grt.odb))
$(eval $(call flow_stage,route,grt,$(FLOW_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb))
$(eval $(call flow_stage,final,route,$(FLOW_FINAL_INPUTS),do-finish do-gds,6_final.gds))

# Stages for use
.PHONY: flow-synth flow-floorplan flow-cts flow-grt flow-route flow-final
flow-synth: flow-stage-synth
flow-floorplan: flow-stage-floorplan
flow-cts: flow-stage-cts
flow-grt: flow-stage-grt
flow-route: flow-stage-route
flow-final: flow-stage-final

# Placement, then the checks that CI holds it to: constraints in every SDC, macros, supplies, and the
# floorplan and scan targets
.PHONY: flow-place
flow-place: flow-stage-place
	@set -e; for sdc in flow func shift; do \
	  layout=$$( [ $$sdc = flow ] && echo 1 || echo 0 ); \
	  log=$(FLOW_WORK_HOME)/check_place_$$sdc.log; \
	  echo "flow: checking the placed design with constraints/$$sdc.sdc"; \
	  FLOW_RESULTS=$(FLOW_RESULTS) CHECK_SDC=constraints/$$sdc.sdc CHECK_LAYOUT=$$layout timeout 900 \
	    openroad -no_splash -exit -threads 6 flow/check_place.tcl > $$log 2>&1 || { grep -B2 -A2 'FAIL\|ERROR\|Error' $$log | tail -40; exit 1; }; \
	  tail -1 $$log; \
	done
	@CHECK_ODB=$(FLOW_RESULTS)/3_place.odb timeout 600 openroad -no_splash -exit -threads 6 scripts/check_floorplan.tcl \
	  > $(FLOW_WORK_HOME)/check_floorplan.log 2>&1 || { tail -40 $(FLOW_WORK_HOME)/check_floorplan.log; exit 1; }
	@tail -30 $(FLOW_WORK_HOME)/check_floorplan.log
	@CHECK_ODB=$(FLOW_RESULTS)/3_place.odb PIN_ORDER=$(FLOW_WORK_HOME)/east_pins_placed.txt timeout 600 \
	  openroad -no_splash -exit -threads 2 scripts/check_pins.tcl > $(FLOW_WORK_HOME)/check_pins_placed.log 2>&1 \
	  || { tail -40 $(FLOW_WORK_HOME)/check_pins_placed.log; exit 1; }
	@tail -3 $(FLOW_WORK_HOME)/check_pins_placed.log

# Slack, paths, cell count and a picture of the placed design
.PHONY: flow-place-report
flow-place-report: flow-stage-place
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_OUT=$(FLOW_WORK_HOME) QT_QPA_PLATFORM=offscreen timeout 1200 openroad -no_splash -exit -threads 6 \
	  flow/report_place.tcl > $(FLOW_WORK_HOME)/report_place.log 2>&1 \
	  || { tail -40 $(FLOW_WORK_HOME)/report_place.log; exit 1; }
	cat $(FLOW_WORK_HOME)/report_place.log

# Constraints and taps of the placed design, as sign-off judges them
.PHONY: flow-early
flow-early: flow-stage-place
	signoff run signoff/upwell_grd.toml -j 6 --early $(FLOW_RESULTS)/3_place.odb
