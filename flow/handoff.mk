# Hand-off views of both levels, from their final databases

HANDOFF := build/handoff
HP := $(HANDOFF)/partition
HT := $(HANDOFF)/top
HANDOFF_PARTITION := $(addprefix $(HP)/iqse_partition.,gds lef SS.lib FF.lib TT.lib v spef func.sdc shift.sdc)
HANDOFF_TOP := $(addprefix $(HT)/iqse.,gds lef SS.lib FF.lib TT.lib v spef func.sdc shift.sdc)

.PHONY: handoff check-handoff

handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF)/model_vs_flat.rpt
	tclsh scripts/check_handoff.tcl

# Both levels' timing models against flat timing at every port bit, in both
# modes, at every corner and for each clock port: the comparison fails on a
# bit where a model is optimistic (scripts/model_vs_flat.tcl and .py)
MODEL_TABLES := $(HANDOFF)/model_vs_flat
$(HANDOFF)/model_vs_flat.rpt: $(addprefix $(HP)/iqse_partition.,SS.lib FF.lib TT.lib) $(addprefix $(HT)/iqse.,SS.lib FF.lib TT.lib) \
		$(T)/6_final.odb $(P)/6_final.odb scripts/model_vs_flat.tcl scripts/model_vs_flat.py scripts/boundary.tcl \
		scripts/port_timing.tcl scripts/sessions.sh
	@mkdir -p $(MODEL_TABLES)
	@for corner in SS FF TT; do \
		echo "$(MODEL_TABLES)/boundary.$$corner.log CORNER=$$corner MODEL=$(HP)/iqse_partition.$$corner.lib OUT=$(MODEL_TABLES)/boundary.$$corner.txt"; \
	done | sh scripts/sessions.sh scripts/boundary.tcl 3
	@for session in flat model; do for mode in func shift; do for corner in SS FF TT; do \
		for condition in sdc slow; do \
			name=top.$$session.$$mode.$$corner.clk.$$condition; \
			echo "$(MODEL_TABLES)/$$name.log LEVEL=top SESSION=$$session MODE=$$mode CORNER=$$corner CLOCK=clk CONDITION=$$condition MODEL=$(HT)/iqse.$$corner.lib OUT=$(MODEL_TABLES)/$$name.txt"; \
		done; \
		for clock in clk clk_adapt; do for condition in sdc slow top; do \
			name=partition.$$session.$$mode.$$corner.$$clock.$$condition; \
			echo "$(MODEL_TABLES)/$$name.log LEVEL=partition SESSION=$$session MODE=$$mode CORNER=$$corner CLOCK=$$clock CONDITION=$$condition MODEL=$(HP)/iqse_partition.$$corner.lib BOUNDARY=$(MODEL_TABLES)/boundary.$$corner.txt OUT=$(MODEL_TABLES)/$$name.txt"; \
		done; done; \
	done; done; done | sh scripts/sessions.sh scripts/model_vs_flat.tcl 12
	python3 scripts/model_vs_flat.py $@ $(MODEL_TABLES)

# The views that are there, without building any
check-handoff:
	tclsh scripts/check_handoff.tcl

# partition
# The timing models are those of the final views, and one session writes
# the abstract and the netlist.
$(addprefix $(HP)/iqse_partition.,lef v) &: $(P)/6_final.odb $(KIT)/.done \
		$(call stamp,handoff_partition,flow/handoff.tcl $(ROUTE_COMMON))
	@mkdir -p $(HP)
	$(call run,LEVEL=partition CORNER=SS $(OPENROAD) flow/handoff.tcl,$(HP)/SS.log)

# The hand-off models carry a margin on every arc against the tables'
# interpolation, which left the final views up to 1.1 ps optimistic on the
# hold of two outputs at the top's loads in release 1.3.
HANDOFF_MARGIN := --margin-ps 2

$(HP)/iqse_partition.%.lib: $(P)/final/iqse_partition.lef scripts/timing_model.py
	@mkdir -p $(HP)
	python3 scripts/timing_model.py --skeleton $(P)/final/skeleton/iqse_partition.$*.lib \
		--library iqse_partition_$$(echo $* | tr A-Z a-z) $(MODEL_DERATES) $(HANDOFF_MARGIN) \
		--out $@ $(P)/final/characterise/*.$*.*.txt

$(HP)/iqse_partition.%.sdc: $(P)/6_final.odb $(KIT)/.done $(STAMPS)/handoff_partition.sha
	@mkdir -p $(HP)
	$(call run,LEVEL=partition MODE=$* $(OPENROAD) flow/handoff.tcl,$(HP)/$*.log)

$(HP)/iqse_partition.gds: $(P)/6_final.gds
	@mkdir -p $(HP)
	cp $< $@

$(HP)/iqse_partition.spef: $(P)/6_final.odb
	@mkdir -p $(HP)
	cp $(P)/6_final.spef $@

# top
# One session a corner writes the skeleton of that corner's timing model,
# and the first one also the abstract and the netlist. The models' arcs come
# from flat timing of both levels in both modes.
$(addprefix $(HT)/iqse.,lef v SS.lib FF.lib TT.lib) &: $(T)/6_final.odb $(ROUTE_TOP_VIEWS) \
		$(call stamp,handoff_top,flow/handoff.tcl $(MODEL_SCRIPTS) $(ROUTE_TOP_COMMON))
	@mkdir -p $(HT)/characterise
	$(call run,LEVEL=top CORNER=SS $(OPENROAD) flow/handoff.tcl,$(HT)/SS.log)
	$(call run,LEVEL=top CORNER=FF $(OPENROAD) flow/handoff.tcl,$(HT)/FF.log)
	$(call run,LEVEL=top CORNER=TT $(OPENROAD) flow/handoff.tcl,$(HT)/TT.log)
	@for mode in func shift; do for corner in SS FF TT; do \
		name=$(HT)/characterise/$$mode.$$corner.clk; \
		echo "$$name.log LEVEL=top MODE=$$mode CORNER=$$corner CLOCK=clk OUT=$$name.txt"; \
	done; done | sh scripts/sessions.sh scripts/characterise.tcl 6
	@for corner in SS FF TT; do \
		python3 scripts/timing_model.py --skeleton $(HT)/skeleton/iqse.$$corner.lib \
			--library iqse_$$(echo $$corner | tr A-Z a-z) $(MODEL_DERATES) $(HANDOFF_MARGIN) \
			--out $(HT)/iqse.$$corner.lib $(HT)/characterise/*.$$corner.*.txt || exit 1; \
	done

$(HT)/iqse.%.sdc: $(T)/6_final.odb $(ROUTE_TOP_VIEWS) $(STAMPS)/handoff_top.sha
	@mkdir -p $(HT)
	$(call run,LEVEL=top MODE=$* $(OPENROAD) flow/handoff.tcl,$(HT)/$*.log)

$(HT)/iqse.gds: $(T)/6_final.gds
	@mkdir -p $(HT)
	cp $< $@

$(HT)/iqse.spef: $(T)/6_final.odb
	@mkdir -p $(HT)
	cp $(T)/6_final.spef $@

# manifest
define HANDOFF_NOTES
Notes

Layout. The top's GDS contains its own layout with the partition's GDS
merged as cell iqse_partition, which is placed four times. The fake SRAMs
(fakeregfile_128x64 in the partition, fakeram_256x64 in the top) have no
layout: their cells are empty in both GDS files, and only the kit's LEF
abstracts describe them.

Abstracts. The partition's LEF has every pin on M5, VDD and VSS on its M5
straps, and M1 to M5 obstructed over the core. The top's LEF has its signal
pins on M5 and VDD and VSS on the M9 straps. write_abstract_lef obstructs
every layer that the top uses, so M8 and M9 are obstructed over the whole
core, the M9 supply pins included, and the M8 straps are not pins.

Timing models. Each level's SS, FF and TT model is written by
scripts/timing_model.py from flat timing of that level's final netlists
and parasitics in both modes, with the pins, capacitances and clock tree
arcs that write_timing_model gives. Setup and hold checks hold the 5%
derates of the block's sign-off. Each output has two clock-to-output arcs,
one from the late paths and one from the early ones, each divided by the
5% derate of its side, so that an analysis with 5% derates on cell delays
times them as flat timing does. Every arc is a table over the clock pin's
transition and the data pin's transition or the output's load. Every check
and late arc carries 2 ps more and every early arc 2 ps less than flat
timing gave at the table's points, against the error of interpolating
between them. The models
are estimates, because the SRAMs have a typical Liberty view only, which
every corner uses (derated by 10% in the SDC). VDD and VSS are plain input
pins of zero capacitance, not pg_pin. model_vs_flat.rpt compares every
model with flat timing at every port bit.

Netlists. The top's netlist instantiates module iqse_partition four times,
and the partition's netlist defines it, so the two are read together for
the whole hierarchy. Both carry VDD and VSS ports and the supply pins of
every instance, fillers and tap cells included. Timing tools make black
boxes of the fillers and tap cells, which have no Liberty, and do not find
VDD and VSS on the fake SRAMs, whose Liberty has no pg_pin.

Parasitics. ASAP7 has one set of extraction rules, so each level has one
SPEF, which serves every corner. The top's SPEF holds the top's nets only,
and each partition copy takes the partition's SPEF (read_spef -path u_part0).

Constraints. The func and shift SDC are written by OpenSTA's write_sdc from
the flow's constraints on the final database. Port budgets appear as plain
delays from a reference register clock pin. Times are in ps and
capacitances in fF, as in the kit's Liberty, which must be loaded because
the SDC names its cells.
endef
export HANDOFF_NOTES

# The writer of each view is recorded by its suffix, and the commit as it
# was when the views were made.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_PARTITION) $(HANDOFF_TOP)
	@set -e; \
	commit=$$(git rev-parse --short HEAD); \
	git diff --quiet HEAD -- || commit="$$commit with local changes"; \
	{ \
		echo "Haslemere-IQSE hand-off views, commit $$commit"; \
		echo; \
		printf "%-36s %11s  %s\n" file bytes "written by"; \
		for file in $^; do \
			level=$$(basename $$(dirname $$file)); \
			case $$file in \
				*.gds) writer="flow/gds.py ($(FLOW)/$$level/6_final.gds), copied" ;; \
				*.lef) writer="flow/handoff.tcl, write_abstract_lef" ;; \
				*.lib) writer="scripts/timing_model.py at $$(basename $$file .lib | sed 's/.*\.//'), estimate" ;; \
				*.v) writer="flow/handoff.tcl, write_verilog -include_pwr_gnd" ;; \
				*.spef) writer="$$(test $$level = top && echo flow/finish_top.tcl || echo flow/finish.tcl) ($(FLOW)/$$level/6_final.spef), copied" ;; \
				*.sdc) writer="flow/handoff.tcl, write_sdc of $$(basename $$file .sdc | sed 's/.*\.//') mode" ;; \
			esac; \
			printf "%-36s %11s  %s\n" $${file#$(HANDOFF)/} $$(stat -c %s $$file) "$$writer"; \
		done; \
		echo; \
		echo "$$HANDOFF_NOTES"; \
	} > $@
	@cat $@
