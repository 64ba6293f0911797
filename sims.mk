# Simulations beyond the bench
.PHONY: four_state four_state_fails bist_netlist bist_netlist_fails sims_force

SIMS_DIR := build/sims
SIM_TIMEOUT := 1800
BUILD_TIMEOUT := 3600

# Four-state reset of the whole RTL in Icarus
# Icarus leaves out the concurrent assertions of the RTL and keeps the immediate ones.
FOUR_STATE_BENCH := tests/four_state/vbw_four_state_tb.sv
ICARUS := iverilog -g2012 -gsupported-assertions -s vbw_four_state_tb

# Build and run one four-state simulation
# $(1) folder, $(2) options of prepare_rtl.py
define four_state_run
	@command -v iverilog > /dev/null && command -v vvp > /dev/null \
	  || { echo "[four_state] iverilog or vvp not found"; echo "FOUR_STATE FAIL"; exit 1; }
	@mkdir -p $(1)
	@echo "[four_state] preparing the sources in $(1)"
	@python3 tests/four_state/prepare_rtl.py --out $(1) $(2) $(FOUR_STATE_BENCH) > $(1)/prepare.log 2>&1 \
	  || { cat $(1)/prepare.log; echo "FOUR_STATE FAIL"; exit 1; }
	@echo "[four_state] compiling"
	@/usr/bin/time -f "%e" -o $(1)/compile.time $(ICARUS) -o $(1)/bench.vvp -c $(1)/sources.f > $(1)/compile.log 2>&1 \
	  || { tail -n 30 $(1)/compile.log; echo "FOUR_STATE FAIL"; exit 1; }
	@echo "[four_state] compiled in $$(cat $(1)/compile.time) s, running"
	@/usr/bin/time -f "%e" -o $(1)/run.time timeout $(SIM_TIMEOUT) vvp -n $(1)/bench.vvp > $(1)/run.log 2>&1; \
	  echo "[four_state] simulation ended with status $$? in $$(cat $(1)/run.time) s"
	@grep -v '\$$finish called' $(1)/run.log | tee $(1)/bench.log
	@last=$$(tail -n 1 $(1)/bench.log); \
	  if [ "$$last" = "FOUR_STATE FAIL" ]; then \
	    echo "FOUR_STATE FAIL" > $(1)/verdict; \
	  elif [ "$$last" != "FOUR_STATE PASS" ]; then \
	    echo "[four_state] the simulation gave no verdict"; echo "FOUR_STATE FAIL" | tee $(1)/verdict; \
	  elif grep -q "^ERROR: " $(1)/bench.log; then \
	    echo "[four_state] an assertion of the RTL failed"; echo "FOUR_STATE FAIL" | tee $(1)/verdict; \
	  else \
	    echo "FOUR_STATE PASS" > $(1)/verdict; \
	  fi
endef

four_state:
	$(call four_state_run,$(SIMS_DIR)/four_state,)
	@grep -qx "FOUR_STATE PASS" $(SIMS_DIR)/four_state/verdict

# The same check must fail when the frame-wait flop that closes tri_ready keeps no reset
four_state_fails:
	$(call four_state_run,$(SIMS_DIR)/four_state_fault,--fault frame_wait_reset)
	@grep -qx "FOUR_STATE FAIL" $(SIMS_DIR)/four_state_fault/verdict \
	  || { echo "[four_state_fails] FAILED, the fault was not reported"; exit 1; }
	@grep -q "^ERROR .*tri_ready is x" $(SIMS_DIR)/four_state_fault/run.log \
	  || { echo "[four_state_fails] FAILED, the check failed without an unknown tri_ready"; exit 1; }
	@echo "[four_state_fails] done, the unreset frame-wait flop left tri_ready unknown"

# BIST run of the bench on the gate-level netlists of the top and the slice
# Each level's final database once the flow has written it, else its placed one.
NETLIST_SLICE_ODB ?= $(firstword $(wildcard build/vbw_slice/6_final.odb) build/vbw_slice/3_place.odb)
NETLIST_TOP_ODB ?= $(firstword $(wildcard build/vbw_top/6_final.odb) build/vbw_top/3_place.odb)
NETLIST_SLICE_VIEWS ?= build/vbw_slice/views
NETLIST_DIR := $(SIMS_DIR)/netlist
SIMS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# Cell models from the typical Liberty of each flavor, whose functions are those of every corner
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LIBS = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT,\
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavor)_TT_nldm_2*.lib*)))
CELL_LEFS = $(foreach flavor,L R SL,$(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_*.lef))
CELL_MODELS := $(SIMS_DIR)/cells/asap7_cells.sv

# Bench on the netlists
# The bench's delays are computed at run time, which Verilator reports as possibly zero.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BIST_NETLIST_ARGS := +test=bist
BIST_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-ZERODLY \
  --build-jobs 4 --verilate-jobs 4 --top-module vbw_tb
NETLISTS := $(NETLIST_DIR)/vbw_slice.v $(NETLIST_DIR)/vbw_top.v
GATE_SOURCES = rtl/vbw_pkg.sv $(CELL_MODELS) $(NETLISTS)

# Write one level's netlist, replacing the last one only when it differs
# $(1) level, $(2) database, $(3) environment
define write_netlist
	@mkdir -p $(NETLIST_DIR)/logs
	@echo "[bist_netlist] writing the $(1) netlist from $(2)"
	@env LEVEL=$(1) BUILD_DIR=$(NETLIST_DIR)/$(1) NETLIST_ODB=$(2) NETLIST_OUT=$(NETLIST_DIR)/$(1).new.v $(3) \
	  $(SIMS_OPENROAD) scripts/sim_netlist.tcl > $(NETLIST_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(NETLIST_DIR)/logs/$(1).log; echo "BIST_NETLIST FAIL"; exit 1; }
	@cmp -s $(NETLIST_DIR)/$(1).new.v $(NETLIST_DIR)/$(1).v || mv $(NETLIST_DIR)/$(1).new.v $(NETLIST_DIR)/$(1).v
	@rm -f $(NETLIST_DIR)/$(1).new.v
endef

sims_force:

$(NETLIST_DIR)/vbw_slice.v: sims_force
	$(call write_netlist,vbw_slice,$(NETLIST_SLICE_ODB),)

$(NETLIST_DIR)/vbw_top.v: sims_force
	$(call write_netlist,vbw_top,$(NETLIST_TOP_ODB),SLICE_DIR=$(NETLIST_SLICE_VIEWS) ROUTE_VIEW_DIR=$(dir $(NETLIST_TOP_ODB))route_views)

$(CELL_MODELS): scripts/liberty_models.py $(NETLISTS)
	@mkdir -p $(@D)
	@echo "[bist_netlist] generating the cell models"
	@python3 scripts/liberty_models.py --out $@ $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --require ,$(NETLISTS)) \
	  $(CELL_LIBS) > $(@D)/liberty_models.log 2>&1 \
	  || { tail -n 20 $(@D)/liberty_models.log; rm -f $@; echo "BIST_NETLIST FAIL"; exit 1; }
	@grep -v "reading" $(@D)/liberty_models.log

# Build the bench on the netlists with one SRAM model
# $(1) folder, $(2) SRAM model
define bist_netlist_build
	@mkdir -p $(1)
	@echo "[bist_netlist] building the bench in $(1) with $(2)"
	@/usr/bin/time -f "%e" -o $(1)/build.time timeout $(BUILD_TIMEOUT) $(BIST_VERILATOR) -Mdir $(1)/obj -o bench \
	  $(GATE_SOURCES) $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "BIST_NETLIST FAIL"; exit 1; }
	@echo "[bist_netlist] built in $$(cat $(1)/build.time) s"
endef

# Run the bench's BIST test and give the verdict as the last line
# $(1) folder
define bist_netlist_run
	@echo "[bist_netlist] running $(BIST_NETLIST_ARGS) in $(1)"
	@/usr/bin/time -f "%e" -o $(1)/run.time timeout $(SIM_TIMEOUT) $(1)/obj/bench $(BIST_NETLIST_ARGS) > $(1)/run.log 2>&1; \
	  status=$$?; \
	  cat $(1)/run.log; \
	  echo "[bist_netlist] simulation ended with status $$status in $$(cat $(1)/run.time) s"; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1)/run.log; then \
	    echo "BIST_NETLIST PASS" | tee $(1)/verdict; \
	  else \
	    echo "BIST_NETLIST FAIL" | tee $(1)/verdict; \
	  fi
endef

$(SIMS_DIR)/bist_netlist/obj/bench: $(GATE_SOURCES) model/fakeregfile_32x46.sv $(BENCH_FILES) design.json
	$(call bist_netlist_build,$(SIMS_DIR)/bist_netlist,model/fakeregfile_32x46.sv)

bist_netlist: $(SIMS_DIR)/bist_netlist/obj/bench
	$(call bist_netlist_run,$(SIMS_DIR)/bist_netlist)
	@grep -qx "BIST_NETLIST PASS" $(SIMS_DIR)/bist_netlist/verdict

# The same run must fail with one stuck bit in the SRAM of bank 5
STUCK_SRAM := tests/cases/fakeregfile_32x46_stuck.sv

$(SIMS_DIR)/bist_netlist_fault/obj/bench: $(GATE_SOURCES) $(STUCK_SRAM) $(BENCH_FILES) design.json
	$(call bist_netlist_build,$(SIMS_DIR)/bist_netlist_fault,$(STUCK_SRAM))

bist_netlist_fails: $(SIMS_DIR)/bist_netlist_fault/obj/bench
	$(call bist_netlist_run,$(SIMS_DIR)/bist_netlist_fault)
	@grep -qx "BIST_NETLIST FAIL" $(SIMS_DIR)/bist_netlist_fault/verdict \
	  || { echo "[bist_netlist_fails] FAILED, the stuck bit passed"; exit 1; }
	@grep -q "bist_fail 00100000" $(SIMS_DIR)/bist_netlist_fault/run.log \
	  || { echo "[bist_netlist_fails] FAILED, the BIST did not flag bank 5 alone"; exit 1; }
	@echo "[bist_netlist_fails] done, the BIST flagged bank 5 and the bench failed"
