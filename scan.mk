# Scan shift and capture simulation of the gate-level netlists

.PHONY: scan_sim scan_sim_slice scan_sim_top scan_sim_fails scan_shift_vcd scan_shift_vcd_slice scan_shift_vcd_top

SCAN_DIR := build/scan_sim
SCAN_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
SCAN_SIM := python3 scripts/scan_sim.py

# Databases, from placement until routed ones exist
SCAN_SLICE_DB ?= build/vbw_slice/6_final.odb
SCAN_TOP_DB ?= build/vbw_top/6_final.odb
SCAN_SLICE_REPORT ?= build/vbw_slice/reports/scan_chains.txt
SCAN_TOP_REPORT ?= build/vbw_top/reports/scan_chains.txt
SCAN_RAM_MODEL := model/fakeregfile_32x46.sv

# Netlists, named after their database
SCAN_SLICE_NETLIST := $(SCAN_DIR)/vbw_slice/$(basename $(notdir $(SCAN_SLICE_DB))).v
SCAN_TOP_NETLIST := $(SCAN_DIR)/vbw_top/$(basename $(notdir $(SCAN_TOP_DB))).v

# Write a netlist afresh from its database, keeping the old file when nothing changed so that the simulator stays built
# The databases are not prerequisites, so that make never runs the flow's stages for them from here.
# $(1) database, $(2) netlist
define scan_netlist
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "[scan_sim] no database $(1)"; exit 1; }
	@echo "[scan_sim] writing $(2) from $(1)"
	@SCAN_DB=$(1) SCAN_NETLIST=$(2).new $(SCAN_OPENROAD) scripts/scan_netlist.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -n 20 $(basename $(2)).log; echo "[scan_sim] netlist FAILED, see $(basename $(2)).log"; exit 1; }
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

SCAN_SLICE_RUN := run --level vbw_slice --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT)
SCAN_TOP_RUN := run --level vbw_top --netlist $(SCAN_TOP_NETLIST) --block-netlist $(SCAN_SLICE_NETLIST) \
  --model $(SCAN_RAM_MODEL) --report $(SCAN_TOP_REPORT) --block-report $(SCAN_SLICE_REPORT)

scan_sim: scan_sim_slice scan_sim_top

# Shift, capture and shift again through every chain
scan_sim_slice:
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST))
	set -o pipefail; $(SCAN_SIM) $(SCAN_SLICE_RUN) --work $(SCAN_DIR)/vbw_slice 2>&1 | tee $(SCAN_DIR)/vbw_slice.log

scan_sim_top:
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST))
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST))
	set -o pipefail; $(SCAN_SIM) $(SCAN_TOP_RUN) --work $(SCAN_DIR)/vbw_top 2>&1 | tee $(SCAN_DIR)/vbw_top.log

# Plant two faults in the slice and expect each to be caught:
# the scan inputs of two flops of chain 2 swapped in a copy of the netlist, which shortens that chain by one,
# and clock gate models that ignore their enable, which the captures must show
SCAN_FAILS_CHAIN := 2
scan_sim_fails:
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST))
	$(SCAN_SIM) break --netlist $(SCAN_SLICE_NETLIST) --chain $(SCAN_FAILS_CHAIN) --out $(SCAN_DIR)/vbw_slice_fails/netlist.v
	@if $(SCAN_SIM) run --level vbw_slice --netlist $(SCAN_DIR)/vbw_slice_fails/netlist.v --report $(SCAN_SLICE_REPORT) \
	  --work $(SCAN_DIR)/vbw_slice_fails > $(SCAN_DIR)/vbw_slice_fails.log 2>&1; then \
	  cat $(SCAN_DIR)/vbw_slice_fails.log; echo "[scan_sim] the broken netlist passed"; exit 1; fi
	@grep "^chain \|FAIL" $(SCAN_DIR)/vbw_slice_fails.log
	@grep -q "^chain $(SCAN_FAILS_CHAIN): .*: FAIL" $(SCAN_DIR)/vbw_slice_fails.log \
	  && grep -q "^SCAN_SIM FAIL" $(SCAN_DIR)/vbw_slice_fails.log \
	  || { echo "[scan_sim] chain $(SCAN_FAILS_CHAIN) was not reported as failing"; exit 1; }
	@echo "[scan_sim] the broken chain $(SCAN_FAILS_CHAIN) failed as it should"
	@if $(SCAN_SIM) $(SCAN_SLICE_RUN) --work $(SCAN_DIR)/vbw_slice_gates --open-gates > $(SCAN_DIR)/vbw_slice_gates.log 2>&1; then \
	  cat $(SCAN_DIR)/vbw_slice_gates.log; echo "[scan_sim] the open clock gates passed"; exit 1; fi
	@grep "^chain \|FAIL" $(SCAN_DIR)/vbw_slice_gates.log
	@grep -q "captured bits differ" $(SCAN_DIR)/vbw_slice_gates.log && grep -q "^SCAN_SIM FAIL" $(SCAN_DIR)/vbw_slice_gates.log \
	  || { echo "[scan_sim] the open clock gates were not caught in capture"; exit 1; }
	@echo "[scan_sim] the open clock gates failed in capture as they should"

# Twenty cycles of steady shift with 0101 in every chain, dumped for shift power
scan_shift_vcd: scan_shift_vcd_slice scan_shift_vcd_top

scan_shift_vcd_slice:
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST))
	$(SCAN_SIM) $(SCAN_SLICE_RUN) --work $(SCAN_DIR)/vbw_slice --vcd $(SCAN_DIR)/vbw_slice_shift.vcd

scan_shift_vcd_top:
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST))
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST))
	$(SCAN_SIM) $(SCAN_TOP_RUN) --work $(SCAN_DIR)/vbw_top --vcd $(SCAN_DIR)/vbw_top_shift.vcd
