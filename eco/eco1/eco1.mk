# ==============================================================================
# eco1.mk
# First ECO: sources, layout stage and sign-off
# ==============================================================================

ECO1      := $(WORK)/eco1
ECO1_SRC  := $(ECO1)/src

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

INPUTS_eco1_source = $(shell find rtl tb model tests -type f | sort) $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source
eco1-source: $(STAMPS)/eco1_source.done

# The released sources stay as they are; the patches go onto a copy
$(STAMPS)/eco1_source.done: $(STAMPS)/eco1_source.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in $(sort $(wildcard eco/eco1/*.patch)); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched sources
# ------------------------------------------------------------------------------

ECO1_RESULTS := $(WORK)/results/ihp-sg13g2/sora_evr/eco1
ECO1_LOGS    := $(WORK)/logs/ihp-sg13g2/sora_evr/eco1
ECO1_REPORTS := $(WORK)/reports/ihp-sg13g2/sora_evr/eco1

INPUTS_eco1_synth = $(INPUTS_synth) eco/eco1/rtl.patch

.PHONY: eco1-synth
eco1-synth: $(STAMPS)/eco1_synth.done

# The release's synthesis settings on the patched RTL, in the flow variant
# eco1, which later stages of the ECO share. A change of the testbench patch
# alone leaves it as it is.
$(STAMPS)/eco1_synth.done: $(STAMPS)/eco1_synth.sum | $(STAMPS)/eco1_source.done
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))" synth
	touch $@

# ------------------------------------------------------------------------------
# Layout: patch cones on the released routed database
# ------------------------------------------------------------------------------

ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO1_SRAM_LIBS = $(foreach m,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
ECO1_FLATTEN = read_liberty -lib $(ECO1_LIBERTY); $(foreach lib,$(ECO1_SRAM_LIBS),read_liberty -lib $(lib);) \
               hierarchy -top sora_evr; setattr -mod -unset keep_hierarchy *; flatten -separator /

INPUTS_eco1_layout = eco/eco1/cone.py eco/eco1/edit.tcl eco/eco1/defwire.py eco/eco1/branch.py eco/eco1/encode.tcl \
                     eco/eco1/route.tcl eco/eco1/routes.py eco/eco1/join.py eco/eco1/patches.py \
                     eco/eco1/splice.tcl eco/eco1/changes.py flow/supply_connect.tcl flow/fastroute.tcl \
                     flow/write_routing.tcl

.PHONY: eco1-layout
eco1-layout: $(STAMPS)/eco1_layout.done

$(STAMPS)/eco1_layout.done: $(STAMPS)/finish.done $(STAMPS)/eco1_synth.done $(STAMPS)/eco1_layout.sum
	rm -rf $(ECO1)/layout $(ECO1_REPORTS)
	rm -f $(ECO1_LOGS)/5_* $(ECO1_LOGS)/6_*
	rm -f $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_*
	mkdir -p $(ECO1)/layout $(ECO1_REPORTS)
	yosys -q -p "$(ECO1_FLATTEN); write_json $(ECO1)/layout/released.json" $(RESULTS)/1_2_yosys.v
	yosys -q -p "$(ECO1_FLATTEN); write_json $(ECO1)/layout/patched.json" $(ECO1_RESULTS)/1_2_yosys.v
	python3 eco/eco1/cone.py $(ECO1)/layout/released.json $(ECO1)/layout/patched.json \
	    --liberty $(ECO1_LIBERTY) --patch eco/eco1/rtl.patch \
	    --out $(ECO1)/layout/cone.txt > $(ECO1_REPORTS)/cone.txt
	tail -3 $(ECO1_REPORTS)/cone.txt
	$(ORFS) FLOW_VARIANT=eco1 ECO1_RELEASED=$(ECO_RESULTS)/6_final.odb ECO1_CONE=$(ECO1)/layout/cone.txt \
	    ECO1_PLACED=$(ECO1_RESULTS)/5_1_eco1_placed.odb ECO1_NETS=$(ECO1)/layout/nets.txt \
	    ECO1_REMOVED=$(ECO1_REPORTS)/removed.txt ECO1_SDC=$(CURDIR)/constraints/func.sdc \
	    ECO1_BRANCH_PINS=$(ECO1)/layout/branch_pins.txt \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1/edit.tcl RUN_LOG_NAME_STEM=5_1_eco1_edit run
	python3 eco/eco1/patches.py $(ECO1_RESULTS)/5_1_eco1_placed.def $(ECO1)/layout/patches.txt
	python3 eco/eco1/branch.py $(ECO1_RESULTS)/5_1_eco1_placed.def $(ECO1)/layout/branch_pins.txt \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(ECO1)/layout/branch.txt \
	    > $(ECO1_REPORTS)/branch.txt
	tail -1 $(ECO1_REPORTS)/branch.txt
	for attempt in 1 2 3 4; do \
	    before=$$(cat $(ECO1_REPORTS)/moved_nets.txt 2>/dev/null | wc -l); \
	    $(ORFS) FLOW_VARIANT=eco1 ECO1_PLACED_DEF=$(ECO1_RESULTS)/5_1_eco1_placed.def ECO1_NETS=$(ECO1)/layout/nets.txt \
	        ECO1_DRC_REPORT=$(ECO1_REPORTS)/route_drc_$$attempt.rpt ECO1_ROUTED_DEF=$(ECO1)/layout/routed.def \
	        ECO1_MOVED=$(ECO1_REPORTS)/moved_nets.txt ECO1_ROUTED_NETS=$(ECO1)/layout/routed_nets.txt \
	        ECO1_DIODES=$(ECO1_REPORTS)/diodes.txt ECO1_PATCHES=$(ECO1)/layout/patches.txt \
	        ECO1_BRANCH=$(ECO1)/layout/branch.txt ECO1_BRANCH_PINS=$(ECO1)/layout/branch_pins.txt \
	        ECO1_BRANCH_NETS=$(ECO1)/layout/branch_nets.txt \
	        RUN_SCRIPT=$(CURDIR)/eco/eco1/route.tcl RUN_LOG_NAME_STEM=5_2_eco1_route_$$attempt run && break; \
	    after=$$(cat $(ECO1_REPORTS)/moved_nets.txt 2>/dev/null | wc -l); \
	    if [ $$attempt -eq 4 ] || [ $$after -eq $$before ]; then exit 1; fi; \
	done
	touch $(ECO1_REPORTS)/moved_nets.txt
	python3 eco/eco1/routes.py $(ECO1)/layout/routed.def $(ECO1)/layout/routed_nets.txt $(ECO1)/layout/routes.txt
	python3 eco/eco1/join.py $(ECO1)/layout/routes.txt --branch $(ECO1)/layout/branch.txt \
	    --branch-nets $(ECO1)/layout/branch_nets.txt --pins $(ECO1)/layout/branch_pins.txt \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(ECO1)/layout/joined.txt \
	    > $(ECO1_REPORTS)/join.txt
	tail -1 $(ECO1_REPORTS)/join.txt
	$(ORFS) FLOW_VARIANT=eco1 ECO1_PLACED=$(ECO1_RESULTS)/5_1_eco1_placed.odb ECO1_ROUTES=$(ECO1)/layout/joined.txt \
	    ECO1_MOVED=$(ECO1_REPORTS)/moved_nets.txt ECO1_DIODES=$(ECO1_REPORTS)/diodes.txt \
	    ECO1_BRANCH=$(ECO1)/layout/branch.txt ECO1_BRANCH_NETS=$(ECO1)/layout/branch_nets.txt ECO1_REMOVED=$(ECO1_REPORTS)/removed.txt ECO1_ANTENNA_REPORT=$(ECO1_REPORTS)/antenna.rpt ECO1_ROUTED=$(ECO1_RESULTS)/5_route.odb \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1/splice.tcl RUN_LOG_NAME_STEM=5_3_eco1_splice run
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco1 ROUTING_ODB=$(ECO_RESULTS)/6_final.odb ROUTING_DEF=$(ECO1)/layout/released.def \
	    RUN_SCRIPT=$(CURDIR)/flow/write_routing.tcl RUN_LOG_NAME_STEM=5_4_eco1_released_def run
	python3 eco/eco1/changes.py $(ECO1)/layout/released.def $(ECO1_RESULTS)/5_route.def \
	    > $(ECO1_REPORTS)/route_changes.txt || { head -5 $(ECO1_REPORTS)/route_changes.txt; exit 1; }
	head -4 $(ECO1_REPORTS)/route_changes.txt
	touch $@

.PHONY: eco1-finish
eco1-finish: $(STAMPS)/eco1_finish.done

$(STAMPS)/eco1_finish.done: $(STAMPS)/eco1_layout.done
	$(ORFS) FLOW_VARIANT=eco1 clean_finish
	$(ORFS) FLOW_VARIANT=eco1 do-finish
	$(ORFS) FLOW_VARIANT=eco1 do-gds
	touch $@

# ------------------------------------------------------------------------------
# Project checks on the ECO's layout
# ------------------------------------------------------------------------------

ECO1_ODB := $(ECO1_RESULTS)/6_final.odb
ECO1_GDS := $(ECO1_RESULTS)/6_final.gds

$(ECO1_ODB) $(ECO1_GDS): $(STAMPS)/eco1_finish.done
	@test -f $@

.PHONY: eco1-check eco1-trunk eco1-xsim eco1-scanflush eco1-tm2check eco1-latency eco1-views

# The placed check traces the chains flop to flop, as they stand after
# placement; on a routed database the hold buffers in the chains stop it
# (run r21: 551 of 7,050 flops found), so make signoff leaves it out and the
# scan flush traces the ECO's chains.
eco1-check: $(STAMPS)/eco1_finish.done
	$(ORFS) FLOW_VARIANT=eco1 RESULT_ODB=$(ECO1_ODB) FACTS=$(ECO1)/placed_facts.json \
	    RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run
	python3 flow/check_floorplan.py $(ECO1)/placed_facts.json constraints/pin_order.txt flow/config.mk flow/floorplan.mk flow/place.mk

# Trunk figures of the ECO, then against the release's within 2 ps
eco1-trunk: $(STAMPS)/eco1_finish.done
	python3 flow/trunk_report.py $(ECO1_ODB) --out $(ECO1)/trunk
	test -d $(WORK)/trunk || $(MAKE) --no-print-directory trunk
	python3 eco/eco1/trunk_compare.py $(WORK)/trunk $(ECO1)/trunk

eco1-xsim:
	BUILD=$(WORK) XSIM_OUT=$(ECO1)/xsim tests/xsim.sh eco/eco1/rtl.patch

eco1-scanflush: $(STAMPS)/eco1_finish.done
	python3 tests/scan_flush.py $(ECO1_ODB) --out $(ECO1)/scan_flush

eco1-tm2check: $(STAMPS)/eco1_finish.done
	$(PYTHON_EXE) flow/check_topmetal2.py $(ECO1_GDS) --top sora_evr

eco1-latency: $(STAMPS)/eco1_source.done
	BUILD=$(ECO1) $(ECO1_SRC)/tests/unit/run_latency.sh

eco1-views: $(STAMPS)/eco1_finish.done
	$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO1_ODB)
