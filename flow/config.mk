# ==============================================================================
# config.mk
# ORFS settings for the sora_evr block
# ==============================================================================

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = sora_evr
export DESIGN_NICKNAME = sora_evr
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The platform's lef folder lacks the 256x16 and 2P views, so every SRAM view
# comes from the kit's own folder.
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Wire capacitance per layer fitted to the sign-off extraction of a routed
# run, per corner (flow/rc_fit.py). The platform's values put Metal5 at half
# of what the extraction reads over this design's straps, so repair at global
# route left long Metal5 nets over their limits in r05.
export LAYER_PARASITICS_FILE = $(REPO_DIR)/flow/parasitics.tcl

# Repair keeps this much headroom, in percent, under the slew and
# capacitance limits, and the timing repair this much under setup (ns).
export CAP_MARGIN         = 15
export SLEW_MARGIN        = 15
export SETUP_SLACK_MARGIN = 0.05

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(REPO_DIR)/constraints/func.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export POST_SYNTH_TCL     = $(REPO_DIR)/flow/clock_cells.tcl

# The flow sources the SDC again after the clock tree, when SDC_FILE is unset.
export FLOW_SDC       = $(REPO_DIR)/constraints/func.sdc
export FLOW_SCAN_FREE = 1

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# Kept apart so that a stage's settings do not count as inputs of the stages
# before it.
include $(REPO_DIR)/flow/floorplan.mk
include $(REPO_DIR)/flow/place.mk
include $(REPO_DIR)/flow/cts.mk
include $(REPO_DIR)/flow/route.mk
