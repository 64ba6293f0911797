# Snohomish-VBW implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Level and folders
LEVEL ?= vbw_slice
BUILD_DIR ?= build/$(LEVEL)
RTL_DIR ?= rtl
export LEVEL BUILD_DIR RTL_DIR THREADS

# Tools, at a thread count fixed for each level and stage, since placement, routing and repair may change with it:
# four in synthesis and the slice's stages, eight in the top's
PYTHON_EXE ?= python3
LEVEL_THREADS_vbw_top := 8
THREADS := $(or $(LEVEL_THREADS_$(LEVEL)),4)
export YOSYS_MAX_THREADS := 4
YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# Detailed routing, whose result depends on the thread count, and the ECO passes that route run at a count of their
# own for each level: the slice's route at four threads had not converged after 2 h 10 min (slice-route-4)
ROUTE_THREADS_vbw_slice := 8
ROUTE_THREADS_vbw_top := 12
ROUTE_THREADS := $(or $(ROUTE_THREADS_$(LEVEL)),$(THREADS))
OPENROAD_ROUTE := env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# Inputs of every stage
SETTINGS := flow/common/settings.tcl flow/$(LEVEL)/settings.tcl
OPEN = flow/common/open.tcl flow/common/checks.tcl $(LEVEL_LIBS_$(LEVEL))
RTL := $(wildcard $(RTL_DIR)/*.sv)
SDC := $(filter-out %.views.sdc,$(wildcard constraints/$(LEVEL).*.sdc))
MODES := $(patsubst constraints/$(LEVEL).%.sdc,%,$(SDC))
# The modes' files and the port environment that they source
CONSTRAINTS := $(SDC) $(wildcard constraints/$(LEVEL).ports.tcl)
LEVEL_SCRIPTS := $(filter-out flow/$(LEVEL)/ir.tcl,$(wildcard flow/$(LEVEL)/*.tcl))

# Views of the blocks that a level places, which the slice flow writes
SLICE_DIR ?= build/vbw_slice/views
BLOCK_VIEWS_vbw_top := $(wildcard $(SLICE_DIR)/vbw_slice.lef $(SLICE_DIR)/vbw_slice_*.lib) $(BUILD_DIR)/route_views/vbw_slice.route.lef

# The counter SRAM's Liberty without power, which every session of the top reads: each SRAM counts a set power of its
# own (ram_power_mw in the top's settings, power.macro_mw in its sign-off), which both add to the view's power
SRAM_VIEW := build/macro_views/fakeregfile_32x46.lib
LEVEL_LIBS_vbw_top := $(SRAM_VIEW)

# A block's routing view: its abstract without obstructions, which the parent draws as its own blockages
# It stays out of the level's folder, since KLayout reads every LEF beside the DEF that it streams.
$(BUILD_DIR)/route_views/%.route.lef: $(SLICE_DIR)/%.lef flow/common/route_view.tcl
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/route_views
	$(call stage,route_view_$*,env BLOCK_LEF=$< ROUTE_LEF=$@ $(OPENROAD) flow/common/route_view.tcl)

# Run one stage: log, time and report failure
# $(1) stage name, $(2) command, $(3) folder of the log if not the level's
define stage
	@mkdir -p $(or $(3),$(BUILD_DIR)/logs) $(BUILD_DIR)/reports
	@echo "[$(LEVEL)] $(1): started"
	@/usr/bin/time -f "%e" -o $(or $(3),$(BUILD_DIR)/logs)/$(1).time $(2) > $(or $(3),$(BUILD_DIR)/logs)/$(1).log 2>&1 \
	  || { tail -n 30 $(or $(3),$(BUILD_DIR)/logs)/$(1).log; echo "[$(LEVEL)] $(1): FAILED, see $(or $(3),$(BUILD_DIR)/logs)/$(1).log"; exit 1; }
	@echo "[$(LEVEL)] $(1): done in $$(cat $(or $(3),$(BUILD_DIR)/logs)/$(1).time) s"
endef

.PHONY: all synth floorplan pdn place cts global_route route eco finish gds layout_image ir views check_floorplan check_floorplan_fails flow_ci ci_flow clean_level

all: place

# Flow stages
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.modes

$(BUILD_DIR)/1_synth.v: flow/common/synth.tcl $(SETTINGS) $(RTL) $(LEVEL_LIBS_$(LEVEL))
	$(call stage,1_synth,$(YOSYS) flow/common/synth.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/common/floorplan.tcl flow/common/scan_replace.tcl $(SETTINGS) $(OPEN) $(LEVEL_SCRIPTS) $(CONSTRAINTS) $(BLOCK_VIEWS_$(LEVEL))
	$(call stage,2_floorplan,$(OPENROAD) flow/common/floorplan.tcl)

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/common/pdn.tcl $(SETTINGS) $(OPEN) $(LEVEL_SCRIPTS) $(CONSTRAINTS)
	$(call stage,2_pdn,$(OPENROAD) flow/common/pdn.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_pdn.odb flow/common/place.tcl flow/common/scan_stitch.tcl $(SETTINGS) $(OPEN) $(LEVEL_SCRIPTS) $(CONSTRAINTS)
	$(call stage,3_place,$(OPENROAD) flow/common/place.tcl)

# Clock tree, with hold repaired at the slow and fast corners
cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/common/cts.tcl $(SETTINGS) $(OPEN) $(LEVEL_SCRIPTS) $(CONSTRAINTS)
	$(call stage,4_cts,env CORNERS="slow fast" $(OPENROAD) flow/common/cts.tcl)

# Global routing with timing repair, then filler and detailed routing
global_route: $(BUILD_DIR)/5_global_route.odb
# The level's steps on the routed clock wires run first, in a session of their own (4_cts_steps.odb)
$(BUILD_DIR)/5_global_route.odb: $(BUILD_DIR)/4_cts.odb flow/common/global_route.tcl $(SETTINGS) $(OPEN) $(LEVEL_SCRIPTS) $(CONSTRAINTS)
	$(call stage,5_global_route_steps,env CORNERS="slow fast" GRT_STEPS=1 $(OPENROAD) flow/common/global_route.tcl)
	$(call stage,5_global_route,env CORNERS="slow fast" $(OPENROAD) flow/common/global_route.tcl)

route: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_global_route.odb flow/common/detail_route.tcl $(SETTINGS) $(OPEN) $(CONSTRAINTS)
	$(call stage,5_route,env CORNERS="slow fast" $(OPENROAD_ROUTE) flow/common/detail_route.tcl)

# Last timing repairs on the routed database, with the touched nets routed again
# The top runs a third pass, of threshold voltage swaps and slew repeaters on the extraction of the second, and a fourth
# of its own steps and the repairs on the extraction of the third
ECO_FINAL_vbw_slice := 5_eco_2
ECO_FINAL_vbw_top := 5_eco_4
ECO_FINAL := $(ECO_FINAL_$(LEVEL))
export ECO_FINAL
eco: $(BUILD_DIR)/$(ECO_FINAL).odb
$(BUILD_DIR)/5_route.spef: $(BUILD_DIR)/5_route.odb flow/common/extract.tcl $(SETTINGS) $(OPEN)
	$(call stage,5_extract,env EXTRACT_STAGE=5_route $(OPENROAD) flow/common/extract.tcl)

# Whole-die check of a routed database's wires, in a session of its own, whose markers the ECO routes again with the
# router's own: the router's count at its end can miss a short
$(BUILD_DIR)/reports/%_check.rpt: $(BUILD_DIR)/%.odb flow/common/check_route.tcl $(SETTINGS) $(OPEN)
	$(call stage,$*_check,env CHECK_STAGE=$* $(OPENROAD) flow/common/check_route.tcl)

ECO_INPUTS := flow/common/eco.tcl flow/common/check_route.tcl $(SETTINGS) $(OPEN) $(LEVEL_SCRIPTS) $(CONSTRAINTS)
$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(BUILD_DIR)/reports/5_route_check.rpt $(ECO_INPUTS)
	$(call stage,5_eco,env CORNERS="slow fast" ECO_INPUT=5_route ECO_OUTPUT=5_eco $(OPENROAD_ROUTE) flow/common/eco.tcl)

# A second pass on the extraction of the first, since the first times its own new wires only by estimate
$(BUILD_DIR)/5_eco.spef: $(BUILD_DIR)/5_eco.odb flow/common/extract.tcl $(SETTINGS) $(OPEN)
	$(call stage,5_eco_extract,env EXTRACT_STAGE=5_eco $(OPENROAD) flow/common/extract.tcl)

$(BUILD_DIR)/5_eco_2.odb: $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef $(BUILD_DIR)/reports/5_eco_check.rpt $(ECO_INPUTS)
	$(call stage,5_eco_2,env CORNERS="slow fast" ECO_INPUT=5_eco ECO_OUTPUT=5_eco_2 $(OPENROAD_ROUTE) flow/common/eco.tcl)

$(BUILD_DIR)/5_eco_2.spef: $(BUILD_DIR)/5_eco_2.odb flow/common/extract.tcl $(SETTINGS) $(OPEN)
	$(call stage,5_eco_2_extract,env EXTRACT_STAGE=5_eco_2 $(OPENROAD) flow/common/extract.tcl)

$(BUILD_DIR)/5_eco_3.odb: $(BUILD_DIR)/5_eco_2.odb $(BUILD_DIR)/5_eco_2.spef $(BUILD_DIR)/reports/5_eco_2_check.rpt $(ECO_INPUTS) flow/common/eco_swap.tcl
	$(call stage,5_eco_3,env CORNERS="slow fast" ECO_INPUT=5_eco_2 ECO_OUTPUT=5_eco_3 $(OPENROAD_ROUTE) flow/common/eco.tcl)

$(BUILD_DIR)/5_eco_3.spef: $(BUILD_DIR)/5_eco_3.odb flow/common/extract.tcl $(SETTINGS) $(OPEN)
	$(call stage,5_eco_3_extract,env EXTRACT_STAGE=5_eco_3 $(OPENROAD) flow/common/extract.tcl)

$(BUILD_DIR)/5_eco_4.odb: $(BUILD_DIR)/5_eco_3.odb $(BUILD_DIR)/5_eco_3.spef $(BUILD_DIR)/reports/5_eco_3_check.rpt $(ECO_INPUTS)
	$(call stage,5_eco_4,env CORNERS="slow fast" ECO_INPUT=5_eco_3 ECO_OUTPUT=5_eco_4 $(OPENROAD_ROUTE) flow/common/eco.tcl)

# Final database, netlist and parasitics
finish: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/$(ECO_FINAL).odb flow/common/finish.tcl $(SETTINGS) $(OPEN) $(CONSTRAINTS)
	$(call stage,6_finish,env CORNERS="slow fast" $(OPENROAD) flow/common/finish.tcl)

# GDS: the routed DEF streamed with the cells' layouts and those of the level's blocks
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
BLOCK_GDS_vbw_top := build/vbw_slice/6_final.gds
BLOCK_LEFS_vbw_top := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(SLICE_DIR)/vbw_slice.lef
# The counter SRAM's kit view has no layout, so its cell stays empty in the stream.
GDS_ALLOW_EMPTY_vbw_top := fakeregfile_32x46
gds: $(BUILD_DIR)/6_final.gds
$(SRAM_VIEW): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib scripts/liberty_without_power.py
	$(PYTHON_EXE) scripts/liberty_without_power.py $< $@
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(BUILD_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef) \
	  $(abspath $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(BLOCK_LEFS_$(LEVEL))) \
	  --reference-dir $(abspath $(BUILD_DIR))
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt $(BLOCK_GDS_$(LEVEL))
	$(call stage,6_gds,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY_$(LEVEL))' klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS_$(LEVEL))" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# Layout picture of the level's GDS, routing layers only, for the documents
layout_image: $(BUILD_DIR)/6_final.gds scripts/gds_image.py
	GDS=$< IMAGE=doc/images/$(LEVEL)_routed.png LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp IMAGE_WIDTH=480 IMAGE_LAYERS="40 50 60" \
	  klayout -zz -r scripts/gds_image.py

# Constraints and timing of every mode on the placed design, apart from it so that a failure keeps the database
$(BUILD_DIR)/3_place.modes: $(BUILD_DIR)/3_place.odb flow/common/check_mode.tcl $(SETTINGS) $(OPEN) $(CONSTRAINTS)
	$(call stage,3_place_modes,bash -c 'for mode in $(MODES); do MODE=$$mode $(OPENROAD) flow/common/check_mode.tcl || exit 1; done')
	@touch $@

# Static drop of the placed design from its bumps
ir: $(BUILD_DIR)/3_place.odb flow/$(LEVEL)/ir.tcl
	$(call stage,ir,$(OPENROAD) flow/$(LEVEL)/ir.tcl)

# Abstract and timing views for the parent level, one session a corner
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_SOURCE ?= 6_final
CORNERS := slow fast typical
export VIEWS_DIR VIEWS_SOURCE
views: $(VIEWS_DIR)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)

$(VIEWS_DIR)/$(LEVEL).lef: $(BUILD_DIR)/$(VIEWS_SOURCE).odb flow/common/abstract.tcl $(SETTINGS) $(OPEN)
	$(call stage,views_lef,$(OPENROAD) flow/common/abstract.tcl,$(VIEWS_DIR)/logs)

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/$(VIEWS_SOURCE).odb flow/common/timing_model.tcl constraints/$(LEVEL).views.sdc $(SETTINGS) $(OPEN)
	$(call stage,views_$*,env CORNER=$* $(OPENROAD) flow/common/timing_model.tcl,$(VIEWS_DIR)/logs)

# Floorplan and scan rules on the placed design
check_floorplan: $(BUILD_DIR)/3_place.odb scripts/check_floorplan.tcl
	$(call stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

# The same rules must reject a pin side that the floorplan does not have
PIN_FAULT_vbw_slice := set pin_side south
PIN_FAULT_vbw_top := dict set pin_sides tri_* east
check_floorplan_fails: $(BUILD_DIR)/3_place.odb scripts/check_floorplan.tcl
	@echo "[$(LEVEL)] check_floorplan_fails: started"
	@mkdir -p $(BUILD_DIR)/logs
	@if CHECK_OVERRIDE='$(PIN_FAULT_$(LEVEL))' $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_fails.log 2>&1; then \
	  echo "[$(LEVEL)] check_floorplan_fails: FAILED, a wrong pin side passed"; exit 1; fi
	@grep -q "^FAIL pins" $(BUILD_DIR)/logs/check_floorplan_fails.log \
	  || { echo "[$(LEVEL)] check_floorplan_fails: FAILED, the pin check did not fail"; exit 1; }
	@grep -q "^CHECK_FLOORPLAN FAIL" $(BUILD_DIR)/logs/check_floorplan_fails.log \
	  || { echo "[$(LEVEL)] check_floorplan_fails: FAILED, no final verdict"; exit 1; }
	@echo "[$(LEVEL)] check_floorplan_fails: done, the wrong pin side was rejected"

# Flow part of CI: through placement, then the floorplan rules
flow_ci: place check_floorplan check_floorplan_fails

# Flow part of CI for both levels: the slice through placement and its floorplan rules, and the top's synthesis, whose
# netlist the early sign-off of the top reads
ci_flow:
	$(MAKE) flow_ci LEVEL=vbw_slice BUILD_DIR=build/vbw_slice
	$(MAKE) synth LEVEL=vbw_top BUILD_DIR=build/vbw_top

clean_level:
	rm -rf $(BUILD_DIR)

include tests.mk sims.mk reports.mk scan.mk shift_ir.mk signoff.mk

# Every session that reads the top's libraries, and every sign-off run of the top, reads the SRAM's view without power
ir views check_views check_views_fails layout_figures layout_figures_fails slvt_share slvt_share_fails shift_ir shift_ir_fails \
  flat_placed_inputs flat_reset flat_timing flat_timing_fails signoff_top signoff_function early: $(SRAM_VIEW)
