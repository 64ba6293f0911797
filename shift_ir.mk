# Static drop in scan shift
.PHONY: shift_ir shift_ir_slice shift_ir_fails

SHIFT_IR_DIR := build/shift_ir
SHIFT_ACTIVITY ?= vcd

# Latest database and shift VCD of a level, unless SHIFT_ODB_<level> or SHIFT_VCD_<level> names another
shift_odb = $(or $(SHIFT_ODB_$(1)),build/$(1)/6_final.odb)
shift_vcd = $(or $(SHIFT_VCD_$(1)),build/scan_sim/$(1)_shift.vcd)
# Sign-off's parasitics of the level (the script's default), unless SHIFT_SPEF_<level> names others
shift_spef = $(SHIFT_SPEF_$(1))

# Run the analysis of one level, print its progress and keep its exit status
# $(1) level, $(2) folder of the run, $(3) more settings, $(4) not empty to go on after a failure
define shift_ir_run
	@mkdir -p $(SHIFT_IR_DIR)/$(2)
	@echo "[$(1)] $(2): started"
	@start=$$SECONDS; \
	env LEVEL=$(1) BUILD_DIR=build/$(1) CORNER=typical CORNERS= SHIFT_IR_DIR=$(SHIFT_IR_DIR)/$(2) \
	  SHIFT_ODB=$(call shift_odb,$(1)) SHIFT_VCD=$(call shift_vcd,$(1)) SHIFT_SPEF=$(call shift_spef,$(1)) \
	  SHIFT_VCD_SCOPE='$(SHIFT_VCD_SCOPE_$(1))' \
	  SHIFT_ACTIVITY=$(SHIFT_ACTIVITY) $(3) \
	  $(OPENROAD) scripts/shift_ir.tcl 2>&1 | tee $(SHIFT_IR_DIR)/$(2)/shift_ir.log \
	  | grep --line-buffered -E '^(shift_ir:|SHIFT_IR|Error|\[ERROR)'; \
	status=$$?; \
	echo $$status > $(SHIFT_IR_DIR)/$(2)/shift_ir.status; \
	if [ $$status -ne 0 ] && ! grep -q '^SHIFT_IR' $(SHIFT_IR_DIR)/$(2)/shift_ir.log; then \
	  tail -n 20 $(SHIFT_IR_DIR)/$(2)/shift_ir.log; echo "SHIFT_IR FAIL"; fi; \
	echo "[$(1)] $(2): exit $$status after $$((SECONDS - start)) s, log $(SHIFT_IR_DIR)/$(2)/shift_ir.log"; \
	$(if $(4),true,exit $$status)
endef

# The level's drop against its limit; the top's run takes each slice's power from the slice's run
shift_ir: $(if $(filter vbw_top,$(LEVEL)),shift_ir_slice)
	$(call shift_ir_run,$(LEVEL),$(LEVEL))

# The slice's own verdict does not stop the top's run, which checks that the slice's run came to one
shift_ir_slice:
	$(call shift_ir_run,vbw_slice,vbw_slice,,go on)

# The run must fail at a limit of 0.01%, on estimated activity so that it needs no VCD, and without its VCD
SHIFT_FAILS_DIR := $(SHIFT_IR_DIR)/fails
shift_ir_fails:
	$(if $(filter vbw_top,$(LEVEL)),$(call shift_ir_run,vbw_slice,fails/vbw_slice,SHIFT_ACTIVITY=estimate,go on))
	$(call shift_ir_run,$(LEVEL),fails/$(LEVEL),SHIFT_ACTIVITY=estimate SHIFT_LIMIT_PCT=0.01,go on)
	@if [ "$$(cat $(SHIFT_FAILS_DIR)/$(LEVEL)/shift_ir.status)" = 0 ]; then \
	  echo "[$(LEVEL)] shift_ir_fails: FAILED, a limit of 0.01% passed"; exit 1; fi
	@grep -q "over the limit of 0.01%" $(SHIFT_FAILS_DIR)/$(LEVEL)/shift_ir.log \
	  && [ "$$(tail -n 1 $(SHIFT_FAILS_DIR)/$(LEVEL)/shift_ir.rpt)" = "SHIFT_IR FAIL" ] \
	  || { echo "[$(LEVEL)] shift_ir_fails: FAILED, the run at 0.01% stopped for another reason"; exit 1; }
	$(call shift_ir_run,$(LEVEL),fails/$(LEVEL).no_vcd,SHIFT_ACTIVITY=vcd SHIFT_VCD=$(SHIFT_FAILS_DIR)/$(LEVEL).no_vcd/absent.vcd,go on)
	@if [ "$$(cat $(SHIFT_FAILS_DIR)/$(LEVEL).no_vcd/shift_ir.status)" = 0 ]; then \
	  echo "[$(LEVEL)] shift_ir_fails: FAILED, a run without its VCD passed"; exit 1; fi
	@grep -q "^shift_ir: no shift VCD at" $(SHIFT_FAILS_DIR)/$(LEVEL).no_vcd/shift_ir.log \
	  && grep -q "^SHIFT_IR FAIL" $(SHIFT_FAILS_DIR)/$(LEVEL).no_vcd/shift_ir.log \
	  || { echo "[$(LEVEL)] shift_ir_fails: FAILED, the run without its VCD stopped for another reason"; exit 1; }
	@echo "[$(LEVEL)] shift_ir_fails: done, the limit of 0.01% and the missing VCD were both rejected"
