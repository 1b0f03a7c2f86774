# Place-and-route targets, run from the repository root

FLOW_WORK ?= build/flow
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Results, logs and reports of a flow's work folder
flow_results = $(1)/results/ihp-sg13g2/upwell_grd/base
flow_logs = $(1)/logs/ihp-sg13g2/upwell_grd/base
flow_reports = $(1)/reports/ihp-sg13g2/upwell_grd/base

FLOW_WORK_HOME = $(abspath $(FLOW_WORK))
FLOW_RESULTS = $(call flow_results,$(FLOW_WORK_HOME))
FLOW_LOGS = $(call flow_logs,$(FLOW_WORK_HOME))
FLOW_REPORTS = $(call flow_reports,$(FLOW_WORK_HOME))
FLOW_STAMPS = $(FLOW_WORK_HOME)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK_HOME) VERILOG_FILES="$(abspath $(FLOW_RTL))"

# Stage inputs
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_SYNTH_INPUTS = $(FLOW_RTL) design.json $(FLOW_CONSTRAINTS) flow/config.mk flow/synth.mk
FLOW_FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/plan.tcl flow/pins.txt flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl \
  flow/scan_replace.tcl flow/pdn.tcl flow/layer_rc.tcl flow/spare_plan.tcl flow/spares.tcl flow/spares_keep.tcl
FLOW_PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/place.tcl flow/chained_buffers.tcl flow/tie_cells.tcl
FLOW_CTS_INPUTS = flow/cts.mk flow/cts.tcl flow/cts_roots.tcl flow/cts_relocate.tcl
FLOW_GRT_INPUTS = flow/route.mk flow/global_route.tcl flow/global_route_repair.tcl flow/chained_buffers.tcl flow/legalize.tcl \
  flow/macro_diodes.tcl
FLOW_ROUTE_INPUTS = flow/route.mk flow/route.tcl
FLOW_ECO_INPUTS = flow/route.mk flow/route.tcl flow/eco.mk flow/eco_final.tcl flow/eco_steps.tcl flow/eco_extract.tcl \
  flow/eco_hold_excess.tcl flow/legalize.tcl flow/macro_diodes.tcl
FLOW_FINAL_INPUTS = flow/final.mk

# File prefixes of each stage's ORFS results, logs and reports, and the stages from each one on
FLOW_PREFIX_synth = 1_
FLOW_PREFIX_netlist = 1_
FLOW_PREFIX_floorplan = 2_
FLOW_PREFIX_place = 3_
FLOW_PREFIX_cts = 4_
FLOW_PREFIX_grt = 5_1_ route.guide
FLOW_PREFIX_route = 5_2_ 5_3_ 5_route
FLOW_PREFIX_eco = 5_4_
FLOW_PREFIX_final = 6_ upwell_grd.
FLOW_LATER_synth = synth floorplan place cts grt route eco final
FLOW_LATER_netlist = netlist floorplan place cts grt route eco final
FLOW_LATER_floorplan = floorplan place cts grt route eco final
FLOW_LATER_place = place cts grt route eco final
FLOW_LATER_cts = cts grt route eco final
FLOW_LATER_grt = grt route eco final
FLOW_LATER_route = route eco final
FLOW_LATER_eco = eco final
FLOW_LATER_final = final

# A stage runs when the hash of its inputs' content and of the stage before it changes, and then
# clears its own and every later stage's results first. File dates play no part, so a fresh checkout
# of unchanged sources rebuilds nothing. ORFS's own targets go by dates, so only its do- targets are
# used. Arguments: name of the flow (flow for the freeze outline), stage, stage before it, inputs,
# command, result, work folder.
#
# A stage that fails is marked with the number of the make run (UPWELL_MAKE_RUN, which the sub-makes
# inherit), and fails at once if asked for again in that run. make signoff and make views call make
# once for each outline and check, and each of those calls asked a failed narrow stage again, which
# then ran again for up to an hour each time.
ifndef UPWELL_MAKE_RUN
UPWELL_MAKE_RUN := $(shell date +%s.%N)
endif
export UPWELL_MAKE_RUN

define flow_stage
.PHONY: $(1)-stage-$(2)
$(1)-stage-$(2): $(if $(3),$(1)-stage-$(3))
	@set -e; mkdir -p $(7)/stamps; \
	if [ "$$$$(cat $(7)/stamps/$(2).failed 2>/dev/null)" = "$$$$UPWELL_MAKE_RUN" ]; then \
	  echo "$(1): $(2) failed earlier in this run and is not run again"; exit 1; \
	fi; \
	sums=$$$$(sha256sum $(4)); \
	before=$$$$(cat $(if $(3),$(7)/stamps/$(3).hash,/dev/null)); \
	hash=$$$$(printf '%s\n%s\n' "$$$$before" "$$$$sums" | sha256sum | cut -c1-64); \
	if [ -f $(call flow_results,$(7))/$(6) ] && [ "$$$$hash" = "$$$$(cat $(7)/stamps/$(2).hash 2>/dev/null)" ]; then \
	  echo "$(1): $(2) is up to date"; \
	else \
	  for stage in $(FLOW_LATER_$(2)); do rm -f $(7)/stamps/$$$$stage.hash; done; \
	  for prefix in $(foreach stage,$(FLOW_LATER_$(2)),$(FLOW_PREFIX_$(stage))); do \
	    rm -f $(call flow_results,$(7))/$$$${prefix}* $(call flow_logs,$(7))/$$$${prefix}* $(call flow_reports,$(7))/$$$${prefix}*; \
	  done; \
	  start=$$$$(date +%s); \
	  $(5) || { echo "$$$$UPWELL_MAKE_RUN" > $(7)/stamps/$(2).failed; echo "$(1): $(2) failed"; exit 1; }; \
	  rm -f $(7)/stamps/$(2).failed; \
	  echo "$$$$hash" > $(7)/stamps/$(2).hash; \
	  echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

$(eval $(call flow_stage,flow,synth,,$(FLOW_SYNTH_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb,$(FLOW_WORK_HOME)))
$(eval $(call flow_stage,flow,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),$(ORFS) do-floorplan,2_floorplan.odb,$(FLOW_WORK_HOME)))
$(eval $(call flow_stage,flow,place,floorplan,$(FLOW_PLACE_INPUTS),$(ORFS) do-place,3_place.odb,$(FLOW_WORK_HOME)))
$(eval $(call flow_stage,flow,cts,place,$(FLOW_CTS_INPUTS),$(ORFS) do-cts,4_cts.odb,$(FLOW_WORK_HOME)))
$(eval $(call flow_stage,flow,grt,cts,$(FLOW_GRT_INPUTS),$(ORFS) do-grt,5_1_grt.odb,$(FLOW_WORK_HOME)))
$(eval $(call flow_stage,flow,route,grt,$(FLOW_ROUTE_INPUTS),$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,$(FLOW_WORK_HOME)))

# Last repairs on the routed design (flow/eco_final.tcl). They start from the router's database, so a
# rerun of this stage alone repeats them, and their result takes the place of the route's.
FLOW_ECO = $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_4_eco && \
  cp $(call flow_results,$(2))/5_4_eco.odb $(call flow_results,$(2))/5_route.odb
$(eval $(call flow_stage,flow,eco,route,$(FLOW_ECO_INPUTS),$(call FLOW_ECO,$(ORFS),$(FLOW_WORK_HOME)),5_4_eco.odb,$(FLOW_WORK_HOME)))
$(eval $(call flow_stage,flow,final,eco,$(FLOW_FINAL_INPUTS),$(ORFS) do-finish do-gds,6_final.gds,$(FLOW_WORK_HOME)))

# Stages for use
.PHONY: flow-synth flow-floorplan flow-cts flow-grt flow-route flow-eco flow-final
flow-synth: flow-stage-synth
flow-floorplan: flow-stage-floorplan
flow-cts: flow-stage-cts
flow-grt: flow-stage-grt
flow-route: flow-stage-route
flow-eco: flow-stage-eco
flow-final: flow-stage-final

# Checks that CI holds a placed design to: constraints in every SDC, macros, supplies, and the
# floorplan and scan targets. Arguments: results, work folder.
FLOW_CHECK_THREADS ?= 6
define place_checks
@set -e; for sdc in flow func shift; do \
  layout=$$( [ $$sdc = flow ] && echo 1 || echo 0 ); \
  log=$(2)/check_place_$$sdc.log; \
  echo "flow: checking the placed design with constraints/$$sdc.sdc"; \
  FLOW_RESULTS=$(1) CHECK_SDC=constraints/$$sdc.sdc CHECK_LAYOUT=$$layout timeout 900 \
    openroad -no_splash -exit -threads $(FLOW_CHECK_THREADS) flow/check_place.tcl > $$log 2>&1 || { grep -B2 -A2 'FAIL\|ERROR\|Error' $$log | tail -40; exit 1; }; \
  tail -1 $$log; \
done
@CHECK_ODB=$(1)/3_place.odb timeout 600 openroad -no_splash -exit -threads $(FLOW_CHECK_THREADS) scripts/check_floorplan.tcl \
  > $(2)/check_floorplan.log 2>&1 || { tail -40 $(2)/check_floorplan.log; exit 1; }
@tail -30 $(2)/check_floorplan.log
@CHECK_ODB=$(1)/3_place.odb PIN_ORDER=$(2)/east_pins_placed.txt timeout 600 \
  openroad -no_splash -exit -threads 2 scripts/check_pins.tcl > $(2)/check_pins_placed.log 2>&1 \
  || { tail -40 $(2)/check_pins_placed.log; exit 1; }
@tail -3 $(2)/check_pins_placed.log
endef

# Slack, paths, cell count and a picture of a placed design. Arguments: results, work folder.
define place_report
FLOW_RESULTS=$(1) FLOW_OUT=$(2) QT_QPA_PLATFORM=offscreen timeout 1200 openroad -no_splash -exit -threads $(FLOW_CHECK_THREADS) \
  flow/report_place.tcl > $(2)/report_place.log 2>&1 \
  || { tail -40 $(2)/report_place.log; exit 1; }
cat $(2)/report_place.log
endef

.PHONY: flow-place
flow-place: flow-stage-place
	$(call place_checks,$(FLOW_RESULTS),$(FLOW_WORK_HOME))

.PHONY: flow-place-report
flow-place-report: flow-stage-place
	$(call place_report,$(FLOW_RESULTS),$(FLOW_WORK_HOME))

# Constraints and taps of the placed design, as sign-off judges them
.PHONY: flow-early
flow-early: flow-stage-place
	signoff run signoff/upwell_grd.toml -j 6 --early $(FLOW_RESULTS)/3_place.odb
