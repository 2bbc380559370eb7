# Another build's views (the ECO: VIEWS_BUILD=build/eco/dtc VIEWS_NAME=dtc_eco) are named by
# VIEWS_BUILD, because DTC_BUILD on the command line would point every flow stage at that
# folder.
VIEWS_BUILD ?= $(DTC_BUILD)
VIEWS_NAME ?= dtc
# the cell that every view describes: the block's top module, the same in both revisions, since
# the ECO's views replace the frozen ones as a whole
VIEWS_CELL ?= dtc

# The views take the database and GDS as they stand (make route gds first). Their absolute
# paths match no flow rule, so a views run never starts a flow stage with its 8 or 12 threads.
# Every step below is one single-threaded session, so make -j2 views runs on two cores.
VIEWS_DB ?= $(abspath $(VIEWS_BUILD)/6_final.odb)
VIEWS_GDS ?= $(abspath $(VIEWS_BUILD)/6_final.gds)
VIEWS_DIR := build/views/$(VIEWS_NAME)
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_OPENROAD := openroad -exit -no_init -threads 1
VIEWS_MODES := func shift capture
VIEWS_CORNERS := SS FF

# sign-off's own extraction when it is newer than the database; extract, or estimate on a
# database without wires, to try the targets
VIEWS_PARASITICS ?= signoff
VIEWS_SIGNOFF_SPEF ?= build/signoff/$(VIEWS_NAME)/parasitics

VIEWS_PREFIX := $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_PREFIX)_$(mode).sdc)
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(mode)_$(corner).lib))
VIEWS_LAYOUT := $(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v $(VIEWS_PREFIX)_power.v
VIEWS_FILES := $(VIEWS_PREFIX).gds $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS)
VIEWS_ENV := VIEWS_NAME=$(VIEWS_NAME) VIEWS_CELL=$(VIEWS_CELL) VIEWS_DB=$(VIEWS_DB)

.PHONY: views views-fault

views: $(VIEWS_DIR)/check.txt

# GDS, which must have been streamed from this database
$(VIEWS_PREFIX).gds: $(VIEWS_GDS) $(VIEWS_DB)
	@mkdir -p $(VIEWS_DIR)
	[ $(VIEWS_GDS) -nt $(VIEWS_DB) ] || { echo "views: $(VIEWS_GDS) is older than $(VIEWS_DB) (make gds)"; exit 1; }
	cp $< $@.tmp
	cmp $< $@.tmp
	mv $@.tmp $@

# abstract and netlists
$(VIEWS_STAMPS)/layout.sum: $(VIEWS_DB) FORCE
	@mkdir -p $(VIEWS_STAMPS)
	$(call hash_inputs,$@,$(VIEWS_DB) $(FLOW_DIR)/views_layout.tcl $(FLOW_DIR)/common.tcl,$(VIEWS_NAME))

$(VIEWS_LAYOUT) &: $(VIEWS_STAMPS)/layout.sum
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_LEF=$(VIEWS_PREFIX).lef VIEWS_VERILOG=$(VIEWS_PREFIX).v VIEWS_VERILOG_POWER=$(VIEWS_PREFIX)_power.v \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/layout.log $(FLOW_DIR)/views_layout.tcl

# parasitics
$(VIEWS_STAMPS)/parasitics.sum: $(VIEWS_DB) FORCE
	@mkdir -p $(VIEWS_STAMPS)
	$(call hash_inputs,$@,$(VIEWS_DB) $(FLOW_DIR)/views_parasitics.tcl \
	  $(wildcard $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SIGNOFF_SPEF)/$(corner).spef)),$(VIEWS_PARASITICS))

$(VIEWS_SPEFS) &: $(VIEWS_STAMPS)/parasitics.sum
	@mkdir -p $(VIEWS_LOGS)
	if [ "$(VIEWS_PARASITICS)" = signoff ] && $(foreach corner,$(VIEWS_CORNERS), \
	    [ $(VIEWS_SIGNOFF_SPEF)/$(corner).spef -nt $(VIEWS_DB) ] &&) true; then \
	  $(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_SIGNOFF_SPEF)/$(corner).spef $(VIEWS_PREFIX)_$(corner).spef &&) \
	  echo "parasitics: sign-off's extraction, $(VIEWS_SIGNOFF_SPEF)" > $(VIEWS_DIR)/parasitics.txt; \
	else \
	  how=$$([ "$(VIEWS_PARASITICS)" = estimate ] && echo estimate || echo extract) && \
	  $(VIEWS_ENV) VIEWS_PARASITICS=$$how $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_PREFIX)_$(corner).spef) \
	    $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/parasitics.log $(FLOW_DIR)/views_parasitics.tcl && \
	  echo "parasitics: own $$how of $(VIEWS_DB), not sign-off's" \
	    > $(VIEWS_DIR)/parasitics.txt; \
	fi
	cat $(VIEWS_DIR)/parasitics.txt

# constraints of each mode, standing alone, with the reference pins of this layout
$(VIEWS_STAMPS)/sdc_%.sum: $(VIEWS_STAMPS)/parasitics.sum FORCE
	$(call hash_inputs,$@,$< constraints/$*.sdc constraints/interfaces.sdc $(FLOW_DIR)/views_sdc.tcl $(FLOW_DIR)/common.tcl,$(VIEWS_NAME))

$(VIEWS_PREFIX)_%.sdc: $(VIEWS_STAMPS)/sdc_%.sum $(VIEWS_SPEFS)
	$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC=$@.tmp $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_PREFIX)_$(corner).spef) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_$*.log $(FLOW_DIR)/views_sdc.tcl
	mv $@.tmp $@

# timing model of each mode and corner, in a session of its own
define views_model
$(VIEWS_STAMPS)/model_$(1)_$(2).sum: $(VIEWS_PREFIX)_$(1).sdc FORCE
	$$(call hash_inputs,$$@,$(VIEWS_STAMPS)/parasitics.sum $(VIEWS_PREFIX)_$(1).sdc $(FLOW_DIR)/views_model.tcl $(FLOW_DIR)/common.tcl,$(VIEWS_NAME))

$(VIEWS_PREFIX)_$(1)_$(2).lib: $(VIEWS_STAMPS)/model_$(1)_$(2).sum $(VIEWS_PREFIX)_$(2).spef
	@mkdir -p $(VIEWS_DIR)/model
	$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS_PREFIX)_$(2).spef VIEWS_SDC=$(VIEWS_PREFIX)_$(1).sdc \
	  VIEWS_MODEL_SDC=$(VIEWS_DIR)/model/$(1)_$(2).sdc VIEWS_LIB=$$@.tmp \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/model_$(1)_$(2).log $(FLOW_DIR)/views_model.tcl
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# the stamps of a pattern rule must stay for the next run
.PRECIOUS: $(VIEWS_STAMPS)/sdc_%.sum

# each mode's constraints on the netlist and parasitics views alone
$(VIEWS_DIR)/check_%.txt: $(VIEWS_PREFIX)_%.sdc $(VIEWS_PREFIX).v $(VIEWS_SPEFS) scripts/check_view_sdc.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_CELL=$(VIEWS_CELL) VIEWS_MODE=$* \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/check_$*.log scripts/check_view_sdc.tcl
	grep '^sdc:' $(VIEWS_LOGS)/check_$*.log > $@

# every view read back, and the fast models' clock-to-output under the slow ones
$(VIEWS_DIR)/check.txt: $(VIEWS_FILES) $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/check_$(mode).txt) \
		scripts/check_views.tcl scripts/check_view_corners.py
	for file in $(VIEWS_FILES); do \
	  [ -s $$file ] || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	cat $(VIEWS_DIR)/parasitics.txt > $@.tmp
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_CELL=$(VIEWS_CELL) $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/check.log scripts/check_views.tcl
	grep -E '^(lef|lib|verilog|spef|sdc|views):|^FAIL' $(VIEWS_LOGS)/check.log >> $@.tmp
	cat $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/check_$(mode).txt) >> $@.tmp
	for mode in $(VIEWS_MODES); do \
	  echo "corners $$mode: $$(python3 scripts/check_view_corners.py $(VIEWS_PREFIX)_$${mode}_SS.lib $(VIEWS_PREFIX)_$${mode}_FF.lib | tr '\n' ' ')" >> $@.tmp; \
	  python3 scripts/check_view_corners.py $(VIEWS_PREFIX)_$${mode}_SS.lib $(VIEWS_PREFIX)_$${mode}_FF.lib > /dev/null || \
	    { cat $@.tmp; exit 1; }; \
	done
	mv $@.tmp $@
	cat $@

# Bad inputs that the checks must reject, each in a folder of its own with links to the good
# views, so that make -j2 runs two of them at once.
VIEWS_FAULT := $(VIEWS_DIR)/fault
define views_fault_folder
	rm -rf $(VIEWS_FAULT)/$(1)
	mkdir -p $(VIEWS_FAULT)/$(1)/model $(VIEWS_LOGS)
	ln -s $(abspath $(VIEWS_FILES)) $(VIEWS_FAULT)/$(1)/
	ln -s $(abspath $(VIEWS_DIR))/model/*_*.sdc $(VIEWS_FAULT)/$(1)/model/
endef

.PHONY: views-fault-corners views-fault-netlist views-fault-read views-fault-sdc
views-fault: views-fault-corners views-fault-netlist views-fault-read views-fault-sdc

# the corner check on a fast model written with the slow corner loaded as well
views-fault-corners: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_FAULT)/corners $(VIEWS_LOGS)
	$(VIEWS_ENV) $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_PREFIX)_$(corner).spef) \
	  VIEWS_MODEL_SDC=$(VIEWS_DIR)/model/func_SS.sdc VIEWS_LIB=$(VIEWS_FAULT)/corners/func_FF.lib \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/fault_corners_model.log tests/cases/views_both_corners.tcl
	if python3 scripts/check_view_corners.py $(VIEWS_PREFIX)_func_SS.lib $(VIEWS_FAULT)/corners/func_FF.lib \
	    > $(VIEWS_LOGS)/fault_corners.log; then \
	  echo "check_view_corners passed a fast model written with both corners loaded"; exit 1; \
	fi
	grep FAIL $(VIEWS_LOGS)/fault_corners.log

# the read-back on a plain netlist that is the one with taps and supplies
views-fault-netlist: $(VIEWS_FILES)
	$(call views_fault_folder,netlist)
	ln -sf $(abspath $(VIEWS_PREFIX)_power.v) $(VIEWS_FAULT)/netlist/$(VIEWS_NAME).v
	if VIEWS_DIR=$(VIEWS_FAULT)/netlist VIEWS_NAME=$(VIEWS_NAME) VIEWS_CELL=$(VIEWS_CELL) $(VIEWS_OPENROAD) scripts/check_views.tcl \
	    > $(VIEWS_LOGS)/fault_netlist.log 2>&1; then \
	  echo "check_views passed a plain netlist with taps"; exit 1; \
	fi
	grep "FAIL .* cells without a signal pin" $(VIEWS_LOGS)/fault_netlist.log

# The read-back on three faults at once, each of which it must name: core_clk moved 20 um along
# the west edge of the abstract, a driving cell in the constraints of the fast func model, and
# the first net left out of the fast SPEF.
views-fault-read: $(VIEWS_FILES)
	$(call views_fault_folder,read)
	rm $(VIEWS_FAULT)/read/$(VIEWS_NAME).lef $(VIEWS_FAULT)/read/model/func_FF.sdc $(VIEWS_FAULT)/read/$(VIEWS_NAME)_FF.spef
	awk '/^  PIN core_clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 20; $$5 += 20 } /^  END core_clk$$/ { pin = 0 } { print }' \
	  $(VIEWS_PREFIX).lef > $(VIEWS_FAULT)/read/$(VIEWS_NAME).lef
	{ cat $(VIEWS_DIR)/model/func_FF.sdc; echo 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]'; } \
	  > $(VIEWS_FAULT)/read/model/func_FF.sdc
	awk '/^\*D_NET / && !dropped { dropped = 1; skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(VIEWS_PREFIX)_FF.spef > $(VIEWS_FAULT)/read/$(VIEWS_NAME)_FF.spef
	if VIEWS_DIR=$(VIEWS_FAULT)/read VIEWS_NAME=$(VIEWS_NAME) VIEWS_CELL=$(VIEWS_CELL) $(VIEWS_OPENROAD) scripts/check_views.tcl \
	    > $(VIEWS_LOGS)/fault_read.log 2>&1; then \
	  echo "check_views passed a moved pin, a driven model and a missing net"; exit 1; \
	fi
	grep "FAIL pins core_clk west" $(VIEWS_LOGS)/fault_read.log
	grep "FAIL .* set_driving_cell" $(VIEWS_LOGS)/fault_read.log
	grep "FAIL .* have no parasitics in $(VIEWS_NAME)_FF.spef" $(VIEWS_LOGS)/fault_read.log

# the constraints check on an SDC view whose reference pin is not in this layout
views-fault-sdc: $(VIEWS_FILES)
	$(call views_fault_folder,sdc)
	rm $(VIEWS_FAULT)/sdc/$(VIEWS_NAME)_func.sdc
	sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_moved/CLK}]|' $(VIEWS_PREFIX)_func.sdc \
	  > $(VIEWS_FAULT)/sdc/$(VIEWS_NAME)_func.sdc
	if VIEWS_DIR=$(VIEWS_FAULT)/sdc VIEWS_NAME=$(VIEWS_NAME) VIEWS_CELL=$(VIEWS_CELL) VIEWS_MODE=func $(VIEWS_OPENROAD) scripts/check_view_sdc.tcl \
	    > $(VIEWS_LOGS)/fault_sdc.log 2>&1; then \
	  echo "check_view_sdc passed a reference pin that is not in the netlist"; exit 1; \
	fi
	grep "FAIL" $(VIEWS_LOGS)/fault_sdc.log

# pin table of doc/integration.rst, from the floorplan database
PIN_MAP_DB ?= $(DTC_BUILD)/2_1_floorplan.odb
.PHONY: pin-map
pin-map: $(PIN_MAP_DB)
	PIN_DB=$(PIN_MAP_DB) PIN_MAP=doc/pin_map.rst $(VIEWS_OPENROAD) scripts/pin_map.tcl
