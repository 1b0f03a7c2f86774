# Upwell-GRD build

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/upwell_grd.toml
THREADS ?= 6

.PHONY: all model cases bench mutants ci clean

all: bench

# Reference model
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/buffer_stats.py

cases:
	$(PYTHON) model/cases.py

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

# The bench's halftone run: every row of 48 busy halftone bands held to 8,600 cycles. It stays out of
# the sign-off's bench runs, which may number twelve at most.
.PHONY: row-time
row-time:
	tests/row_time/run.sh

include flow/flow.mk
include flow/views.mk
include flow/narrow.mk

# Own checks of netlists and layouts, for what the sign-off command doesn't measure. They judge the
# freeze outline unless the stage, netlist, database and log folder are given (signoff-narrow).
CHECK_STAGE ?= flow-stage-final
RESET_STAGE ?= flow-stage-synth
RESET_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_HOME ?= $(FLOW_WORK_HOME)
CLOCK_ODB ?= $(FINAL_ODB)
PINS_ODB ?= $(FINAL_ODB)
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
.PHONY: reset-x scan-shift clock-report check-pins port-timing utilization check-spares antenna-gds own-checks

reset-x: $(RESET_STAGE)
	$(PYTHON) scripts/reset_x_check.py $(RESET_NETLIST)

scan-shift: $(CHECK_STAGE)
	$(PYTHON) scripts/scan_shift_check.py $(FINAL_ODB)

clock-report: $(CHECK_STAGE)
	@CHECK_ODB=$(CLOCK_ODB) timeout 3000 openroad -no_splash -exit -threads 2 scripts/clock_tree_report.tcl \
	  > $(CHECK_HOME)/clock_tree_report.log 2>&1 || { tail -40 $(CHECK_HOME)/clock_tree_report.log; exit 1; }
	@tail -12 $(CHECK_HOME)/clock_tree_report.log

check-pins: $(CHECK_STAGE)
	@CHECK_ODB=$(PINS_ODB) PIN_ORDER=$(CHECK_HOME)/east_pins.txt timeout 600 openroad -no_splash -exit -threads 2 \
	  scripts/check_pins.tcl > $(CHECK_HOME)/check_pins.log 2>&1 || { tail -40 $(CHECK_HOME)/check_pins.log; exit 1; }
	@tail -3 $(CHECK_HOME)/check_pins.log

PORT_ODB ?= $(FINAL_ODB)
port-timing: $(CHECK_STAGE)
	@CHECK_ODB=$(PORT_ODB) timeout 3000 openroad -no_splash -exit -threads 2 scripts/port_timing.tcl \
	  > $(CHECK_HOME)/port_timing.log 2>&1 || { tail -40 $(CHECK_HOME)/port_timing.log; exit 1; }
	@tail -16 $(CHECK_HOME)/port_timing.log

utilization: $(CHECK_STAGE)
	@CHECK_ODB=$(FINAL_ODB) timeout 600 openroad -no_splash -exit -threads 2 scripts/utilization.tcl \
	  > $(CHECK_HOME)/utilization.log 2>&1 || { tail -20 $(CHECK_HOME)/utilization.log; exit 1; }
	@grep -q '^utilization: PASS' $(CHECK_HOME)/utilization.log || { tail -20 $(CHECK_HOME)/utilization.log; exit 1; }
	@tail -5 $(CHECK_HOME)/utilization.log

check-spares: $(CHECK_STAGE)
	@CHECK_ODB=$(FINAL_ODB) timeout 600 openroad -no_splash -exit -threads 2 scripts/check_spares.tcl \
	  > $(CHECK_HOME)/check_spares.log 2>&1 || { grep -m 40 '^FAIL' $(CHECK_HOME)/check_spares.log; tail -3 $(CHECK_HOME)/check_spares.log; exit 1; }
	@tail -3 $(CHECK_HOME)/check_spares.log

# Antenna ratios in the GDS with the macros' layouts, which the sign-off's antenna check does not read
# (scripts/antenna_gds.sh); about half an hour at four threads
antenna-gds: $(CHECK_STAGE)
	@scripts/antenna_gds.sh $(FINAL_GDS) $(FINAL_ODB) $(CHECK_HOME)/antenna_gds

# Every own check runs even when one before it fails, and the target fails if any did
own-checks:
	@failed=0; for target in reset-x scan-shift clock-report check-pins port-timing utilization check-spares antenna-gds; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target: FAIL"; failed=1; }; \
	done; exit $$failed

# Pins of the narrow outline against the freeze outline's, routed databases of one build
OUTLINE_FREEZE_ODB ?= $(FLOW_RESULTS)/6_final.odb
OUTLINE_NARROW_ODB ?= $(NARROW_RESULTS)/6_final.odb
.PHONY: check-outline-pins
check-outline-pins:
	@mkdir -p $(NARROW_WORK_HOME)
	@FREEZE_ODB=$(OUTLINE_FREEZE_ODB) NARROW_ODB=$(OUTLINE_NARROW_ODB) timeout 600 openroad -no_splash -exit -threads 2 \
	  scripts/compare_outline_pins.tcl > $(NARROW_WORK_HOME)/compare_outline_pins.log 2>&1 \
	  || { tail -40 $(NARROW_WORK_HOME)/compare_outline_pins.log; exit 1; }
	@tail -4 $(NARROW_WORK_HOME)/compare_outline_pins.log

# The comparison above on the same pair, and on spoiled copies of the narrow database, where it has to fail
.PHONY: outline-tests
outline-tests:
	tests/outline/run.sh $(OUTLINE_FREEZE_ODB) $(OUTLINE_NARROW_ODB)

# The spare check on a routed database, and on spoiled copies of it, where it has to fail
SPARES_ODB ?= $(FINAL_ODB)
.PHONY: spares-tests
spares-tests:
	tests/spares/run.sh $(SPARES_ODB)

# Both outlines from a clean checkout to the GDS, the whole sign-off and the own checks, the freeze
# outline first. The freeze outline's sign-off runs beside the narrow outline's flow, which starts from
# its final netlist, and its output goes to build/signoff_upwell_grd.log until it ends. SIGNOFF_ARGS
# go to both sign-off runs: --record by default, which writes their figures to runs/signoff.csv, and
# --release for a release, which holds the figures to that file instead.
# A stage that fails stops every target that needs it and is not run again in the same make run
# (flow/flow.mk). The checks that don't need it still run: a failed freeze outline leaves reset-x,
# which reads the synthesized netlist.
SIGNOFF_ARGS ?= --record
.PHONY: signoff signoff-narrow
signoff:
	@status=0; mkdir -p build; \
	if $(MAKE) --no-print-directory flow-stage-final; then \
	  signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff_upwell_grd.log 2>&1 & freeze=$$!; \
	  $(MAKE) --no-print-directory narrow-stage-final || status=1; \
	  wait $$freeze || status=1; tail -40 build/signoff_upwell_grd.log; \
	else \
	  status=1; echo "signoff: the freeze outline's flow failed, so neither outline's sign-off runs"; \
	fi; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory spares-tests || status=1; \
	$(MAKE) --no-print-directory row-time || status=1; \
	$(MAKE) --no-print-directory signoff-narrow || status=1; exit $$status
# The narrow outline from the freeze outline's final netlist, its sign-off, its own checks on its
# database and the pins of both outlines. The freeze outline is built first.
NARROW_CONFIG := signoff/upwell_grd_narrow.toml
signoff-narrow: flow-stage-final
	@$(MAKE) --no-print-directory narrow-stage-final
	@status=0; signoff run $(NARROW_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=narrow-stage-final RESET_STAGE=narrow-stage-final \
	  RESET_NETLIST=$(NARROW_RESULTS)/6_final.odb FINAL_ODB=$(NARROW_RESULTS)/6_final.odb \
	  FINAL_GDS=$(NARROW_RESULTS)/6_final.gds CHECK_HOME=$(NARROW_WORK_HOME) \
	  || status=1; \
	$(MAKE) --no-print-directory check-outline-pins || status=1; \
	$(MAKE) --no-print-directory outline-tests || status=1; exit $$status

# Netlist and DEF digests of every stage database of both outlines (scripts/stage_digests.tcl), for
# comparing two builds stage by stage. An outline that has no stage database yet fails the target.
.PHONY: stage-digests
stage-digests:
	@failed=0; for work in $(FLOW_WORK_HOME) $(NARROW_WORK_HOME); do \
	  DIGEST_RESULTS=$(call flow_results,$$work) DIGEST_OUT=$$work/stage_digests.txt timeout 3000 \
	    openroad -no_splash -exit -threads 2 scripts/stage_digests.tcl > $$work/stage_digests.log 2>&1 \
	    || { tail -5 $$work/stage_digests.log; failed=1; continue; }; \
	  echo "$$work/stage_digests.txt"; cat $$work/stage_digests.txt; \
	done; exit $$failed

# The test command. Every step runs even when one before it fails, and the target fails if any did.
ci:
	@mkdir -p build; failed=0; \
	step() { echo "ci: $$1"; shift; "$$@" || { echo "ci: step FAILED"; failed=1; }; }; \
	step "reference model" $(PYTHON) model/selftest.py; \
	step "band start assertion on a bad input" tests/assertions/run.sh; \
	step "antenna report reader on bad inputs" tests/antenna_gds/run.sh; \
	step "lock, design, bench, coverage and mutants" signoff run $(CONFIG) --only lock,design,bench,coverage,mutants \
	  -j 8 --out build/signoff/ci-bench; \
	step "flow through placement and its checks" $(MAKE) --no-print-directory flow-place; \
	step "pin and floorplan checks on bad inputs" tests/floorplan/run.sh $(FLOW_RESULTS)/3_place.odb; \
	step "early sign-off on the placed database" $(MAKE) --no-print-directory flow-early; \
	step "four-state reset simulation of the netlist" $(MAKE) --no-print-directory reset-x; \
	exit $$failed

clean:
	rm -rf build/flow build/signoff
