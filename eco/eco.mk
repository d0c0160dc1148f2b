# Release 1.4 metal-only change (freq_hold) on release 1.3's routed top

ECO := build/eco
ECO_PATCH := eco/freq_hold.patch
ECO_RTL_SOURCES := $(wildcard rtl/*/*.v)

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO)/rtl/.done
eco-synth: $(ECO)/flow/top/1_synth.v

# patched RTL
# The patch is made against the frozen RTL, so an offset or a rejected hunk
# stops the rule (fuzz is off) instead of landing the change elsewhere.
$(ECO)/rtl/.done: $(call stamp,eco_rtl,$(ECO_PATCH) $(ECO_RTL_SOURCES))
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -p1 -d $(ECO) --dry-run --forward --fuzz=0 < $(ECO_PATCH) > $(ECO)/patch.log || { cat $(ECO)/patch.log; exit 1; }
	if grep -i 'offset\|fuzz' $(ECO)/patch.log; then echo "$(ECO_PATCH) does not apply exactly"; exit 1; fi
	patch -p1 -d $(ECO) --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) >> $(ECO)/patch.log
	touch $@

# ECO source tree
# The flow's scripts read and write paths relative to the working directory,
# so the ECO's stages run in a tree of links in which rtl is the patched copy
# and build/flow is build/eco/flow.
ECO_SOURCE := $(ECO)/src
$(ECO_SOURCE)/.done:
	mkdir -p $(ECO_SOURCE)/build $(ECO)/flow
	ln -sfn $(CURDIR)/flow $(ECO_SOURCE)/flow
	ln -sfn $(CURDIR)/constraints $(ECO_SOURCE)/constraints
	ln -sfn ../rtl $(ECO_SOURCE)/rtl
	ln -sfn $(CURDIR)/build/kit $(ECO_SOURCE)/build/kit
	ln -sfn ../../flow $(ECO_SOURCE)/build/flow
	touch $@

# top synthesis of the patched RTL
$(ECO)/flow/top/1_synth.v: $(KIT)/.done $(ECO)/rtl/.done $(ECO_SOURCE)/.done \
		$(call stamp,eco_top_1_synth,flow/synth.tcl flow/synth_logic.tcl flow/settings.tcl)
	@mkdir -p $(ECO)/flow/top
	$(call run,(cd $(ECO_SOURCE) && LEVEL=top $(YOSYS) -c flow/synth.tcl),$(ECO)/flow/top/1_synth.log)
	@grep -A1 "Chip area for top module" $(ECO)/flow/top/1_synth.stat.rpt
