# Release 1.4 freq_hold change on release 1.3's final top, to GDS

ECO ?= build/eco
ECO_TOP := $(ECO)/flow/top

.PHONY: eco-route eco-gds signoff-eco

eco-route: $(ECO_TOP)/6_final.odb
eco-gds: $(ECO_TOP)/6_final.gds

# These come with the frozen top's final database.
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

signoff-eco: $(ECO_TOP)/6_final.gds $(ECO_TOP)/1_synth.v
	signoff run signoff/iqse_eco.toml -j 8
