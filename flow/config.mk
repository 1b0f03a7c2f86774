# ORFS design configuration, read from the repository root

export DESIGN_NAME = upwell_grd
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# SDC_FILE is unset after synthesis, and the tree hook reads the constraints again under this name
export UPWELL_FLOW_SDC = $(SDC_FILE)

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Timing corners, repaired together from placement on
export CORNERS = slow fast

# Wire parasitics fitted to the sign-off extraction of a routed database, per corner. The platform's
# figures gave Metal5, which carries about 30% of the signal wire, 0.086 fF/um where the extraction
# reads 0.199 (nominal), so that global routing estimated the worst slack at -0.49 ns on a database
# that sign-off read at -2.73 ns; with the fitted figures the estimate on it reads -2.83 ns.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Threads and reports
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# Settings by stage
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/final.mk
