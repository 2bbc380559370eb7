# top-level targets; flow stages come from flow/flow.mk, the protocol models from model/model.mk,
# the late change from eco/eco.mk
SIGNOFF_CONFIG = signoff/dtc.toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci bench function signoff check-vt check-vt-fault size-table

all: bench

include flow/flow.mk
include model/model.mk
include eco/eco.mk

# test command of the repository
ci:
	scripts/ci.sh

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the flow from synthesis to GDS, the whole sign-off run and the own checks with their bad inputs
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff.sh

# SLVT share of the placed cells, and the same check on a copy with every RVT cell swapped
check-vt: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl

check-vt-fault: $(DTC_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/fault
	PLACED_DB=$(DTC_BUILD)/3_place.odb FAULTY_DB=$(FLOW_BUILD)/fault/slvt.odb \
	  openroad -exit -no_init -threads 1 tests/cases/vt_share_swap.tcl
	if PLACED_DB=$(FLOW_BUILD)/fault/slvt.odb openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl; then \
	  echo "check_vt_share passed a database over its limit"; exit 1; \
	fi

# cells, flops and area of each unit in the synthesized database, as a table for the specification
SIZE_DB ?= $(DTC_BUILD)/1_synth.odb
size-table: $(SIZE_DB)
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_LOGS)
	SIZE_DB=$(SIZE_DB) SIZE_TABLE=$(FLOW_BUILD)/reports/size_table.rst \
	  openroad -exit -no_init -threads 1 -log $(FLOW_LOGS)/size_table.log scripts/size_table.tcl > /dev/null
	cat $(FLOW_BUILD)/reports/size_table.rst
