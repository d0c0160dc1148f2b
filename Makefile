# Haslemere-IQSE implementation flow

SHELL := /bin/bash
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
KLAYOUT := klayout -b
FLOW := build/flow
KIT := build/kit/asap7
P := $(FLOW)/partition
T := $(FLOW)/top

PARTITION_RTL := $(wildcard rtl/common/*.v rtl/partition/*.v)
TOP_RTL := $(wildcard rtl/common/*.v rtl/top/*.v) rtl/partition/iqse_partition.v
# The port budgets of both levels source the sign-off's own SDC procedures.
PARTITION_SDC := $(wildcard constraints/iqse_partition.*.sdc) /opt/signoff/sdc.tcl
TOP_SDC := $(wildcard constraints/iqse.*.sdc) /opt/signoff/sdc.tcl
FLOW_COMMON := flow/settings.tcl flow/load.tcl

# Run a flow step with its log beside its outputs, and show the tail on failure.
run = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# source stamps
# Every checkout gives the sources new dates, so a stage takes its sources
# through a stamp that is rewritten only when their names or contents change.
# Arguments: stamp name, sources. Outputs of other stages stay date prerequisites.
STAMPS := build/stamps
stamp = $(eval STAMP_SOURCES_$(1) := $(sort $(2)))$(STAMPS)/$(1).sha
write_stamp = mkdir -p $(STAMPS) && set -o pipefail && sum=$$(sha256sum $(STAMP_SOURCES_$*) | sha256sum | cut -d' ' -f1) \
	&& { test "$$sum" = "$$(cat $@ 2>/dev/null)" || echo "$$sum" > $@; }

# The hash is taken while make expands the recipe, which leaves an empty
# line. The + has make read the stamp's date again under -n and -t as well,
# so a dry run compares the stages against the real stamps and prints
# nothing for them.
.PHONY: FORCE
.NOTINTERMEDIATE: $(STAMPS)/%.sha
$(STAMPS)/%.sha: FORCE
	+$(if $(STAMP_SOURCES_$*),,$(error no sources for stamp $*))$(shell $(write_stamp))$(if $(filter 0,$(.SHELLSTATUS)),,$(error stamp $* not written))

.PHONY: flow kit synth-partition floorplan-partition place-partition ci-partition views-partition \
	synth-top floorplan-top place-top ci-top check-vt check-floorplan check-floorplan-partition \
	check-floorplan-top images clean-flow ci ci-model ci-function ci-views ci-early ci-floorplan
.DELETE_ON_ERROR:

# Both levels through detailed placement, with their checks
flow: place-partition ci-partition place-top ci-top check-floorplan check-vt images

# kit
kit: $(KIT)/.done
$(KIT)/.done: $(call stamp,kit,flow/kit.sh)
	sh flow/kit.sh $(KIT) > build/kit.log

# partition
synth-partition: $(P)/1_synth.v
floorplan-partition: $(P)/3_scan_swap.odb
place-partition: $(P)/7_detail_place.odb
views-partition: $(P)/views/iqse_partition.lef

$(P)/1_synth.v: $(KIT)/.done $(call stamp,partition_1_synth,flow/synth.tcl flow/synth_logic.tcl flow/settings.tcl $(PARTITION_RTL))
	@mkdir -p $(P)
	$(call run,LEVEL=partition $(YOSYS) -c flow/synth.tcl,$(P)/1_synth.log)
	@grep -A3 "Chip area" $(P)/1_synth.stat.rpt | head -2

$(P)/2_floorplan.odb: $(P)/1_synth.v $(KIT)/.done \
		$(call stamp,partition_2_floorplan,flow/floorplan.tcl flow/pins.tcl $(PARTITION_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/floorplan.tcl,$(P)/2_floorplan.log)

$(P)/3_scan_swap.odb: $(P)/2_floorplan.odb $(KIT)/.done \
		$(call stamp,partition_3_scan_swap,flow/scan_swap.tcl flow/spares.tcl $(PARTITION_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/scan_swap.tcl,$(P)/3_scan_swap.log)

$(P)/4_global_place.odb: $(P)/3_scan_swap.odb $(KIT)/.done \
		$(call stamp,partition_4_global_place,flow/global_place.tcl $(PARTITION_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/global_place.tcl,$(P)/4_global_place.log)

$(P)/5_scan_stitch.odb: $(P)/4_global_place.odb $(KIT)/.done \
		$(call stamp,partition_5_scan_stitch,flow/scan_stitch.tcl $(PARTITION_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/scan_stitch.tcl,$(P)/5_scan_stitch.log)

$(P)/6_repair.odb: $(P)/5_scan_stitch.odb $(KIT)/.done \
		$(call stamp,partition_6_repair,flow/repair.tcl $(PARTITION_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/repair.tcl,$(P)/6_repair.log)

$(P)/7_detail_place.odb: $(P)/6_repair.odb $(KIT)/.done \
		$(call stamp,partition_7_detail_place,flow/detail_place.tcl $(PARTITION_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/detail_place.tcl,$(P)/7_detail_place.log)
	@cat $(P)/7_detail_place.rpt

# One session a corner, so that each view has its own corner's delays.
$(P)/views/iqse_partition.lef: $(P)/7_detail_place.odb $(KIT)/.done \
		$(call stamp,partition_views,flow/views.tcl $(PARTITION_SDC) $(FLOW_COMMON))
	@mkdir -p $(P)/views
	$(call run,LEVEL=partition CORNER=SS $(OPENROAD) flow/views.tcl,$(P)/views/SS.log)
	$(call run,LEVEL=partition CORNER=FF $(OPENROAD) flow/views.tcl,$(P)/views/FF.log)
	$(call run,LEVEL=partition CORNER=TT $(OPENROAD) flow/views.tcl,$(P)/views/TT.log)

ci-partition: $(P)/5_scan_stitch.odb flow/ci_checks.tcl
	$(call run,LEVEL=partition STAGE=5_scan_stitch MODE=func $(OPENROAD) flow/ci_checks.tcl,$(P)/ci_func.log)
	$(call run,LEVEL=partition STAGE=5_scan_stitch MODE=shift $(OPENROAD) flow/ci_checks.tcl,$(P)/ci_shift.log)
	@tail -n1 $(P)/ci_func.log $(P)/ci_shift.log

# top
synth-top: $(T)/1_synth.v
floorplan-top: $(T)/3_scan_swap.odb
place-top: $(T)/7_detail_place.odb

$(T)/1_synth.v: $(KIT)/.done $(call stamp,top_1_synth,flow/synth.tcl flow/synth_logic.tcl flow/settings.tcl $(TOP_RTL))
	@mkdir -p $(T)
	$(call run,LEVEL=top $(YOSYS) -c flow/synth.tcl,$(T)/1_synth.log)
	@grep -A3 "Chip area" $(T)/1_synth.stat.rpt | head -2

$(T)/2_floorplan.odb: $(T)/1_synth.v $(P)/final/iqse_partition.lef $(KIT)/.done \
		$(call stamp,top_2_floorplan,flow/floorplan.tcl flow/floorplan_top.tcl flow/pins.tcl flow/pins_top.tcl \
		flow/pdn_top.tcl $(TOP_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/floorplan.tcl,$(T)/2_floorplan.log)

$(T)/3_scan_swap.odb: $(T)/2_floorplan.odb $(KIT)/.done \
		$(call stamp,top_3_scan_swap,flow/scan_swap.tcl flow/spares.tcl $(TOP_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/scan_swap.tcl,$(T)/3_scan_swap.log)

$(T)/4_global_place.odb: $(T)/3_scan_swap.odb $(KIT)/.done \
		$(call stamp,top_4_global_place,flow/global_place.tcl $(TOP_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/global_place.tcl,$(T)/4_global_place.log)

$(T)/5_scan_stitch.odb: $(T)/4_global_place.odb $(KIT)/.done \
		$(call stamp,top_5_scan_stitch,flow/scan_stitch.tcl $(TOP_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/scan_stitch.tcl,$(T)/5_scan_stitch.log)

$(T)/6_repair.odb: $(T)/5_scan_stitch.odb $(KIT)/.done \
		$(call stamp,top_6_repair,flow/repair.tcl $(TOP_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/repair.tcl,$(T)/6_repair.log)

$(T)/7_detail_place.odb: $(T)/6_repair.odb $(KIT)/.done \
		$(call stamp,top_7_detail_place,flow/detail_place.tcl $(TOP_SDC) $(FLOW_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/detail_place.tcl,$(T)/7_detail_place.log)
	@cat $(T)/7_detail_place.rpt

ci-top: $(T)/5_scan_stitch.odb flow/ci_checks.tcl
	$(call run,LEVEL=top STAGE=5_scan_stitch MODE=func $(OPENROAD) flow/ci_checks.tcl,$(T)/ci_func.log)
	$(call run,LEVEL=top STAGE=5_scan_stitch MODE=shift $(OPENROAD) flow/ci_checks.tcl,$(T)/ci_shift.log)

# checks
check-vt:
	VT_FILES="$(wildcard $(FLOW)/*/1_synth.v $(FLOW)/*/[2-9]_*.odb $(FLOW)/*/1[0-9]_*.odb)" $(OPENROAD) scripts/check_vt.tcl

check-floorplan: check-floorplan-partition check-floorplan-top
check-floorplan-partition: $(P)/7_detail_place.odb scripts/check_floorplan.tcl
	$(call run,LEVEL=partition $(OPENROAD) scripts/check_floorplan.tcl,$(P)/check_floorplan.log)
	@tail -n1 $(P)/check_floorplan.log
check-floorplan-top: $(T)/7_detail_place.odb scripts/check_floorplan.tcl
	$(call run,LEVEL=top $(OPENROAD) scripts/check_floorplan.tcl,$(T)/check_floorplan.log)
	@tail -n1 $(T)/check_floorplan.log

# Cells and area by unit, from a synthesis that keeps the hierarchy
.PHONY: unit-sizes
unit-sizes: $(KIT)/.done
	LEVEL=partition $(YOSYS) -c scripts/unit_sizes.tcl
	LEVEL=top $(YOSYS) -c scripts/unit_sizes.tcl

# pictures
images: $(P)/7_detail_place.png $(T)/7_detail_place.png
%.png: %.odb $(call stamp,image,flow/image.tcl flow/image.py flow/settings.tcl)
	LEVEL=$(notdir $(*D)) STAGE=$(notdir $*) BOXES=$*.boxes $(OPENROAD) flow/image.tcl > $*.image.log 2>&1
	$(KLAYOUT) -r flow/image.py -rd boxes=$*.boxes -rd out=$@

clean-flow:
	rm -rf $(FLOW)

# landing checks
# The top's early sign-off needs the partition's views, which CI writes from
# the globally placed partition.
SIGNOFF_OUT := build/signoff/ci
CI_STEPS := ci-model ci-function ci-partition ci-early ci-floorplan check-vt
ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
		$(MAKE) --no-print-directory $$step || { echo "ci: $$passed passed, 1 failed ($$step)"; exit 1; }; \
		passed=$$((passed + 1)); \
	done; \
	echo "ci: $$passed passed, 0 failed"

ci-model:
	python3 -m pytest -q model/test_model.py

ci-function:
	signoff run signoff/iqse.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/iqse_function
	signoff run signoff/iqse_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/iqse_partition_function
	signoff run signoff/iqse.toml -D design=designs/iqse_freq_hold.json --only design,bench -j 8 \
		--out $(SIGNOFF_OUT)/iqse_freq_hold_function
	signoff run signoff/iqse.toml -D design=designs/iqse_log_status.json --only design,bench -j 8 \
		--out $(SIGNOFF_OUT)/iqse_log_status_function

ci-views: $(P)/5_scan_stitch.odb flow/views.tcl
	@mkdir -p $(P)/views
	$(call run,LEVEL=partition STAGE=5_scan_stitch CORNER=SS $(OPENROAD) flow/views.tcl,$(P)/views/SS.log)
	$(call run,LEVEL=partition STAGE=5_scan_stitch CORNER=FF $(OPENROAD) flow/views.tcl,$(P)/views/FF.log)
	$(call run,LEVEL=partition STAGE=5_scan_stitch CORNER=TT $(OPENROAD) flow/views.tcl,$(P)/views/TT.log)

ci-early: $(P)/5_scan_stitch.odb $(T)/1_synth.v ci-views
	signoff run signoff/iqse_partition.toml --early $(P)/5_scan_stitch.odb --out $(SIGNOFF_OUT)/iqse_partition_early
	signoff run signoff/iqse.toml --early $(T)/1_synth.v -D partition_views=$(P)/views --out $(SIGNOFF_OUT)/iqse_early

# Cells overlap the SRAMs until legalization, so the floorplan targets are
# judged on the detailed placement.
ci-floorplan: check-floorplan-partition

# clock tree, routing and hand-off
-include flow/route.mk

# own simulation checks of the netlists
-include scripts/checks.mk

# top clock tree, routing and hand-off
-include flow/route_top.mk

# hand-off views of both levels
-include flow/handoff.mk

# sign-off
# Every level from the checkout to GDS, then signoff on each level and the
# own checks. Every step runs, and the target fails if any did.
SIGNOFF_STEPS := signoff-partition signoff-top check-flat check-scan check-four-state check-vt check-floorplan
.PHONY: signoff signoff-partition signoff-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" && echo "signoff: every level and check passed" || { echo "signoff: failed:$$failed"; exit 1; }

signoff-partition: $(P)/6_final.gds $(P)/final/iqse_partition.lef
	signoff run signoff/iqse_partition.toml -j 8

# [[extra_bench]] counts for coverage and mutants only, so the top's own
# benches run in bench and gatesim by runs whose design file names each as
# the bench. Every run goes on, and the target fails if any does.
signoff-top: $(T)/6_final.gds
	@status=0; \
	signoff run signoff/iqse.toml -j 8 || status=1; \
	for bench in freq_hold log_status; do \
		signoff run signoff/iqse.toml -D design=designs/iqse_$$bench.json --only bench,gatesim -j 8 \
			--out build/signoff/iqse_$$bench || status=1; \
	done; \
	exit $$status
