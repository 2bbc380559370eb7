GDS_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_VTS := R L SL
GDS_RAMS := fakeram7_256x256 fakeram_256x128 fakeram7_128x64
GDS_CELLS := $(foreach vt,$(GDS_VTS),$(GDS_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(GDS_VTS),$(GDS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,$(GDS_RAMS),$(GDS_PLATFORM)/lef/$(ram).lef)
GDS_TECH := $(GDS_PLATFORM)/KLayout/asap7.lyt
GDS_STREAM := $(FLOW_HOME)/util/def2stream.py
GDS_LYT := $(FLOW_BUILD)/gds/klayout.lyt
GDS_LOG := $(FLOW_LOGS)/6_gds.log

# the fakerams have no layout and stay empty cells
GDS_ALLOW_EMPTY := ^($(subst $() ,|,$(GDS_RAMS)))$$

.PHONY: gds
gds: $(DTC_BUILD)/6_final.gds

$(FLOW_STAMPS)/gds.sum: $(DTC_BUILD)/6_final.odb $(FLOW_DIR)/write_def.tcl $(GDS_TECH) $(GDS_STREAM) \
		$(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call hash_inputs,$@,$(filter-out FORCE,$^),$(GDS_ALLOW_EMPTY))

$(DTC_BUILD)/6_final.def: $(FLOW_STAMPS)/gds.sum
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/6_def.log $(FLOW_DIR)/write_def.tcl

# KLayout looks for relative LEF paths from the DEF's folder, so the copy lists them absolute
$(GDS_LYT): $(FLOW_STAMPS)/gds.sum
	@mkdir -p $(dir $@)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(GDS_TECH) > $@

# A LEF that is not found drops its vias and macros with a warning only, so every warning but
# the one on DEF units (1000 per um, read onto the 0.25 nm grid) stops the rule. The layer map
# is the one inside the .lyt, because the platform has no map file.
$(DTC_BUILD)/6_final.gds: $(DTC_BUILD)/6_final.def $(GDS_LYT)
	@mkdir -p $(FLOW_LOGS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=dtc -rd in_def=$< \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(GDS_LYT) \
	  -rd out_file=$(@:.gds=.tmp.gds) -r $(GDS_STREAM) > $(GDS_LOG) 2>&1 || \
	  { grep -i error $(GDS_LOG) | head -20; echo "klayout failed, see $(GDS_LOG)"; exit 1; }
	if grep -i error $(GDS_LOG); then echo "errors in $(GDS_LOG)"; exit 1; fi
	if grep -i warning $(GDS_LOG) | grep -v -e 'DEF UNITS does not match reader DBU' -e 'Matches GDS_ALLOW_EMPTY'; then \
	  echo "warnings in $(GDS_LOG)"; exit 1; \
	fi
	mv $(@:.gds=.tmp.gds) $@
