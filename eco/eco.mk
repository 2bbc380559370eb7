# late change: the key check, patched into copies of the frozen RTL and bench
ECO_CONFIG = signoff/dtc_eco.toml
ECO_BUILD ?= build/eco
ECO_JOBS ?= 2

.PHONY: eco-rtl eco-bench eco-synth

eco-rtl: $(ECO_BUILD)/rtl/.patched $(ECO_BUILD)/tb/.patched

# each copy is made afresh, so that a patch is never applied twice, and a patch that
# no longer fits exactly stops the build
$(ECO_BUILD)/rtl/.patched: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath eco/rtl.patch)
	touch $@

$(ECO_BUILD)/tb/.patched: $(wildcard tb/*.sv) eco/bench.patch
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
