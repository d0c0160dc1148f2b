# Scan shift and four-state simulations of the netlists

.PHONY: check-scan check-scan-partition check-scan-top check-four-state

CHECKS := build/checks
CHECK_LIBERTY := $(foreach vt,L R,$(foreach group,AO OA SIMPLE,$(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_211120.lib.gz) \
	$(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
SRAM_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x64.v
SIM_TIMEOUT := 1200

# The routed database once finishing has written it, else the placed one.
# Databases and netlists are not prerequisites, so that a check never starts
# the flow. A missing one fails the check.
PARTITION_DB ?= $(firstword $(wildcard $(P)/6_final.odb) $(P)/7_detail_place.odb)
TOP_DB ?= $(firstword $(wildcard $(T)/6_final.odb) $(T)/7_detail_place.odb)

# scan shift
# Arguments: level, database, module, own chains (first:count), chains through blocks, block models.
# The trace and the simulation both run, and the target fails if either does.
define scan_shift
	@rm -rf $(CHECKS)/$(1) && mkdir -p $(CHECKS)/$(1)
	@echo "check-scan-$(1): $(2)"
	$(call run,DB=$(2) NETLIST=$(CHECKS)/$(1)/netlist.v $(OPENROAD) scripts/write_netlist.tcl,$(CHECKS)/$(1)/write_netlist.log)
	$(call run,python3 scripts/cell_models.py --liberty $(CHECK_LIBERTY) --netlist $(CHECKS)/$(1)/netlist.v \
		--out $(CHECKS)/$(1)/cells.v,$(CHECKS)/$(1)/cell_models.log)
	@python3 scripts/scan_shift.py --netlist $(CHECKS)/$(1)/netlist.v --top $(3) --chains $(4) --through "$(5)" \
		--models $(CHECKS)/$(1)/cells.v $(SRAM_MODELS) $(6) --testbench $(CHECKS)/$(1)/scan_shift_tb.v \
		--summary $(CHECKS)/$(1)/scan_chains.txt > $(CHECKS)/$(1)/scan_trace.log 2>&1; \
	trace=$$?; cat $(CHECKS)/$(1)/scan_trace.log; \
	test -f $(CHECKS)/$(1)/scan_shift_tb.v || exit 1; \
	iverilog -g2005 -s scan_shift_tb -o $(CHECKS)/$(1)/scan_shift.vvp $(CHECKS)/$(1)/scan_shift_tb.v \
		$(CHECKS)/$(1)/netlist.v $(CHECKS)/$(1)/cells.v $(SRAM_MODELS) $(6) > $(CHECKS)/$(1)/iverilog.log 2>&1 \
		|| { tail -20 $(CHECKS)/$(1)/iverilog.log; exit 1; }; \
	timeout $(SIM_TIMEOUT) vvp -n $(CHECKS)/$(1)/scan_shift.vvp > $(CHECKS)/$(1)/scan_shift.log 2>&1; \
	simulation=$$?; grep '^scan_shift:' $(CHECKS)/$(1)/scan_shift.log | tail -n 30; \
	test $$simulation -eq 0 || echo "check-scan-$(1): simulation stopped with status $$simulation"; \
	test $$trace -eq 0 && test $$simulation -eq 0 && grep -q '^scan_shift: PASS' $(CHECKS)/$(1)/scan_shift.log
endef

check-scan: check-scan-partition check-scan-top

check-scan-partition: scripts/write_netlist.tcl scripts/cell_models.py scripts/scan_shift.py
	$(call scan_shift,partition,$(PARTITION_DB),iqse_partition,0:8,,)

# The top's netlist holds the partitions as black boxes. Their chains are
# only followed through the top to the right u_part pins.
check-scan-top: scripts/write_netlist.tcl scripts/cell_models.py scripts/scan_shift.py
	@mkdir -p $(CHECKS)
	$(YOSYS) -p "read_verilog -lib rtl/partition/iqse_partition.v; write_verilog -blackboxes $(CHECKS)/iqse_partition_stub.v"
	$(call scan_shift,top,$(TOP_DB),iqse,32:4,0:32,$(CHECKS)/iqse_partition_stub.v)

# four-state
FOUR_STATE := $(CHECKS)/four_state
PARTITION_NETLIST ?= $(P)/1_synth.v
TOP_NETLIST ?= $(T)/1_synth.v

check-four-state: scripts/four_state_tb.v scripts/cell_models.py
	@rm -rf $(FOUR_STATE) && mkdir -p $(FOUR_STATE)
	$(call run,python3 scripts/cell_models.py --liberty $(CHECK_LIBERTY) \
		--netlist $(PARTITION_NETLIST) $(TOP_NETLIST) scripts/four_state_tb.v --out $(FOUR_STATE)/cells.v,$(FOUR_STATE)/cell_models.log)
	@status=0; \
	for bench in partition top; do \
		netlists="$(PARTITION_NETLIST)"; test $$bench = top && netlists="$(TOP_NETLIST) $$netlists"; \
		iverilog -g2005 -s four_state_$${bench}_tb -o $(FOUR_STATE)/$$bench.vvp scripts/four_state_tb.v $$netlists \
			$(FOUR_STATE)/cells.v $(SRAM_MODELS) > $(FOUR_STATE)/$$bench.iverilog.log 2>&1 \
			|| { tail -20 $(FOUR_STATE)/$$bench.iverilog.log; exit 1; }; \
		timeout $(SIM_TIMEOUT) vvp -n $(FOUR_STATE)/$$bench.vvp > $(FOUR_STATE)/$$bench.log 2>&1 \
			|| echo "check-four-state: $$bench simulation stopped with status $$?"; \
		grep '^four_state:' $(FOUR_STATE)/$$bench.log | tail -n 20; \
		grep -q '^four_state: PASS' $(FOUR_STATE)/$$bench.log || status=1; \
	done; \
	exit $$status

# flat timing
# One sta session for each mode and corner, side by side. Each reads both
# levels' final netlists and parasitics, and fails on a slack or skew miss.
FLAT := $(CHECKS)/flat
FLAT_TIMEOUT := 1800

.PHONY: check-flat
check-flat: scripts/flat_timing.tcl
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@for mode in func shift; do for corner in SS FF; do \
		( MODE=$$mode CORNER=$$corner REPORT=$(FLAT)/$${mode}_$$corner timeout $(FLAT_TIMEOUT) \
			sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1; \
			echo $$? > $(FLAT)/$${mode}_$$corner.status ) & \
	done; done; wait
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
		name=$(FLAT)/$${mode}_$$corner; \
		if test -f $$name.rpt; then cat $$name.rpt; else grep '^flat:\|Error' $$name.log | tail -n 5; fi; \
		test "$$(cat $$name.status)" = 0 && grep -q "^flat $$mode $$corner: PASS" $$name.rpt 2>/dev/null || status=1; \
	done; done; \
	echo "check-flat: $$(test $$status = 0 && echo PASS || echo FAIL)"; exit $$status
