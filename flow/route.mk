# Partition from detailed placement to GDS

ROUTE_COMMON := $(FLOW_COMMON) flow/clocked.tcl $(PARTITION_SDC)
PARTITION_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/fakeregfile_128x64.lef
PARTITION_GDS_INPUTS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: cts-partition route-partition finish-partition final-views-partition

# These come with the kit's copy and keep the platform's dates, so they only
# wait for it.
$(PARTITION_LEFS) $(PARTITION_GDS_INPUTS): | $(KIT)/.done ;

cts-partition: $(P)/8_cts.odb
route-partition: $(P)/10_detail_route.odb
finish-partition: $(P)/6_final.gds
final-views-partition: $(P)/final/iqse_partition.lef

$(P)/8_cts.odb: $(P)/7_detail_place.odb $(KIT)/.done $(call stamp,partition_8_cts,flow/cts.tcl $(ROUTE_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/cts.tcl,$(P)/8_cts.log)
	@cat $(P)/8_cts.rpt $(P)/8_cts.clocks.rpt

$(P)/9_global_route.odb: $(P)/8_cts.odb $(KIT)/.done \
		$(call stamp,partition_9_global_route,flow/global_route.tcl $(ROUTE_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/global_route.tcl,$(P)/9_global_route.log)
	@cat $(P)/9_global_route.rpt

$(P)/10_detail_route.odb: $(P)/9_global_route.odb $(KIT)/.done \
		$(call stamp,partition_10_detail_route,flow/detail_route.tcl $(ROUTE_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/detail_route.tcl,$(P)/10_detail_route.log)
	@cat $(P)/10_detail_route.rpt

# The database, DEF and netlist come from one session.
$(P)/6_final.odb: $(P)/10_detail_route.odb $(KIT)/.done $(call stamp,partition_6_final,flow/finish.tcl $(ROUTE_COMMON))
	$(call run,LEVEL=partition $(OPENROAD) flow/finish.tcl,$(P)/6_final.log)
	@cat $(P)/6_final.rpt

# KLayout takes relative LEF paths from the DEF's folder and drops the vias of
# any LEF it cannot find with only a warning, so the paths go in absolute.
$(P)/6_final.gds: $(P)/6_final.odb $(PARTITION_LEFS) $(PARTITION_GDS_INPUTS) $(call stamp,partition_6_final_gds,flow/gds.py)
	$(call run,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -r flow/gds.py -rd design=iqse_partition \
		-rd def_file=$(P)/6_final.def -rd out=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
		-rd lefs="$(abspath $(PARTITION_LEFS))" -rd gds="$(PARTITION_GDS_INPUTS)",$(P)/6_final_gds.log)
	@tail -n3 $(P)/6_final_gds.log

# Views of the routed partition: the abstract, and the timing model at each
# corner, whose pins come from write_timing_model (one corner a session) and
# whose arcs from flat timing of the final netlist and parasitics in both
# modes, against each clock port
MODEL_SCRIPTS := scripts/characterise.tcl scripts/port_timing.tcl scripts/timing_model.py scripts/sessions.sh
# the SDC's derates, which the models' delay arcs leave to the reading analysis
MODEL_DERATES := --late-derate 1.05 --early-derate 0.95
$(P)/final/iqse_partition.lef: $(P)/6_final.odb $(KIT)/.done \
		$(call stamp,partition_final_views,flow/final_views.tcl $(MODEL_SCRIPTS) $(ROUTE_COMMON))
	@mkdir -p $(P)/final/skeleton $(P)/final/characterise
	$(call run,LEVEL=partition CORNER=SS $(OPENROAD) flow/final_views.tcl,$(P)/final/SS.log)
	$(call run,LEVEL=partition CORNER=FF $(OPENROAD) flow/final_views.tcl,$(P)/final/FF.log)
	$(call run,LEVEL=partition CORNER=TT $(OPENROAD) flow/final_views.tcl,$(P)/final/TT.log)
	@for mode in func shift; do for corner in SS FF TT; do for clock in clk clk_adapt; do \
		name=$(P)/final/characterise/$$mode.$$corner.$$clock; \
		echo "$$name.log LEVEL=partition MODE=$$mode CORNER=$$corner CLOCK=$$clock OUT=$$name.txt"; \
	done; done; done | sh scripts/sessions.sh scripts/characterise.tcl 12
	@for corner in SS FF TT; do \
		python3 scripts/timing_model.py --skeleton $(P)/final/skeleton/iqse_partition.$$corner.lib \
			--library iqse_partition_$$(echo $$corner | tr A-Z a-z) $(MODEL_DERATES) \
			--out $(P)/final/iqse_partition.$$corner.lib $(P)/final/characterise/*.$$corner.*.txt || exit 1; \
	done
