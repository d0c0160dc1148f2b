# Top from detailed placement to GDS, on the routed partition's views

ROUTE_TOP_COMMON := $(FLOW_COMMON) flow/clocked.tcl flow/clocked_top.tcl $(TOP_SDC)
ROUTE_TOP_VIEWS := $(KIT)/.done $(P)/final/iqse_partition.lef
TOP_LEFS := $(PARTITION_LEFS) $(KIT)/lef/fakeram_256x64.lef $(P)/final/iqse_partition.lef
TOP_GDS_INPUTS := $(PARTITION_GDS_INPUTS) $(P)/6_final.gds

.PHONY: cts-top route-top eco-top finish-top

$(KIT)/lef/fakeram_256x64.lef: | $(KIT)/.done ;

cts-top: $(T)/8_cts.odb
route-top: $(T)/10_detail_route.odb
eco-top: $(T)/11_eco.odb
finish-top: $(T)/6_final.gds

$(T)/8_cts.odb: $(T)/7_detail_place.odb $(ROUTE_TOP_VIEWS) \
		$(call stamp,top_8_cts,flow/cts_top.tcl flow/balance_top.tcl $(ROUTE_TOP_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/cts_top.tcl,$(T)/8_cts.log)
	@cat $(T)/8_cts.rpt $(T)/8_cts.clocks.rpt

$(T)/9_global_route.odb: $(T)/8_cts.odb $(ROUTE_TOP_VIEWS) \
		$(call stamp,top_9_global_route,flow/global_route_top.tcl flow/balance_top.tcl $(ROUTE_TOP_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/global_route_top.tcl,$(T)/9_global_route.log)
	@cat $(T)/9_global_route.rpt

$(T)/10_detail_route.odb: $(T)/9_global_route.odb $(ROUTE_TOP_VIEWS) \
		$(call stamp,top_10_detail_route,flow/detail_route_top.tcl $(ROUTE_TOP_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/detail_route_top.tcl,$(T)/10_detail_route.log)
	@cat $(T)/10_detail_route.rpt

# Hold repair on the extracted routes, as an ECO
$(T)/11_eco.odb: $(T)/10_detail_route.odb $(ROUTE_TOP_VIEWS) \
		$(call stamp,top_11_eco,flow/eco_top.tcl $(ROUTE_TOP_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/eco_top.tcl,$(T)/11_eco.log)
	@cat $(T)/11_eco.rpt $(T)/11_eco.clocks.rpt

$(T)/6_final.odb: $(T)/11_eco.odb $(ROUTE_TOP_VIEWS) \
		$(call stamp,top_6_final,flow/finish_top.tcl $(ROUTE_TOP_COMMON))
	$(call run,LEVEL=top $(OPENROAD) flow/finish_top.tcl,$(T)/6_final.log)
	@cat $(T)/6_final.rpt

# The partition's own GDS stands in for its abstract, and the fake SRAMs
# have no layout.
$(T)/6_final.gds: $(T)/6_final.odb $(TOP_LEFS) $(TOP_GDS_INPUTS) $(call stamp,top_6_final_gds,flow/gds.py)
	$(call run,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -r flow/gds.py -rd design=iqse \
		-rd def_file=$(T)/6_final.def -rd out=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
		-rd lefs="$(abspath $(TOP_LEFS))" -rd gds="$(TOP_GDS_INPUTS)",$(T)/6_final_gds.log)
	@tail -n3 $(T)/6_final_gds.log
