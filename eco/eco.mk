# late change: the key check, patched into copies of the frozen RTL and bench
ECO_CONFIG = signoff/dtc_eco.toml
ECO_BUILD ?= build/eco
ECO_JOBS ?= 2

# Each ECO step is redone when the content of its inputs changes, not their dates, as the flow's
# stages are (flow/flow.mk): a stamp holds the hashes of its inputs and is rewritten only when
# they differ. Dated prerequisites made a fresh checkout redo the whole ECO, and once a check
# that named the ECO database took the patch step up again beside a sign-off run.
ECO_STAMPS = $(ECO_BUILD)/stamps
define eco_hash
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: eco-rtl eco-bench eco-synth

eco-rtl: $(ECO_BUILD)/rtl/.patched $(ECO_BUILD)/tb/.patched

# each copy is made afresh, so that a patch is never applied twice, and a patch that
# no longer fits exactly stops the build
$(ECO_STAMPS)/rtl.sum: FORCE
	$(call eco_hash,$@,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch)

$(ECO_BUILD)/rtl/.patched: $(ECO_STAMPS)/rtl.sum
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath eco/rtl.patch)
	touch $@

$(ECO_STAMPS)/tb.sum: FORCE
	$(call eco_hash,$@,$(sort $(wildcard tb/*.sv)) eco/bench.patch)

$(ECO_BUILD)/tb/.patched: $(ECO_STAMPS)/tb.sum
	rm -rf $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_BUILD)/tb
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath eco/bench.patch)
	touch $@

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) -j $(ECO_JOBS) --only lock,design,bench --out build/signoff/eco_bench

# the patched RTL through the frozen revision's synthesis, for files.synth of the ECO
eco-synth: eco-rtl
	$(MAKE) synth DESIGN_JSON=designs/dtc_eco.json DTC_BUILD=$(ECO_BUILD)/dtc FLOW_BUILD=$(ECO_BUILD)/flow

# The ECO stage compares the frozen and the patched synthesized netlists, takes the changed
# cones into a copy of the frozen database, then repairs and routes it incrementally. The start
# is the routed database; its SPEF is read where given, and extracted otherwise.
ECO_START ?= $(DTC_BUILD)/6_final.odb
ECO_START_NETLIST ?= $(DTC_BUILD)/1_synth.v
# the flow's extraction of the last routed stage, whose wires the final stage keeps; an
# extraction in the patch session itself would drop the router's patches
ECO_START_SPEF ?= $(FLOW_BUILD)/5_5_fix.spef
ECO_THREADS ?= 4
ECO_ENV = DTC_BUILD=$(ECO_BUILD)/dtc FLOW_BUILD=$(ECO_BUILD)/flow
ECO_OPENROAD = openroad -exit -no_init -threads $(ECO_THREADS)
PLATFORM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco-patch eco-route eco-gds

eco-patch: $(ECO_BUILD)/dtc/eco_1_patch.odb
eco-route: $(ECO_BUILD)/dtc/6_final.odb

$(ECO_BUILD)/dtc/1_synth.v: $(ECO_BUILD)/rtl/.patched
	$(MAKE) eco-synth

# the logic that is written against the frozen netlist, mapped to the cells of the frozen synthesis
FRAGMENT_LIBERTY = $(foreach library,AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 \
  INVBUF_RVT_SS_nldm_220122,-liberty $(PLATFORM_LIBERTY)/asap7sc7p5t_$(library).lib.gz)

$(ECO_STAMPS)/fragment.sum: FORCE
	$(call eco_hash,$@,eco/fragment.sv,$(FRAGMENT_LIBERTY))

$(ECO_BUILD)/flow/eco_fragment.v: $(ECO_STAMPS)/fragment.sum
	@mkdir -p $(ECO_BUILD)/flow/logs
	yosys -q -l $(ECO_BUILD)/flow/logs/eco_fragment.log -p "read_verilog -sv eco/fragment.sv; \
	  synth -flatten -top dtc_eco_fragment; abc $(FRAGMENT_LIBERTY) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	  opt_clean -purge; stat; write_verilog -noattr -noexpr $@.tmp"
	mv $@.tmp $@

# Solver time a query, and for a cone still undecided one last query. The ring checks of
# admission stayed undecided at 30 s and were proved in the last try.
ECO_SOLVER_MS ?= 3000
ECO_LAST_TRY_S ?= 900
COMPARE = python3 eco/compare.py --liberty $(PLATFORM_LIBERTY) --rtl-patch eco/rtl.patch --top-rtl rtl/dtc.sv \
  --timeout-ms $(ECO_SOLVER_MS) --last-try-s $(ECO_LAST_TRY_S)

$(ECO_STAMPS)/compare.sum: $(ECO_BUILD)/dtc/1_synth.v $(ECO_START_NETLIST) $(ECO_BUILD)/flow/eco_fragment.v FORCE
	$(call eco_hash,$@,$(ECO_BUILD)/dtc/1_synth.v $(ECO_START_NETLIST) $(ECO_BUILD)/flow/eco_fragment.v \
	  eco/fragment.map eco/compare.py eco/rtl.patch,$(COMPARE))

$(ECO_BUILD)/flow/eco_patch.tcl: $(ECO_STAMPS)/compare.sum
	@mkdir -p $(ECO_BUILD)/flow/reports
	$(COMPARE) --old $(ECO_START_NETLIST) --new $(ECO_BUILD)/dtc/1_synth.v \
	  --fragment $(ECO_BUILD)/flow/eco_fragment.v --fragment-map eco/fragment.map \
	  --patch $@.tmp --eco-netlist $(ECO_BUILD)/flow/eco_netlist.v --record $(ECO_BUILD)/flow/reports/eco_compare.txt
	mv $@.tmp $@

# The frozen netlist with the patch applied must equal the patched synthesis at every endpoint.
# The bad input is the frozen netlist itself, which must fail.
.PHONY: eco-check eco-check-fault
eco-check: $(ECO_BUILD)/flow/eco_patch.tcl
	$(COMPARE) --old $(ECO_BUILD)/flow/eco_netlist.v --new $(ECO_BUILD)/dtc/1_synth.v --check \
	  --record $(ECO_BUILD)/flow/reports/eco_check.txt

eco-check-fault: $(ECO_BUILD)/dtc/1_synth.v
	@mkdir -p $(ECO_BUILD)/flow/reports
	if $(COMPARE) --old $(ECO_START_NETLIST) --new $(ECO_BUILD)/dtc/1_synth.v --check \
	  --record $(ECO_BUILD)/flow/reports/eco_check_fault.txt; then \
	  echo "the netlist check passed the frozen netlist"; exit 1; \
	fi

$(ECO_STAMPS)/patch.sum: $(ECO_BUILD)/flow/eco_patch.tcl $(ECO_START) FORCE
	$(call eco_hash,$@,$(ECO_BUILD)/flow/eco_patch.tcl $(ECO_START) eco/patch.tcl eco/stage.tcl $(FLOW_COMMON),$(ECO_START_SPEF))

$(ECO_BUILD)/dtc/eco_1_patch.odb: $(ECO_STAMPS)/patch.sum
	@mkdir -p $(ECO_BUILD)/flow/logs
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
	  $(ECO_OPENROAD) eco/patch.tcl > $(ECO_BUILD)/flow/logs/eco_1_patch.log 2>&1

# the edits up to legalization, without timing or the incremental route
.PHONY: eco-edit
eco-edit: $(ECO_BUILD)/flow/eco_patch.tcl $(ECO_START) eco/patch.tcl eco/stage.tcl
	@mkdir -p $(ECO_BUILD)/flow/logs $(ECO_BUILD)/dtc
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_EDIT_ONLY=1 \
	  $(ECO_OPENROAD) eco/patch.tcl > $(ECO_BUILD)/flow/logs/eco_1_edit.log 2>&1

$(ECO_STAMPS)/repair.sum: $(ECO_BUILD)/dtc/eco_1_patch.odb FORCE
	$(call eco_hash,$@,$(ECO_BUILD)/dtc/eco_1_patch.odb eco/repair.tcl eco/stage.tcl)

$(ECO_BUILD)/dtc/eco_2_repair.odb: $(ECO_STAMPS)/repair.sum
	$(ECO_ENV) $(ECO_OPENROAD) eco/repair.tcl > $(ECO_BUILD)/flow/logs/eco_2_repair.log 2>&1

# with the guides of routed nets cleared, the route of the sixth pass's patch ended with 1,857
# violations; with them kept, with 45 and five nets that miss a pin (eco/route.tcl)
ECO_CLEAR_GUIDES ?= 0
$(ECO_STAMPS)/route.sum: $(ECO_BUILD)/dtc/eco_2_repair.odb FORCE
	$(call eco_hash,$@,$(ECO_BUILD)/dtc/eco_2_repair.odb eco/route.tcl eco/stage.tcl,$(ECO_CLEAR_GUIDES))

$(ECO_BUILD)/dtc/5_2_route.odb: $(ECO_STAMPS)/route.sum
	$(ECO_ENV) ECO_CLEAR_GUIDES=$(ECO_CLEAR_GUIDES) ECO_ROUTE_LOG=$(ECO_BUILD)/flow/logs/eco_3_route.log \
	  $(ECO_OPENROAD) eco/route.tcl > $(ECO_BUILD)/flow/logs/eco_3_route.log 2>&1

# extraction, the routed repair, its second round and fill by the frozen flow's own stages; -o keeps that make
# from rebuilding the routed database by the frozen flow's rule. A round whose detailed route
# left violations is routed again on top of its kept wires (eco/route_retry.sh), and the frozen
# flow's make then goes on from the next stage; on the ECO of commit a3d21d1 it routed the
# second round clean in two sessions (runs/eco-route-gate.rst).
# The event registers are then given the patched synthesis's names (eco/names.tcl), which
# renames cells only, once.
ECO_FINAL_INPUTS = $(ECO_BUILD)/dtc/5_2_route.odb flow/route_extract.tcl flow/route_repair.tcl flow/route_eco.tcl \
  flow/route_fix.tcl flow/route_fix_procs.tcl flow/route_swap.tcl flow/routed.tcl flow/routed_detail.tcl flow/final.tcl \
  eco/route_retry.sh eco/route_retry.tcl eco/route_guides.tcl eco/route_restore.tcl eco/open_nets.tcl \
  eco/names.tcl $(ECO_BUILD)/dtc/1_synth.v $(ECO_START_NETLIST)
$(ECO_STAMPS)/final.sum: $(ECO_BUILD)/dtc/5_2_route.odb $(ECO_BUILD)/dtc/1_synth.v FORCE
	$(call eco_hash,$@,$(ECO_FINAL_INPUTS))

$(ECO_BUILD)/dtc/6_final.odb: $(ECO_STAMPS)/final.sum
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO_ENV) $@ -o $< || \
	  { eco/route_retry.sh $(ECO_BUILD)/dtc $(ECO_BUILD)/flow $(ROUTE_THREADS) && \
	    $(MAKE) --no-print-directory -f flow/flow.mk $(ECO_ENV) $@ -o $<; }
	ECO_NAMES_DB=$@ ECO_NAMES_SYNTH=$(ECO_BUILD)/dtc/1_synth.v ECO_NAMES_FROZEN=$(ECO_START_NETLIST) \
	  openroad -exit -no_init -threads 1 eco/names.tcl > $(ECO_BUILD)/flow/logs/eco_names.log 2>&1 || \
	  { tail -n 5 $(ECO_BUILD)/flow/logs/eco_names.log; exit 1; }
	grep '^names:' $(ECO_BUILD)/flow/logs/eco_names.log
	$(MAKE) --no-print-directory check-eco-opens ECO_OPENS_DB=$@

# Every signal net of two or more pins has a wire (eco/open_nets.tcl). The bad input is the
# last-violation stage's database that a retry without every net's guides gave, kept by hand
# outside the build (ECO_OPENS_FAULT_DB); it must fail.
ECO_OPENS_DB ?= $(ECO_BUILD)/dtc/6_final.odb
.PHONY: check-eco-opens check-eco-opens-fault
check-eco-opens:
	@mkdir -p $(ECO_BUILD)/flow/logs
	ECO_OPENS_DB=$(ECO_OPENS_DB) openroad -exit -no_init -threads 1 eco/open_nets.tcl > $(ECO_BUILD)/flow/logs/eco_opens.log 2>&1 || \
	  { tail -n 3 $(ECO_BUILD)/flow/logs/eco_opens.log; exit 1; }
	grep 'FLW-0109' $(ECO_BUILD)/flow/logs/eco_opens.log

check-eco-opens-fault:
	@test -n "$(ECO_OPENS_FAULT_DB)" || { echo "ECO_OPENS_FAULT_DB is not set"; exit 1; }
	@test -f "$(ECO_OPENS_FAULT_DB)" || { echo "no database $(ECO_OPENS_FAULT_DB)"; exit 1; }
	if ECO_OPENS_DB=$(ECO_OPENS_FAULT_DB) openroad -exit -no_init -threads 1 eco/open_nets.tcl \
	  > $(ECO_BUILD)/flow/logs/eco_opens_fault.log 2>&1; then \
	  echo "the open-net check passed a database with open nets"; exit 1; \
	fi
	grep 'FLW-0108' $(ECO_BUILD)/flow/logs/eco_opens_fault.log

# the frozen design's stream step on the ECO build; -o keeps make from rebuilding the ECO
# database by the frozen flow's rule
eco-gds: $(ECO_BUILD)/dtc/6_final.odb
	$(MAKE) gds $(ECO_ENV) -o $(ECO_BUILD)/dtc/6_final.odb

# The ECO database against the patched synthesis, every register's next state and every output
# but the scan outputs, proved as one miter by ABC's iprove (scripts/eco_equiv.sh). The database is
# taken as it stands, as for the views. The bad input inverts the D pin of one header check
# register of delineation, a cone that sign-off's equiv leaves undecided.
ECO_EQUIV_DB ?= $(ECO_BUILD)/dtc/6_final.odb
ECO_EQUIV_FAULT = u_delineate.check_key[0]$$_DFF_P_
.PHONY: check-eco-equiv check-eco-equiv-fault
check-eco-equiv:
	scripts/eco_equiv.sh $(ECO_EQUIV_DB) $(ECO_BUILD)/dtc/1_synth.v $(ECO_BUILD)/equiv

# the check must fail there by finding the difference, not by any other failure
check-eco-equiv-fault:
	@mkdir -p $(ECO_BUILD)/equiv_fault
	if scripts/eco_equiv.sh $(ECO_EQUIV_DB) $(ECO_BUILD)/dtc/1_synth.v $(ECO_BUILD)/equiv_fault '$(ECO_EQUIV_FAULT)' \
	  > $(ECO_BUILD)/equiv_fault/check.log 2>&1; then \
	  cat $(ECO_BUILD)/equiv_fault/check.log; echo "eco_equiv passed a netlist with an inverted D pin"; exit 1; \
	fi
	cat $(ECO_BUILD)/equiv_fault/check.log
	grep -q "FAIL: the netlists differ" $(ECO_BUILD)/equiv_fault/check.log
