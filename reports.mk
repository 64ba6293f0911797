# Sign-off reports

LEVEL ?= vbw_slice
BUILD_DIR ?= build/$(LEVEL)
REPORTS_DIR := build/reports_own
REPORT_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
REPORT_STA := sta -no_init -no_splash -threads 4 -exit
REPORT_CORNERS := slow fast
LEVEL_REPORTS := $(REPORTS_DIR)/$(LEVEL)

.PHONY: slvt_share slvt_share_fails layout_figures layout_figures_fails flat_timing flat_timing_fails flat_placed_inputs flat_reset

# SLVT share of a database, tap, fill and decap apart
# SLVT_ODB points at 3_place.odb or 4_cts.odb while no final database exists.
SLVT_ODB ?= $(BUILD_DIR)/6_final.odb

slvt_share:
	@mkdir -p $(LEVEL_REPORTS)
	@echo "[$(LEVEL)] slvt_share: reading $(SLVT_ODB)"
	@LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) SLVT_ODB=$(SLVT_ODB) REPORT_DIR=$(LEVEL_REPORTS) \
	  $(REPORT_OPENROAD) scripts/slvt_share.tcl > $(LEVEL_REPORTS)/slvt_share.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(LEVEL_REPORTS)/slvt_share.log; exit $$status

# The share check must reject a database with a third of its cells swapped to SLVT
SLVT_FAULT_SOURCE ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/3_place.odb))
SLVT_FAULT_DIR := $(LEVEL_REPORTS)/fault

slvt_share_fails:
	@test -n "$(SLVT_FAULT_SOURCE)" || { echo "[$(LEVEL)] slvt_share_fails: FAILED, no database to forge from"; exit 1; }
	@mkdir -p $(SLVT_FAULT_DIR)
	@echo "[$(LEVEL)] slvt_share_fails: forging $(SLVT_FAULT_DIR)/forged_slvt.odb from $(SLVT_FAULT_SOURCE)"
	@FORGE_SOURCE=$(SLVT_FAULT_SOURCE) FORGE_TARGET=$(SLVT_FAULT_DIR)/forged_slvt.odb \
	  $(REPORT_OPENROAD) tests/cases/forge_slvt.tcl > $(SLVT_FAULT_DIR)/forge_slvt.log 2>&1 \
	  || { grep -v 1212 $(SLVT_FAULT_DIR)/forge_slvt.log | tail -20; echo "[$(LEVEL)] slvt_share_fails: FAILED, the forgery did not run"; exit 1; }
	@grep "^forge_slvt: swapped" $(SLVT_FAULT_DIR)/forge_slvt.log
	@if LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) SLVT_ODB=$(SLVT_FAULT_DIR)/forged_slvt.odb REPORT_DIR=$(SLVT_FAULT_DIR) \
	  $(REPORT_OPENROAD) scripts/slvt_share.tcl > $(SLVT_FAULT_DIR)/slvt_share.log 2>&1; then \
	  echo "[$(LEVEL)] slvt_share_fails: FAILED, the forged database passed"; exit 1; fi
	@grep "^SLVT_SHARE FAIL" $(SLVT_FAULT_DIR)/slvt_share.log \
	  || { echo "[$(LEVEL)] slvt_share_fails: FAILED, no SLVT_SHARE FAIL verdict"; exit 1; }
	@echo "[$(LEVEL)] slvt_share_fails: done, the forged database was rejected"

# Utilization, cell area, insertion delay and skew, one corner a session
# LAYOUT_ODB points at 4_cts.odb before routing; LAYOUT_PRE_TREE=1 lets 3_place.odb through without a clock tree, and
# LAYOUT_SPEF replaces the placement estimate by extracted parasitics; in its path %C stands for the corner (slow) and
# %K for the kit's name of it (SS), as in build/signoff/LEVEL/parasitics/%K.spef.
LAYOUT_ODB ?= $(BUILD_DIR)/6_final.odb
LAYOUT_SPEF ?=
LAYOUT_PRE_TREE ?=
LAYOUT_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF='$(LAYOUT_SPEF)' LAYOUT_PRE_TREE=$(LAYOUT_PRE_TREE)

layout_figures:
	@mkdir -p $(LEVEL_REPORTS)
	@rm -f $(LEVEL_REPORTS)/layout_area_*.txt $(LEVEL_REPORTS)/layout_clocks_*.txt $(LEVEL_REPORTS)/layout_figures.txt
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
	  echo "[$(LEVEL)] layout_figures: $$corner corner of $(LAYOUT_ODB)"; \
	  start=$$(date +%s); \
	  $(LAYOUT_ENV) CORNER=$$corner REPORT_DIR=$(LEVEL_REPORTS) $(REPORT_OPENROAD) scripts/layout_figures.tcl \
	    > $(LEVEL_REPORTS)/layout_figures_$$corner.log 2>&1 || status=1; \
	  echo "[$(LEVEL)] layout_figures: $$corner corner done in $$(( $$(date +%s) - start )) s"; \
	done; \
	for part in area_$(firstword $(REPORT_CORNERS)) $(foreach corner,$(REPORT_CORNERS),clocks_$(corner)); do \
	  if [ -f $(LEVEL_REPORTS)/layout_$$part.txt ]; then cat $(LEVEL_REPORTS)/layout_$$part.txt; \
	  else echo "FAIL $$part: no report, see $(LEVEL_REPORTS)/layout_figures_*.log"; status=1; fi; \
	  echo; \
	done > $(LEVEL_REPORTS)/layout_figures.txt; \
	if [ $$status -eq 0 ]; then echo "LAYOUT_FIGURES PASS" >> $(LEVEL_REPORTS)/layout_figures.txt; \
	else echo "LAYOUT_FIGURES FAIL" >> $(LEVEL_REPORTS)/layout_figures.txt; fi; \
	cat $(LEVEL_REPORTS)/layout_figures.txt; \
	exit $$status

# The figures must fail on a database without a clock tree, and on clock goals that no tree meets
LAYOUT_FAULT_ODB ?= $(BUILD_DIR)/3_place.odb
LAYOUT_FAULT_DIR := $(LEVEL_REPORTS)/fault

layout_figures_fails:
	@mkdir -p $(LAYOUT_FAULT_DIR)
	@echo "[$(LEVEL)] layout_figures_fails: $(LAYOUT_FAULT_ODB) without a clock tree"
	@if LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) LAYOUT_ODB=$(LAYOUT_FAULT_ODB) CORNER=slow REPORT_DIR=$(LAYOUT_FAULT_DIR) \
	  $(REPORT_OPENROAD) scripts/layout_figures.tcl > $(LAYOUT_FAULT_DIR)/no_tree.log 2>&1; then \
	  echo "[$(LEVEL)] layout_figures_fails: FAILED, a database without a tree passed"; exit 1; fi
	@grep "^FAIL clock_tree" $(LAYOUT_FAULT_DIR)/no_tree.log \
	  || { grep -v 1212 $(LAYOUT_FAULT_DIR)/no_tree.log | tail -20; echo "[$(LEVEL)] layout_figures_fails: FAILED, no clock_tree failure"; exit 1; }
	@echo "[$(LEVEL)] layout_figures_fails: tests/cases/tight_clock_goals.toml as the limits file"
	@if LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) LAYOUT_ODB=$(LAYOUT_FAULT_ODB) LAYOUT_PRE_TREE=1 CORNER=slow \
	  LAYOUT_LIMITS=tests/cases/tight_clock_goals.toml REPORT_DIR=$(LAYOUT_FAULT_DIR) \
	  $(REPORT_OPENROAD) scripts/layout_figures.tcl > $(LAYOUT_FAULT_DIR)/tight_goals.log 2>&1; then \
	  echo "[$(LEVEL)] layout_figures_fails: FAILED, clock goals of 1 ps passed"; exit 1; fi
	@grep "^FAIL clock_skew_ns" $(LAYOUT_FAULT_DIR)/tight_goals.log \
	  || { grep -v 1212 $(LAYOUT_FAULT_DIR)/tight_goals.log | tail -20; echo "[$(LEVEL)] layout_figures_fails: FAILED, no skew failure"; exit 1; }
	@echo "[$(LEVEL)] layout_figures_fails: done, both faults were rejected"

# Flat timing of the top with the slices' gates, every mode at both corners, one session each
# The inputs are the sign-off command's outputs of both levels. FLAT_SOURCE=placed writes netlists and estimated
# parasitics from both placed databases instead, and times them with ideal clocks, since neither has a tree.
FLAT_SOURCE ?= signoff
FLAT_MODES := $(patsubst constraints/vbw_top.%.sdc,%,$(filter-out %.views.sdc,$(wildcard constraints/vbw_top.*.sdc)))
ifeq ($(FLAT_SOURCE),placed)
FLAT_SLICE_OUT ?= $(REPORTS_DIR)/flat_placed/vbw_slice
FLAT_TOP_OUT ?= $(REPORTS_DIR)/flat_placed/vbw_top
FLAT_CLOCKS ?= ideal
FLAT_DIR ?= $(REPORTS_DIR)/flat_timing_placed
FLAT_INPUTS := flat_placed_inputs
else
FLAT_SLICE_OUT ?= build/signoff/vbw_slice
FLAT_TOP_OUT ?= build/signoff/vbw_top
FLAT_CLOCKS ?= propagated
FLAT_DIR ?= $(REPORTS_DIR)/flat_timing
FLAT_INPUTS :=
endif
FLAT_PARASITICS ?= spef
FLAT_BOUNDARY ?= 1
FLAT_ENV = LEVEL=vbw_top BUILD_DIR=build/vbw_top FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_BOUNDARY=$(FLAT_BOUNDARY)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(REPORT_CORNERS),flat_session.$(mode).$(corner)))

flat_placed_inputs:
	@for level in vbw_slice vbw_top; do \
	  for corner in $(REPORT_CORNERS); do \
	    echo "[flat_timing] placed inputs: $$level, $$corner corner"; \
	    mkdir -p $(REPORTS_DIR)/flat_placed/$$level; \
	    LEVEL=$$level BUILD_DIR=build/$$level CORNER=$$corner FLAT_OUT=$(REPORTS_DIR)/flat_placed/$$level \
	      $(REPORT_OPENROAD) scripts/flat_placed_inputs.tcl > $(REPORTS_DIR)/flat_placed/$$level/$$corner.log 2>&1 \
	      || { grep -v 1212 $(REPORTS_DIR)/flat_placed/$$level/$$corner.log | tail -20; echo "[flat_timing] placed inputs: FAILED"; exit 1; }; \
	  done; \
	done

flat_reset:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.summary $(FLAT_DIR)/*.status $(FLAT_DIR)/flat_timing.txt

# Each session records its exit status, so that every mode and corner runs before the verdict
$(FLAT_SESSIONS): flat_reset $(FLAT_INPUTS)
	@echo "[flat_timing] $(word 2,$(subst ., ,$@)) mode, $(word 3,$(subst ., ,$@)) corner: started"
	@start=$$(date +%s); \
	$(FLAT_ENV) FLAT_MODE=$(word 2,$(subst ., ,$@)) CORNER=$(word 3,$(subst ., ,$@)) FLAT_DIR=$(FLAT_DIR) \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$(word 2,$(subst ., ,$@))_$(word 3,$(subst ., ,$@)).log 2>&1; \
	echo $$? > $(FLAT_DIR)/$(word 2,$(subst ., ,$@))_$(word 3,$(subst ., ,$@)).status; \
	echo "[flat_timing] $(word 2,$(subst ., ,$@)) mode, $(word 3,$(subst ., ,$@)) corner: done in $$(( $$(date +%s) - start )) s"

flat_timing: $(FLAT_SESSIONS)
	@status=0; \
	{ echo "Flat timing of vbw_top from $(FLAT_TOP_OUT) and $(FLAT_SLICE_OUT), parasitics $(FLAT_PARASITICS), clocks $(FLAT_CLOCKS)"; \
	  printf "%-8s %-6s %10s %12s %10s %12s  %s\n" mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps verdict; \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(REPORT_CORNERS); do \
	      if [ "$$(cat $(FLAT_DIR)/$${mode}_$$corner.status 2>/dev/null)" != 0 ]; then status=1; fi; \
	      if [ -s $(FLAT_DIR)/$${mode}_$$corner.summary ]; then cat $(FLAT_DIR)/$${mode}_$$corner.summary; \
	      else printf "%-8s %-6s %10s %12s %10s %12s  %s\n" $$mode $$corner - - - - "FAIL: no result, see $(FLAT_DIR)/$${mode}_$$corner.log"; \
	      fi; \
	    done; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "FLAT_TIMING PASS"; else echo "FLAT_TIMING FAIL"; fi; \
	} > $(FLAT_DIR)/flat_timing.txt; \
	cat $(FLAT_DIR)/flat_timing.txt; \
	echo "[flat_timing] sessions' reports: $(FLAT_DIR)/MODE_CORNER.txt"; \
	exit $$status

# Flat timing must fail on a missing SPEF, on a SPEF cut after its first net, and on negative slack
FLAT_FAULT_DIR := $(REPORTS_DIR)/flat_timing_fault

flat_timing_fails: $(FLAT_INPUTS)
	@for file in $(FLAT_SLICE_OUT)/layout/final.v $(FLAT_TOP_OUT)/layout/final.v $(FLAT_SLICE_OUT)/parasitics/SS.spef $(FLAT_TOP_OUT)/parasitics/SS.spef; do \
	  test -f $$file || { echo "[flat_timing_fails] FAILED, $$file is missing, so no fault can be planted beside it"; exit 1; }; \
	done
	@rm -rf $(FLAT_FAULT_DIR)
	@mkdir -p $(FLAT_FAULT_DIR)/no_spef/layout $(FLAT_FAULT_DIR)/cut_spef/layout $(FLAT_FAULT_DIR)/cut_spef/parasitics
	@ln -s $(abspath $(FLAT_TOP_OUT)/layout/final.v) $(FLAT_FAULT_DIR)/no_spef/layout/final.v
	@ln -s $(abspath $(FLAT_SLICE_OUT)/layout/final.v) $(FLAT_FAULT_DIR)/cut_spef/layout/final.v
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_SLICE_OUT)/parasitics/SS.spef > $(FLAT_FAULT_DIR)/cut_spef/parasitics/SS.spef
	@echo "[flat_timing_fails] the top's SPEF missing"
	@if $(FLAT_ENV) FLAT_TOP_OUT=$(FLAT_FAULT_DIR)/no_spef FLAT_MODE=func CORNER=slow FLAT_DIR=$(FLAT_FAULT_DIR)/no_spef \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(FLAT_FAULT_DIR)/no_spef.log 2>&1; then \
	  echo "[flat_timing_fails] FAILED, a missing SPEF passed"; exit 1; fi
	@grep "^FLAT_TIMING func slow FAIL: .*inputs missing" $(FLAT_FAULT_DIR)/no_spef.log \
	  || { grep -v 1212 $(FLAT_FAULT_DIR)/no_spef.log | tail -20; echo "[flat_timing_fails] FAILED, no missing-input verdict"; exit 1; }
	@echo "[flat_timing_fails] the slice's SPEF cut after its first net"
	@if $(FLAT_ENV) FLAT_SLICE_OUT=$(FLAT_FAULT_DIR)/cut_spef FLAT_MODE=func CORNER=slow FLAT_DIR=$(FLAT_FAULT_DIR)/cut_spef \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(FLAT_FAULT_DIR)/cut_spef.log 2>&1; then \
	  echo "[flat_timing_fails] FAILED, a SPEF with one net passed"; exit 1; fi
	@grep "^FLAT_TIMING func slow FAIL: .*unannotated" $(FLAT_FAULT_DIR)/cut_spef.log \
	  || { grep -v 1212 $(FLAT_FAULT_DIR)/cut_spef.log | tail -20; echo "[flat_timing_fails] FAILED, no annotation verdict"; exit 1; }
	@echo "[flat_timing_fails] setup squeezed by tests/cases/flat_setup_squeeze.sdc"
	@if $(FLAT_ENV) FLAT_EXTRA_SDC=tests/cases/flat_setup_squeeze.sdc FLAT_MODE=func CORNER=slow FLAT_DIR=$(FLAT_FAULT_DIR)/squeeze \
	  $(REPORT_STA) scripts/flat_timing.tcl > $(FLAT_FAULT_DIR)/squeeze.log 2>&1; then \
	  echo "[flat_timing_fails] FAILED, negative setup slack passed"; exit 1; fi
	@grep "^FLAT_TIMING func slow FAIL: .*setup slack -" $(FLAT_FAULT_DIR)/squeeze.log \
	  || { grep -v 1212 $(FLAT_FAULT_DIR)/squeeze.log | tail -20; echo "[flat_timing_fails] FAILED, no setup verdict"; exit 1; }
	@echo "[flat_timing_fails] done, all three faults were rejected"

# The level's abstract and Liberty views read back against the database that they were written from (VIEWS_SOURCE):
# the same ports in each, and the same worst slack from each input group and to each output group within 10 ps, one
# corner a session for each side
VIEWS_CHECK_DIR ?= $(LEVEL_REPORTS)/views_check
VIEWS_CHECK_CORNERS := slow fast typical
.PHONY: check_views check_views_fails

check_views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  for side in netlist view; do \
	    echo "[$(LEVEL)] check_views: $$side, $$corner corner"; \
	    tool="$(REPORT_OPENROAD)"; [ $$side = view ] && tool="$(REPORT_STA)"; \
	    LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) CORNER=$$corner VIEW_SIDE=$$side VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	      $$tool scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/$${side}_$$corner.log 2>&1 || status=1; \
	    grep "^VIEWS" $(VIEWS_CHECK_DIR)/$${side}_$$corner.log \
	      || { tail -20 $(VIEWS_CHECK_DIR)/$${side}_$$corner.log; echo "[$(LEVEL)] check_views: no verdict"; status=1; }; \
	  done; \
	  cat $(VIEWS_CHECK_DIR)/views_$$corner.txt 2>/dev/null; \
	done; \
	if [ $$status -eq 0 ]; then echo "CHECK_VIEWS PASS"; else echo "CHECK_VIEWS FAIL"; fi; \
	exit $$status

# The read-back must reject an abstract that lost a pin
VIEWS_FAULT_DIR := $(LEVEL_REPORTS)/views_fault

check_views_fails:
	@rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)/views
	@cp $(BUILD_DIR)/views/$(LEVEL)_slow.lib $(VIEWS_FAULT_DIR)/views/
	@awk '/^  PIN / && !done { skip = 1; done = 1 } !skip { print } skip && /^  END / { skip = 0 }' \
	  $(BUILD_DIR)/views/$(LEVEL).lef > $(VIEWS_FAULT_DIR)/views/$(LEVEL).lef
	@echo "[$(LEVEL)] check_views_fails: the abstract without its first pin"
	@LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) CORNER=slow VIEW_SIDE=netlist VIEWS_CHECK_DIR=$(VIEWS_FAULT_DIR) \
	  $(REPORT_OPENROAD) scripts/check_views.tcl > $(VIEWS_FAULT_DIR)/netlist_slow.log 2>&1 \
	  || { tail -20 $(VIEWS_FAULT_DIR)/netlist_slow.log; echo "[$(LEVEL)] check_views_fails: FAILED, the netlist side did not run"; exit 1; }
	@if LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) CORNER=slow VIEW_SIDE=view VIEWS_DIR=$(VIEWS_FAULT_DIR)/views \
	  VIEWS_CHECK_DIR=$(VIEWS_FAULT_DIR) $(REPORT_STA) scripts/check_views.tcl > $(VIEWS_FAULT_DIR)/view_slow.log 2>&1; then \
	  echo "[$(LEVEL)] check_views_fails: FAILED, the abstract without a pin passed"; exit 1; fi
	@grep "^VIEWS view slow FAIL: abstract pins differ" $(VIEWS_FAULT_DIR)/view_slow.log \
	  || { tail -20 $(VIEWS_FAULT_DIR)/view_slow.log; echo "[$(LEVEL)] check_views_fails: FAILED, no pin failure"; exit 1; }
	@echo "[$(LEVEL)] check_views_fails: done, the abstract without a pin was rejected"
