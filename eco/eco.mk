# Release 1.4 metal-only change (freq_hold) on release 1.3's routed top

ECO := build/eco
ECO_TOP := $(ECO)/flow/top
ECO_PATCH := eco/freq_hold.patch
ECO_RTL_SOURCES := $(wildcard rtl/*/*.v)

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO)/rtl/.done
eco-synth: $(ECO_TOP)/1_synth.v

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
# so the ECO's stages run in a tree of links in which rtl is the patched copy,
# build/flow is build/eco/flow (the ECO's top beside a link to release 1.3's
# partition), and build/handoff is the checkout's.
ECO_SOURCE := $(ECO)/src
$(ECO_SOURCE)/.done: $(call stamp,eco_source,eco/eco.mk)
	mkdir -p $(ECO_SOURCE)/build $(ECO)/flow build/handoff
	ln -sfn $(CURDIR)/flow $(ECO_SOURCE)/flow
	ln -sfn $(CURDIR)/scripts $(ECO_SOURCE)/scripts
	ln -sfn $(CURDIR)/constraints $(ECO_SOURCE)/constraints
	ln -sfn ../rtl $(ECO_SOURCE)/rtl
	ln -sfn $(CURDIR)/build/kit $(ECO_SOURCE)/build/kit
	ln -sfn ../../flow $(ECO_SOURCE)/build/flow
	ln -sfn $(CURDIR)/build/handoff $(ECO_SOURCE)/build/handoff
	ln -sfn $(CURDIR)/$(P) $(ECO)/flow/partition
	touch $@

# top synthesis of the patched RTL
$(ECO_TOP)/1_synth.v: $(KIT)/.done $(ECO)/rtl/.done $(call stamp,eco_top_1_synth,flow/synth.tcl flow/synth_logic.tcl flow/settings.tcl) \
		| $(ECO_SOURCE)/.done
	@mkdir -p $(ECO_TOP)
	$(call run,(cd $(ECO_SOURCE) && LEVEL=top $(YOSYS) -c flow/synth.tcl),$(ECO_TOP)/1_synth.log)
	@grep -A1 "Chip area for top module" $(ECO_TOP)/1_synth.stat.rpt

# own checks of release 1.4
# The partition is release 1.3's and the top is the ECO's. Each check runs
# the checkout's own target on these files, with its reports under
# build/eco/checks:
#   check-flat-eco        final netlists and SPEF of the ECO's top and of the partition
#   check-scan-eco        final databases of the ECO's top and of the partition
#   check-four-state-eco  synthesis of the patched top and the partition's synthesis
#   check-vt-eco          the ECO's synthesis, final netlist and database, and every partition netlist and database
#   check-floorplan-eco   detailed placements of both levels, which the ECO keeps (frozen placement and base layers)
# The floorplan check is made for a detailed placement. On a routed top the
# fill takes the SRAMs' hold bands, and the spares that the ECO joins are no
# longer tied and open. Its targets are judged where the flow set them, and
# signoff's frozen check holds the ECO's top to that placement.
ECO_CHECKS := $(ECO)/checks
.PHONY: check-flat-eco check-scan-eco check-four-state-eco check-vt-eco check-floorplan-eco

check-flat-eco:
	TOP_DIR=$(ECO_TOP) $(MAKE) --no-print-directory check-flat CHECKS=$(ECO_CHECKS)

check-scan-eco:
	$(MAKE) --no-print-directory check-scan CHECKS=$(ECO_CHECKS) PARTITION_DB=$(P)/6_final.odb TOP_DB=$(ECO_TOP)/6_final.odb

check-four-state-eco:
	$(MAKE) --no-print-directory check-four-state CHECKS=$(ECO_CHECKS) TOP_NETLIST=$(ECO_TOP)/1_synth.v

# The ECO's files are named, not matched, so that a missing one fails.
check-vt-eco:
	VT_FILES="$(ECO_TOP)/1_synth.v $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.odb $(wildcard $(P)/1_synth.v $(P)/[2-9]_*.odb $(P)/1[0-9]_*.odb)" \
		$(OPENROAD) scripts/check_vt.tcl

check-floorplan-eco: check-floorplan
