# ==============================================================================
# views.mk
# Hand-off views of the routed block and their read-back
# ==============================================================================

# This fragment defines no default goal of its own, wherever it is included.
views_default_goal := $(.DEFAULT_GOAL)

# ------------------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------------------

# The repaired layout when there is one, else the newest routed database
VIEWS_ODB ?= $(or $(wildcard $(ECO_RESULTS)/6_final.odb),$(lastword $(sort $(wildcard $(RESULTS)/5_route.odb $(RESULTS)/6_*.odb))))
VIEWS_GDS  = $(dir $(VIEWS_ODB))6_final.gds

VIEWS         := $(WORK)/views
VIEWS_OBJECTS := $(WORK)/objects/ihp-sg13g2/sora_evr/views
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift

VIEWS_LAYOUT   := $(addprefix $(VIEWS)/sora_evr,.lef .v _power.v $(VIEWS_CORNERS:%=_%.spef))
VIEWS_LIBERTY  := $(VIEWS_CORNERS:%=$(VIEWS)/sora_evr_%.lib)
VIEWS_SDC      := $(VIEWS_MODES:%=$(VIEWS)/sora_evr_%.sdc)
VIEWS_ALL      := $(VIEWS)/sora_evr.gds $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_SDC)

VIEWS_ORFS = $(ORFS) FLOW_VARIANT=views VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS)

# Cell and SRAM Liberty at the slow corner, for the read-back of the SDC
VIEWS_SRAMS       := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                     RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_CHECK_LIBS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(VIEWS_SRAMS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib)

.PHONY: views test-views

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Every read-back runs, and the target fails if any fails
views: $(VIEWS_ALL)
	@status=0; \
	cmp $(VIEWS_GDS) $(VIEWS)/sora_evr.gds && echo "GDS PASS: the copy equals $(VIEWS_GDS)" \
	    || { echo "GDS FAIL"; status=1; }; \
	$(PYTHON_EXE) tests/check_lef.py $(VIEWS)/sora_evr.lef constraints/pin_order.txt || status=1; \
	$(PYTHON_EXE) tests/check_liberty.py --netlist $(VIEWS)/sora_evr.v --power-netlist $(VIEWS)/sora_evr_power.v \
	    --sdc $(VIEWS)/sora_evr_func.sdc $(VIEWS_LIBERTY) || status=1; \
	for mode in $(VIEWS_MODES); do \
	    tests/check_sdc.sh $(VIEWS)/sora_evr.v $(VIEWS)/sora_evr_$$mode.sdc $(VIEWS_CHECK_LIBS) || status=1; \
	done; \
	exit $$status

$(VIEWS)/sora_evr.gds: $(VIEWS_ODB) $(wildcard $(VIEWS_GDS))
	@test -n "$(VIEWS_ODB)" || { echo "views: no routed database in $(ECO_RESULTS) or $(RESULTS)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS beside $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $@ || { rm -f $@; exit 1; }

# A failed session leaves no view behind that make would take as current.
$(VIEWS_LAYOUT) &: $(VIEWS_ODB) flow/views_layout.tcl flow/extract.tcl
	@test -n "$(VIEWS_ODB)" || { echo "views: no routed database in $(ECO_RESULTS) or $(RESULTS)"; exit 1; }
	mkdir -p $(VIEWS)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout run \
	    || { rm -f $(VIEWS_LAYOUT); exit 1; }

# The timing models are written without the drivers of the inputs, because
# write_timing_model adds the clock port's driving cell to every arc (24 ps
# of clock-to-output at the slow corner on r11).
$(VIEWS_OBJECTS)/func_no_drivers.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@ || ! grep -q set_driving_cell $<; then \
	    echo "views: set_driving_cell not removed from $<"; rm -f $@; exit 1; fi

# One session a corner
$(VIEWS)/sora_evr_%.lib: $(VIEWS_LAYOUT) $(VIEWS_OBJECTS)/func_no_drivers.sdc flow/views_timing.tcl
	$(VIEWS_ORFS) VIEWS_CORNERS=$* VIEWS_SDC=$(VIEWS_OBJECTS)/func_no_drivers.sdc VIEWS_OUT=$@ \
	    RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_liberty_$* run \
	    || { rm -f $@; exit 1; }

# One session a mode, every corner loaded, so that the register picked for
# each port budget is the one nearest the mean arrival at every corner
$(VIEWS)/sora_evr_%.sdc: $(VIEWS_LAYOUT) constraints/%.sdc flow/views_timing.tcl
	$(VIEWS_ORFS) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_SDC=$(CURDIR)/constraints/$*.sdc VIEWS_OUT=$@ \
	    RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_sdc_$* run \
	    || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Read-back on bad inputs
# ------------------------------------------------------------------------------

test-views:
	PYTHON_EXE=$(PYTHON_EXE) tests/check_views_cases.sh

.DEFAULT_GOAL := $(views_default_goal)
