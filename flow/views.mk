# Hand-off views of one outline, from a flow results folder, run from the repository root

VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_OUT ?= build/views/upwell_grd
VIEWS_JOBS ?= 3

VIEWS_NAME = upwell_grd
VIEWS_DB = $(abspath $(VIEWS_RESULTS))/6_final.odb
VIEWS_DIR = $(abspath $(VIEWS_OUT))
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_BASE = $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift

# Corners: capacitance scale of the extraction, and the Liberty views of cells and SRAMs
views_scale_slow = 1.12
views_scale_typical = 1.0
views_scale_fast = 0.88
views_cells_slow = sg13g2_stdcell_slow_1p08V_125C
views_cells_typical = sg13g2_stdcell_typ_1p20V_25C
views_cells_fast = sg13g2_stdcell_fast_1p32V_m40C
views_memories_slow = slow_1p08V_125C
views_memories_typical = typ_1p20V_25C
views_memories_fast = fast_1p32V_m55C
VIEWS_SRAMS := $(shell sed -n 's/^SRAM_MACROS = //p' flow/config.mk)
views_liberty = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$(views_cells_$(1)).lib \
  $(foreach macro,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(views_memories_$(1)).lib)

VIEWS_OPENROAD = timeout 1800 openroad -no_splash -exit -threads 1
VIEWS_FILES = $(VIEWS_BASE).gds $(VIEWS_BASE).v $(VIEWS_BASE)_power.v $(VIEWS_BASE).lef $(VIEWS_BASE)_pins.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef $(VIEWS_BASE)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_BASE)_$(mode).sdc) $(VIEWS_BASE)_ports.txt

# Both outlines, each into a folder of its own: the freeze outline's, then the narrow outline's, each
# after its flow (flow/flow.mk, flow/narrow.mk)
VIEWS_NARROW_OUT ?= build/views/upwell_grd_narrow
.PHONY: views
views:
	@$(MAKE) --no-print-directory views-outline
	@$(MAKE) --no-print-directory narrow-stage-final
	@$(MAKE) --no-print-directory views-outline VIEWS_RESULTS=$(NARROW_RESULTS) VIEWS_OUT=$(VIEWS_NARROW_OUT)

# One outline. The freeze outline's flow runs first. Another outline's results folder is taken as it
# stands.
.PHONY: views-outline views-files check-views
views-outline: $(if $(filter $(abspath $(VIEWS_RESULTS)),$(FLOW_RESULTS)),flow-stage-final)
	@test -f $(VIEWS_DB) || { echo "views: no $(VIEWS_DB)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files && \
	$(MAKE) --no-print-directory check-views && \
	echo "views: $(VIEWS_OUT) took $$(( $$(date +%s) - start )) s"

views-files: $(VIEWS_FILES)

check-views:
	@mkdir -p $(VIEWS_LOGS)
	@VIEWS_OUT=$(VIEWS_DIR) timeout 600 openroad -no_splash -exit -threads 1 scripts/check_views.tcl \
	  > $(VIEWS_LOGS)/check_views.log 2>&1 || { tail -40 $(VIEWS_LOGS)/check_views.log; exit 1; }
	@tail -4 $(VIEWS_LOGS)/check_views.log

$(VIEWS_BASE).gds: $(abspath $(VIEWS_RESULTS))/6_final.gds
	@mkdir -p $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_BASE).v $(VIEWS_BASE)_power.v $(VIEWS_BASE).lef $(VIEWS_BASE)_pins.txt &: $(VIEWS_DB) flow/views_layout.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_DIR) $(VIEWS_OPENROAD) flow/views_layout.tcl \
	  > $(VIEWS_LOGS)/layout.log 2>&1 || { tail -20 $(VIEWS_LOGS)/layout.log; exit 1; }

# Parasitics: one extraction a corner with the kit's nominal rules, as flow/eco_extract.tcl runs it for
# the ECO, and the corner's capacitance scale as the SPEF's capacitance unit
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef): $(VIEWS_BASE)_%.spef: $(VIEWS_DB) flow/eco_extract.tcl
	@mkdir -p $(VIEWS_LOGS)
	UPWELL_EXTRACT_DB=$(VIEWS_DB) UPWELL_EXTRACT_SPEF=$@.nominal RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(VIEWS_OPENROAD) flow/eco_extract.tcl > $(VIEWS_LOGS)/extract_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/extract_$*.log; exit 1; }
	@test "$$(grep -c '^\*C_UNIT 1 PF$$' $@.nominal)" = 1 || { echo "views: $@.nominal has no single *C_UNIT 1 PF line"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(views_scale_$*) PF/' $@.nominal > $@
	rm $@.nominal

# Timing models, each corner in a session of its own with only its Liberty and parasitics
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib): $(VIEWS_BASE)_%.lib: $(VIEWS_BASE)_%.spef flow/views_model.tcl $(FLOW_CONSTRAINTS)
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$< VIEWS_OUT=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/model_$*.log; exit 1; }

# Mode constraints as OpenSTA reads them at the slow corner
$(foreach mode,$(VIEWS_MODES),$(VIEWS_BASE)_$(mode).sdc): $(VIEWS_BASE)_%.sdc: $(VIEWS_BASE)_slow.spef flow/views_model.tcl $(FLOW_CONSTRAINTS)
	VIEWS_MODE=$* VIEWS_CORNER=slow VIEWS_LIBERTY="$(call views_liberty,slow)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$< VIEWS_OUT=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }

# Port figures of the block and of its model at each corner
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/ports_$(corner).txt): $(VIEWS_LOGS)/ports_%.txt: $(VIEWS_BASE)_%.lib $(VIEWS_BASE).v flow/views_figures.tcl
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_BASE)_$*.spef VIEWS_NETLIST=$(VIEWS_BASE).v \
	  $(VIEWS_OPENROAD) flow/views_figures.tcl > $(VIEWS_LOGS)/ports_block_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/ports_block_$*.log; exit 1; }
	VIEWS_CORNER=$* VIEWS_MODEL=$< VIEWS_WRAPPER=$(VIEWS_LOGS)/wrapper_$*.v VIEWS_NETLIST=$(VIEWS_BASE).v timeout 600 sta -no_splash -exit flow/views_figures.tcl \
	  > $(VIEWS_LOGS)/ports_model_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/ports_model_$*.log; exit 1; }
	grep -h '^figure \|^untimed ' $(VIEWS_LOGS)/ports_block_$*.log $(VIEWS_LOGS)/ports_model_$*.log > $@

$(VIEWS_BASE)_ports.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/ports_$(corner).txt) flow/views_table.tcl
	tclsh flow/views_table.tcl $(VIEWS_DB) $(filter %.txt,$^) > $@ || { rm -f $@; exit 1; }
	@cat $@
