# late change: the key check, patched into a copy of the frozen RTL
ECO_BUILD ?= build/eco

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/rtl/.patched

# each copy is made afresh, so that a patch is never applied twice, and a patch that
# no longer fits exactly stops the build
$(ECO_BUILD)/rtl/.patched: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(abspath eco/rtl.patch)
	touch $@
