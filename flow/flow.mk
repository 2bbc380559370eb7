FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
# the Tcl stages read it from the environment, which a clean shell may not set
export FLOW_HOME

DESIGN_JSON ?= design.json
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow
DTC_BUILD ?= build/dtc
export DTC_BUILD FLOW_BUILD

FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
# detailed routing is most of the run time, so it takes twelve of the fifteen cores
ROUTE_THREADS ?= 12
export ROUTE_THREADS
ROUTE_OPENROAD := openroad -exit -no_init -threads $(ROUTE_THREADS)

# the platform sets its own list, so this one must come from the command line; ICG stays
# usable for the dtc_clock_gate instances, and DFFHQx4 goes because it has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
FLOW_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_ORFS_RESULTS := $(FLOW_BUILD)/results/asap7/dtc/base

FLOW_RTL = $(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON))
FLOW_COMMON = $(FLOW_DIR)/common.tcl constraints/flow.sdc constraints/interfaces.sdc

# A stage reruns only when the content of its inputs changes: each .sum file is rewritten,
# and so gets a new date, only when the hashes in it differ.
define hash_inputs
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts grt route place-modes placed-image routed-image ci-flow check-floorplan check-floorplan-fault \
	check-macros-fault signoff-early FORCE

synth: $(DTC_BUILD)/1_synth.odb
floorplan: $(DTC_BUILD)/2_floorplan.odb
place: $(DTC_BUILD)/3_place.odb check-floorplan place-modes
cts: $(DTC_BUILD)/4_cts.odb
grt: $(DTC_BUILD)/5_1_grt.odb
route: $(DTC_BUILD)/6_final.odb

# synthesis
$(FLOW_STAMPS)/synth.sum: FORCE
	$(call hash_inputs,$@,$(DESIGN_JSON) $(FLOW_RTL) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_canonicalize.tcl $(FLOW_DIR)/synth_report.tcl,$(FLOW_DONT_USE))

$(DTC_BUILD)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(DTC_BUILD) $(FLOW_LOGS) $(FLOW_BUILD)/reports
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(DTC_BUILD)/1_synth.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/1_synth_report.log $(FLOW_DIR)/synth_report.tcl

# own stages, each from the database of the one before
define stage
$(FLOW_STAMPS)/$(1).sum: $(DTC_BUILD)/$(2).odb FORCE
	$$(call hash_inputs,$$@,$(DTC_BUILD)/$(2).odb $(FLOW_DIR)/$(3).tcl $(FLOW_COMMON) $(4))

$(DTC_BUILD)/$(1).odb: $(FLOW_STAMPS)/$(1).sum
	@mkdir -p $(FLOW_LOGS)
	$(or $(5),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/$(1).log $(FLOW_DIR)/$(3).tcl
endef
$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_scan,2_1_floorplan,scan_swap))
$(eval $(call stage,2_floorplan,2_2_scan,pdn))
$(eval $(call stage,3_1_global_place,2_floorplan,global_place))
$(eval $(call stage,3_2_spares,3_1_global_place,spares))
$(eval $(call stage,3_3_scan_stitch,3_2_spares,scan_stitch))
$(eval $(call stage,3_place,3_3_scan_stitch,detail_place))
$(eval $(call stage,4_1_cts,3_place,cts,$(FLOW_DIR)/tree_report.tcl))
$(eval $(call stage,4_2_scan_order,4_1_cts,scan_order,$(FLOW_DIR)/tree.tcl))
$(eval $(call stage,4_cts,4_2_scan_order,cts_repair,$(FLOW_DIR)/tree.tcl))
$(eval $(call stage,5_1_grt,4_cts,global_route,$(FLOW_DIR)/tree.tcl))
$(eval $(call stage,5_2_route,5_1_grt,detail_route,$(FLOW_DIR)/tree.tcl,$(ROUTE_OPENROAD)))
# extraction of the routed database, in a session of its own (see flow/route_extract.tcl)
$(FLOW_STAMPS)/5_2_extract.sum: $(DTC_BUILD)/5_2_route.odb FORCE
	$(call hash_inputs,$@,$(DTC_BUILD)/5_2_route.odb $(FLOW_DIR)/route_extract.tcl $(FLOW_DIR)/common.tcl,)

$(FLOW_BUILD)/5_2_route.spef: $(FLOW_STAMPS)/5_2_extract.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_2_extract.log $(FLOW_DIR)/route_extract.tcl

$(eval $(call stage,5_3_repair,5_2_route,route_repair,$(FLOW_BUILD)/5_2_route.spef $(FLOW_DIR)/routed.tcl $(FLOW_DIR)/routed_detail.tcl $(FLOW_DIR)/rcx_guard.tcl,$(ROUTE_OPENROAD)))
$(FLOW_STAMPS)/5_3_repair.sum: $(FLOW_BUILD)/5_2_route.spef
# a second round on the repaired database's own extraction, which times the first round's new
# nets with their wires (see flow/route_eco.tcl)
$(eval $(call stage,5_4_eco,5_3_repair,route_eco,$(FLOW_BUILD)/5_3_repair.spef $(FLOW_DIR)/routed.tcl $(FLOW_DIR)/routed_detail.tcl $(FLOW_DIR)/rcx_guard.tcl,$(ROUTE_OPENROAD)))
$(FLOW_BUILD)/5_3_repair.spef: $(DTC_BUILD)/5_3_repair.odb
# the last violations, each mended by a named cell, routed on top of the kept wires (see
# flow/route_fix.tcl)
$(eval $(call stage,5_5_fix,5_4_eco,route_fix,$(FLOW_BUILD)/5_4_eco.spef $(FLOW_DIR)/route_fix_procs.tcl $(FLOW_DIR)/routed.tcl $(FLOW_DIR)/routed_detail.tcl $(FLOW_DIR)/rcx_guard.tcl,$(ROUTE_OPENROAD)))
$(FLOW_BUILD)/5_4_eco.spef: $(DTC_BUILD)/5_4_eco.odb
# threshold swaps on the misses left, with no wire changed (see flow/route_swap.tcl)
$(eval $(call stage,5_6_swap,5_5_fix,route_swap,$(FLOW_BUILD)/5_5_fix.spef $(FLOW_DIR)/routed.tcl $(FLOW_DIR)/rcx_guard.tcl))
$(eval $(call stage,6_final,5_6_swap,final,$(FLOW_DIR)/tree.tcl))

include $(FLOW_DIR)/gds.mk
include $(FLOW_DIR)/clock.mk
include $(FLOW_DIR)/views.mk

# floorplan and scan targets, on the placed database or, in CI, on the stitched one
PLACED_DB ?= $(DTC_BUILD)/3_place.odb
check-floorplan: $(PLACED_DB) $(DTC_BUILD)/2_1_floorplan.odb
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(DTC_BUILD)/2_1_floorplan.odb \
	  openroad -exit -no_init -threads 1 -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# the check must fail on a copy of the placed database with core_clk moved to the east edge
check-floorplan-fault: $(PLACED_DB) $(DTC_BUILD)/2_1_floorplan.odb
	PLACED_DB=$(PLACED_DB) FAULTY_DB=$(FLOW_BUILD)/fault/moved_pin.odb \
	  openroad -exit -no_init -threads 1 tests/cases/check_floorplan_moved_pin.tcl
	if PLACED_DB=$(FLOW_BUILD)/fault/moved_pin.odb FLOORPLAN_DB=$(DTC_BUILD)/2_1_floorplan.odb \
	    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a database with a moved pin"; exit 1; \
	fi
	grep "FAIL pin sides" $(FLOW_LOGS)/check_floorplan_fault.log

# the macro check must stop the flow on a floorplan with overlapping macros
check-macros-fault: $(DTC_BUILD)/2_1_floorplan.odb
	if openroad -exit -no_init -threads 1 tests/cases/flow_macro_overlap.tcl > $(FLOW_LOGS)/check_macros_fault.log 2>&1; then \
	  echo "the macro check passed overlapping macros"; exit 1; \
	fi
	grep "FLW-0023" $(FLOW_LOGS)/check_macros_fault.log

ci-flow:
	@start=$$(date +%s) && \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan PLACED_DB=$(DTC_BUILD)/3_3_scan_stitch.odb && \
	echo "ci-flow took $$(( $$(date +%s) - start )) s"

# placed timing in each sign-off mode, ideal clocks, slow corner for setup and fast for hold
place-modes: $(DTC_BUILD)/3_place.odb
	rm -f $(FLOW_BUILD)/reports/place_modes.txt
	for mode in func shift capture; do \
	  MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_LOGS)/place_$$mode.log $(FLOW_DIR)/report_mode.tcl || exit 1; \
	done

# layout picture of the placed design, as kept in runs/
placed-image: $(DTC_BUILD)/3_place.odb
	xvfb-run -a openroad -gui -no_init -threads 1 $(FLOW_DIR)/placed_image.tcl

# ROUTED_IMAGE names another picture, such as runs/dtc_eco-routed.png for DTC_BUILD=build/eco/dtc
ROUTED_IMAGE ?= runs/dtc-routed.png
routed-image: $(DTC_BUILD)/6_final.odb
	ROUTED_IMAGE=$(ROUTED_IMAGE) xvfb-run -a openroad -gui -no_init -threads 1 $(FLOW_DIR)/routed_image.tcl

signoff-early: $(DTC_BUILD)/3_place.odb
	signoff run signoff/dtc.toml -j $(FLOW_THREADS) --early $(DTC_BUILD)/3_place.odb --out build/signoff-early
