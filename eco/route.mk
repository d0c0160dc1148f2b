# Release 1.4 freq_hold change on release 1.3's final top, to GDS

.PHONY: eco-route eco-gds check-base signoff-eco handoff-manifest

eco-route: $(ECO_TOP)/6_final.odb
eco-gds: $(ECO_TOP)/6_final.gds

# These come with each level's final database.
$(P)/6_final.def: | $(P)/6_final.odb ;
$(T)/6_final.spef $(T)/6_final.def: | $(T)/6_final.odb ;

# Spare cells and metal only, on the frozen top's final database and its
# extracted parasitics
$(ECO_TOP)/6_final.odb: $(T)/6_final.odb $(T)/6_final.spef $(ROUTE_TOP_VIEWS) \
		$(call stamp,eco_top_6_final,eco/freq_hold.tcl $(ROUTE_TOP_COMMON))
	@mkdir -p $(ECO_TOP)
	$(call run,LEVEL=top $(OPENROAD) eco/freq_hold.tcl,$(ECO_TOP)/6_final.log)
	@cat $(ECO_TOP)/freq_hold.rpt

# As the frozen top's GDS, from the changed DEF
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(TOP_LEFS) $(TOP_GDS_INPUTS) $(call stamp,eco_top_6_final_gds,flow/gds.py)
	$(call run,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -r flow/gds.py -rd design=iqse \
		-rd def_file=$(ECO_TOP)/6_final.def -rd out=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
		-rd lefs="$(abspath $(TOP_LEFS))" -rd gds="$(TOP_GDS_INPUTS)",$(ECO_TOP)/6_final_gds.log)
	@tail -n3 $(ECO_TOP)/6_final_gds.log

# release 1.3's top
# eco/base/iqse_1.3.def.gz is a generated file: build/flow/top/6_final.def
# as flow/finish_top.tcl wrote it in release 1.3's clean run at ed3965c,
# packed with gzip -9 -n. The checksums beside it are of that DEF and of the
# partition's 6_final.def of the same run. signoff's frozen check does not
# read a gzipped DEF, so the committed top is unpacked for it, and must give
# the checksum recorded beside it.
ECO_BASE := $(ECO)/base/iqse_1.3.def
$(ECO_BASE): eco/base/iqse_1.3.def.gz eco/base/iqse_1.3.def.sha256
	@mkdir -p $(@D)
	gzip -dc $< > $@
	@test "$$(sha256sum < $@ | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/base/iqse_1.3.def.sha256)" \
		|| { echo "$@: checksum differs from eco/base/iqse_1.3.def.sha256"; rm -f $@; exit 1; }

# rebuilt base
# The change is made on the top that make rebuilds, so both levels' final
# DEF must equal release 1.3's. DEF carries no date, unlike SPEF and GDS.
check-base: $(P)/6_final.def $(T)/6_final.def
	@status=0; \
	for pair in "$(P)/6_final.def eco/base/iqse_partition_1.3.def.sha256" "$(T)/6_final.def eco/base/iqse_1.3.def.sha256"; do \
		set -- $$pair; \
		if test -f $$1 && test "$$(sha256sum < $$1 | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $$2)"; then \
			echo "check-base: $$1 is release 1.3's"; \
		else \
			echo "check-base: FAIL $$1 is not release 1.3's ($$2)"; status=1; \
		fi; \
	done; \
	exit $$status

# sign-off
# [[extra_bench]] counts for coverage and mutants only, so freq_hold's bench
# runs in bench and gatesim by a second run whose design file names it as
# the bench. Both runs go on, and the target fails if either does.
signoff-eco: check-base $(ECO_BASE) $(ECO_TOP)/6_final.gds $(ECO_TOP)/1_synth.v
	@status=0; \
	signoff run signoff/iqse_eco.toml -j 8 || status=1; \
	signoff run signoff/iqse_eco.toml -D design=eco/design_freq_hold.json --only bench,gatesim -j 8 \
		--out build/signoff/iqse_eco_freq_hold || status=1; \
	exit $$status

# hand-off
# make handoff writes release 1.4's views into build/handoff by
# flow/handoff.mk's rules, the partition's as before. The top's recipes and
# the comparison with flat timing run in the ECO's tree, in which
# build/flow/top is the ECO's top and build/handoff is this one, and they
# also wait for the ECO's database and GDS.
ifneq ($(RELEASE),1.3)
ECO_HANDOFF := build/handoff
ECO_HANDOFF_TOP := $(addprefix $(ECO_HANDOFF)/top/iqse.,lef v SS.lib FF.lib TT.lib func.sdc shift.sdc spef gds) \
	$(ECO_HANDOFF)/model_vs_flat.rpt
$(ECO_HANDOFF_TOP): private SHELL := /usr/bin/env
$(ECO_HANDOFF_TOP): private .SHELLFLAGS := -C $(ECO_SOURCE) /bin/bash -c
$(ECO_HANDOFF_TOP): $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.gds | $(ECO_SOURCE)/.done

# flow/handoff.mk's manifest gives the sources of the top's GDS and SPEF
# copies as release 1.3 made them, so they are named again here.
handoff: handoff-manifest
handoff-manifest: $(ECO_HANDOFF)/MANIFEST.txt
	sed -i -e 's|($(T)/6_final.gds)|($(ECO_TOP)/6_final.gds)|' \
		-e 's|flow/finish_top.tcl ($(T)/6_final.spef)|eco/freq_hold.tcl ($(ECO_TOP)/6_final.spef)|' $<
endif
