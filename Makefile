# ==============================================================================
# Makefile
# Implementation flow of the sora_evr block
# ==============================================================================

THREADS   := 8
PYTHON_EXE ?= python3
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

WORK    := $(abspath $(BUILD))
STAMPS  := $(WORK)/stamps
RESULTS := $(WORK)/results/ihp-sg13g2/sora_evr/base
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/sora_evr/eco
ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(THREADS)

include flow/views.mk

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

INPUTS_synth     = $(sort $(wildcard rtl/*.sv)) constraints/func.sdc flow/config.mk \
                   flow/clock_cells.tcl
INPUTS_floorplan = constraints/pin_order.txt flow/parasitics.tcl flow/floorplan.mk flow/scan_replace.tcl flow/floorplan.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/tapcell.tcl flow/pdn.tcl
INPUTS_place     = flow/place.mk flow/global_place.tcl flow/lookup_region.tcl flow/scan_stitch.tcl flow/tie_share.tcl \
                   flow/place_repair.tcl flow/supply_connect.tcl
INPUTS_cts       = flow/cts.mk flow/cts_trunk.tcl flow/register_gates.tcl flow/cts_repair.tcl flow/clock_network.tcl flow/supply_connect.tcl \
                   flow/shift_hold.tcl constraints/shift.sdc
INPUTS_route     = flow/route.mk flow/global_route_pre.tcl flow/global_route.tcl flow/global_route_post.tcl flow/macro_diodes.tcl flow/port_buffers.tcl flow/supply_connect.tcl
INPUTS_eco       = flow/eco.tcl flow/macro_diodes.tcl flow/macro_ties.tcl flow/macro_pin_joins.py flow/extract.tcl flow/open_nets.py flow/port_buffers.tcl flow/write_routing.tcl flow/route_changes.py flow/global_route.tcl flow/fastroute.tcl flow/supply_connect.tcl constraints/func.sdc constraints/shift.sdc

# A stage reruns when the content of its inputs changes. The checksum file is
# rewritten only then, so that its date moves with the content alone.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place cts route eco finish trunk test-trunk picture check ci-place test gatecheck lockstep power register-activity idle-power test-power xsim scanflush test-scanflush tm2check antenna latency signoff record clean FORCE

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
finish:    $(STAMPS)/finish.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# The do- targets skip the flow's own date checks, which would otherwise
# synthesize again whenever an RTL file is newer than the netlist.
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sum
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(ORFS) SHIFT_SDC=$(CURDIR)/constraints/shift.sdc RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl \
	    RUN_LOG_NAME_STEM=4_2_shift_hold run
	touch $@

$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.sum
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# Repair on the routed layout with extracted parasitics, in the flow variant
# 'eco': the func constraints first, then hold in shift mode. Each session
# routes only the nets that it changed, and the nets whose routing differs
# from the routed stage's are listed afterwards.
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS) $(WORK)/logs/ihp-sg13g2/sora_evr/eco $(WORK)/reports/ihp-sg13g2/sora_evr/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco ECO_MODE=func ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_EXTRACT=1 \
	    ECO_IN=$(RESULTS)/5_route.odb ECO_OUT=$(ECO_RESULTS)/5_4_eco_func.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func_extract run
	$(ORFS) FLOW_VARIANT=eco ECO_MODE=func ECO_SDC=$(CURDIR)/constraints/func.sdc \
	    ECO_IN=$(RESULTS)/5_route.odb ECO_OUT=$(ECO_RESULTS)/5_4_eco_func.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func run
	$(ORFS) FLOW_VARIANT=eco ECO_MODE=shift ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_EXTRACT=1 \
	    ECO_IN=$(ECO_RESULTS)/5_4_eco_func.odb ECO_OUT=$(ECO_RESULTS)/5_route.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_shift_extract run
	$(ORFS) FLOW_VARIANT=eco ECO_MODE=shift ECO_SDC=$(CURDIR)/constraints/shift.sdc \
	    ECO_IN=$(ECO_RESULTS)/5_4_eco_func.odb ECO_OUT=$(ECO_RESULTS)/5_route.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_shift run
	$(ORFS) FLOW_VARIANT=eco ROUTING_ODB=$(RESULTS)/5_route.odb ROUTING_DEF=$(ECO_RESULTS)/5_route_before.def \
	    RUN_SCRIPT=$(CURDIR)/flow/write_routing.tcl RUN_LOG_NAME_STEM=5_6_routing_before run
	$(ORFS) FLOW_VARIANT=eco ROUTING_ODB=$(ECO_RESULTS)/5_route.odb ROUTING_DEF=$(ECO_RESULTS)/5_route_after.def \
	    RUN_SCRIPT=$(CURDIR)/flow/write_routing.tcl RUN_LOG_NAME_STEM=5_6_routing_after run
	mkdir -p $(WORK)/reports/ihp-sg13g2/sora_evr/eco
	python3 flow/route_changes.py $(ECO_RESULTS)/5_route_before.def $(ECO_RESULTS)/5_route_after.def \
	    > $(WORK)/reports/ihp-sg13g2/sora_evr/eco/route_changes.txt
	head -4 $(WORK)/reports/ihp-sg13g2/sora_evr/eco/route_changes.txt
	rm $(ECO_RESULTS)/5_route_before.def $(ECO_RESULTS)/5_route_after.def
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/eco.done
	$(ORFS) FLOW_VARIANT=eco clean_finish
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# Layout picture of the newest database, channels and lookup coloured
PICTURE_ODB ?= $(or $(wildcard $(ECO_RESULTS)/6_final.odb),$(lastword $(sort $(wildcard $(RESULTS)/[2-6]_*.odb))))
picture:
	$(ORFS) PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(WORK)/picture_boxes.txt \
	    RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture run
	PICTURE_BOXES=$(WORK)/picture_boxes.txt PICTURE_PNG=$(WORK)/layout.png \
	    $(PYTHON_EXE) flow/picture.py

# Trunk figures at every corner and mode, against the specification's
# targets, on the newest database from the tree on (routed ones are extracted,
# and each corner reads the extraction scaled to its capacitance)
TRUNK_ODB ?= $(or $(wildcard $(ECO_RESULTS)/6_final.odb),$(lastword $(sort $(wildcard $(RESULTS)/[4-6]_*.odb))))
trunk:
	@test -n "$(TRUNK_ODB)" || { echo "trunk: no database after the clock tree in $(RESULTS)"; exit 1; }
	python3 flow/trunk_report.py $(TRUNK_ODB) --out $(WORK)/trunk

# The same report must fail when its slow session reads the nominal
# extraction that 'make trunk' left behind
test-trunk:
	BUILD=$(WORK) TRUNK_ODB=$(TRUNK_ODB) tests/check_trunk_spef.sh

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Workload power of the final layout by unit and clock level, from the files
# that the sign-off run of 'make signoff' leaves in its out folder
POWER_ODB     ?= $(ECO_RESULTS)/6_final.odb
POWER_SIGNOFF ?= $(WORK)/signoff/full
power:
	$(PYTHON_EXE) flow/power_report.py $(POWER_ODB) $(POWER_SIGNOFF) --out $(WORK)/power

# Load share of every ev_clk register group in the workload run of the RTL
register-activity:
	$(PYTHON_EXE) flow/register_activity.py --out $(WORK)/register_activity

# Idle power of the final netlist at the typical corner, an estimate
idle-power:
	flow/power_idle.sh $(POWER_ODB) $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef $(WORK)/idle_power

# The clock network listing on the final layout with unknown clock cells
test-power:
	BUILD=$(WORK) POWER_ODB=$(POWER_ODB) POWER_SIGNOFF=$(POWER_SIGNOFF) tests/check_power_clock.sh

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check: $(STAMPS)/place.done
	$(ORFS) RESULT_ODB=$(RESULTS)/3_place.odb FACTS=$(WORK)/placed_facts.json \
	    RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run
	python3 flow/check_floorplan.py $(WORK)/placed_facts.json constraints/pin_order.txt flow/config.mk flow/floorplan.mk flow/place.mk

# The flow through placement with its checks, each of which must pass
ci-place: test check

test:
	tests/check_floorplan.sh
	BUILD=$(WORK) tests/check_open_nets.sh
	BUILD=$(WORK) tests/check_macro_pin_joins.sh
	tests/check_gate_test_enable.sh
	BUILD=$(WORK) tests/check_power_report.sh
	BUILD=$(WORK) tests/check_register_activity.sh
	tests/check_power_idle.sh
	tests/check_views_cases.sh
	tests/check_trunk_report.sh
	BUILD=$(WORK) tests/check_xsim.sh
	BUILD=$(WORK) tests/check_topmetal2.sh
	BUILD=$(WORK) tests/check_antenna.sh
	BUILD=$(WORK) tests/check_flag_clear_mutant.sh

# The gated units against release 1.2's, cycle by cycle, and the bad cases
# that must fail. Both read release 1.2's sources from the git history.
lockstep:
	BUILD=$(WORK)/unit tests/unit/run_lockstep.sh
	BUILD=$(WORK)/unit tests/check_lockstep_cases.sh

# Every clock gate's test enable from scan_en, in the synthesized and the
# final netlist
gatecheck:
	$(PYTHON_EXE) flow/check_gate_test_enable.py $(RESULTS)/1_2_yosys.v
	$(PYTHON_EXE) flow/check_gate_test_enable.py $(ECO_RESULTS)/6_final.v

# Four-state run of the RTL, from power-up through every reset
xsim:
	BUILD=$(WORK) tests/xsim.sh

# Shift through every chain of the newest stitched database
SCAN_ODB ?= $(or $(wildcard $(ECO_RESULTS)/6_final.odb),$(lastword $(sort $(wildcard $(RESULTS)/[3-6]_*.odb))))
scanflush:
	python3 tests/scan_flush.py $(SCAN_ODB) --out $(WORK)/scan_flush

# The same on a netlist with broken links, which must fail
test-scanflush:
	BUILD=$(WORK) SCAN_ODB=$(SCAN_ODB) tests/check_scan_flush.sh

# Event word at the pins to queue entry, uncontended appends, against the
# bound of 17 cycles, at four rx_clk phases
latency:
	BUILD=$(WORK) tests/unit/run_latency.sh

# Nothing of the block on TopMetal2
FINAL_GDS ?= $(or $(wildcard $(ECO_RESULTS)/6_final.gds),$(RESULTS)/6_final.gds)
tm2check:
	$(PYTHON_EXE) flow/check_topmetal2.py $(FINAL_GDS) --top sora_evr

# The kit's antenna rules on the final layout, each diode counted only from
# the layer that joins it to the gate
antenna:
	$(PYTHON_EXE) flow/check_antenna.py $(FINAL_GDS) --top sora_evr --out $(WORK)/antenna --threads $(THREADS)

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports $(STAMPS)

# Whole sign-off run beside the project's own checks on the final layout.
# Every one of them runs, and the target fails if any fails. The sign-off run
# compares its figures with runs/signoff.csv, which only 'make record' renews.
signoff: $(STAMPS)/finish.done
	@status=0; \
	mkdir -p $(WORK)/signoff; \
	signoff run signoff/sora_evr.toml --out $(WORK)/signoff/full \
	    > $(WORK)/signoff/full.log 2>&1 & release=$$!; \
	for check in check trunk test-trunk gatecheck lockstep xsim scanflush tm2check antenna latency views; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	wait $$release || status=1; \
	cat $(WORK)/signoff/full.log; \
	exit $$status

# Figures of a release candidate into runs/signoff.csv, once, to be committed.
# The drc check gives none of the recorded figures and takes most of a
# sign-off run (run r33: 60 of 62 minutes), so the record leaves it out;
# 'make signoff' runs every check.
RECORD_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
record: $(STAMPS)/finish.done
	mkdir -p $(WORK)/signoff
	signoff run signoff/sora_evr.toml --record --only $(RECORD_CHECKS) --out $(WORK)/signoff/record \
	    > $(WORK)/signoff/record.log 2>&1; status=$$?; cat $(WORK)/signoff/record.log; exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	BUILD=$(BUILD) tests/ci.sh
