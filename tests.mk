# Tests and continuous integration
# Tests of both levels: design, bench and mutants by the sign-off command
.PHONY: ci test test-binning test-bist test-bist-fails bist_unit_run signoff_function early test-route-markers test-route-markers-fails \
  test-sram-view test-sram-view-fails

test: signoff_function test-binning test-bist test-bist-fails test-route-markers test-route-markers-fails test-sram-view \
  test-sram-view-fails

signoff_function:
	@mkdir -p build
	signoff run signoff/vbw_slice.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/vbw_top.toml --only lock,design,bench,mutants,coverage

# Binning unit test: latency, merges and the prefix pass from preloaded counts
BINNING_RTL := rtl/vbw_pkg.sv rtl/vbw_clock_gate.sv rtl/vbw_counter_ram.sv $(wildcard rtl/vbw_binning*.sv) model/fakeregfile_32x46.sv tb/sim_cells.sv

test-binning:
	@mkdir -p build/unit_binning
	@echo "[test-binning] building"
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-lint -Wno-style --build-jobs 4 \
	  --top-module tb_binning -Mdir build/unit_binning/obj -o tb_binning \
	  $(BINNING_RTL) tests/binning/vbw_binning_tb.sv > build/unit_binning/build.log 2>&1 \
	  || { tail -30 build/unit_binning/build.log; exit 1; }
	@echo "[test-binning] running"
	build/unit_binning/obj/tb_binning | tee build/unit_binning/run.log
	@grep -q "^PASS" build/unit_binning/run.log

# Early sign-off: constraints and taps on the placed slice and the synthesized top
early:
	signoff run signoff/vbw_slice.toml --early build/vbw_slice/3_place.odb
	signoff run signoff/vbw_top.toml --early build/vbw_top/1_synth.v

# The README's test command
ci: test ci_flow early

# BIST unit test: the March C- sequence's addresses and words, its length and its result, with stuck SRAM bits
BIST_RTL := rtl/vbw_pkg.sv rtl/vbw_sync.sv rtl/vbw_counter_ram.sv rtl/vbw_top_bist.sv model/fakeregfile_32x46.sv
BIST_UNIT_DIR := build/unit_bist

test-bist:
	@$(MAKE) --no-print-directory bist_unit_run BIST_UNIT_SOURCES="$(BIST_RTL)" BIST_UNIT_OUT=$(BIST_UNIT_DIR)/pass
	@grep -q "^PASS" $(BIST_UNIT_DIR)/pass/run.log

# The same test on a copy of the BIST whose even write data bits are inverted, the survivor of the top bench's
# mutant draw (the comparison inverts with them, so fault-free SRAMs still pass), which it must fail
test-bist-fails:
	@mkdir -p $(BIST_UNIT_DIR)/fault
	@sed -e 's/bist_write_data\[j\] <= j % 2 == 0 ? even_next : odd_next;/bist_write_data[j] <= j % 2 == 0 ? !even_next : odd_next;/' \
	  rtl/vbw_top_bist.sv > $(BIST_UNIT_DIR)/fault/vbw_top_bist.sv
	@if cmp -s rtl/vbw_top_bist.sv $(BIST_UNIT_DIR)/fault/vbw_top_bist.sv; then \
	  echo "[test-bist-fails] FAILED, the fault was not planted"; exit 1; fi
	@$(MAKE) --no-print-directory bist_unit_run BIST_UNIT_OUT=$(BIST_UNIT_DIR)/fault \
	  BIST_UNIT_SOURCES="$(filter-out rtl/vbw_top_bist.sv,$(BIST_RTL)) $(BIST_UNIT_DIR)/fault/vbw_top_bist.sv"
	@if grep -q "^PASS" $(BIST_UNIT_DIR)/fault/run.log; then \
	  echo "[test-bist-fails] FAILED, the inverted even bits passed"; exit 1; fi
	@grep -q "^FAIL" $(BIST_UNIT_DIR)/fault/run.log \
	  || { echo "[test-bist-fails] FAILED, no FAIL verdict"; exit 1; }
	@echo "[test-bist-fails] PASS: the inverted even write data bits fail the BIST unit test"

bist_unit_run:
	@mkdir -p $(BIST_UNIT_OUT)
	@echo "[test-bist] building in $(BIST_UNIT_OUT)"
	@verilator --binary --timing --assert --timescale 1ns/1ps -Wno-lint -Wno-style --build-jobs 4 \
	  --top-module tb_bist -Mdir $(BIST_UNIT_OUT)/obj -o tb_bist \
	  $(BIST_UNIT_SOURCES) tests/bist/vbw_bist_tb.sv > $(BIST_UNIT_OUT)/build.log 2>&1 \
	  || { tail -30 $(BIST_UNIT_OUT)/build.log; exit 1; }
	@echo "[test-bist] running"
	@$(BIST_UNIT_OUT)/obj/tb_bist > $(BIST_UNIT_OUT)/run.log 2>&1; status=$$?; cat $(BIST_UNIT_OUT)/run.log; \
	  grep -q "^PASS\|^FAIL" $(BIST_UNIT_OUT)/run.log || { echo "[test-bist] no verdict (status $$status)"; exit 1; }

# Route marker reader, by which the ECO reads the router's and the whole-die check's reports
ROUTE_UNIT_DIR := build/unit_route
test-route-markers:
	@mkdir -p $(ROUTE_UNIT_DIR)
	@rm -f $(ROUTE_UNIT_DIR)/missing.rpt
	tclsh tests/route/route_markers_test.tcl | tee $(ROUTE_UNIT_DIR)/run.log
	@grep -q "^PASS" $(ROUTE_UNIT_DIR)/run.log

# The same test on a copy of the reader that lets markers without a net pass, which it must fail
test-route-markers-fails:
	@mkdir -p $(ROUTE_UNIT_DIR)/fault
	@rm -f $(ROUTE_UNIT_DIR)/missing.rpt
	@sed -e 's/if {$$count \&\& !\[llength $$nets\]} {/if {0} {/' flow/common/checks.tcl > $(ROUTE_UNIT_DIR)/fault/checks.tcl
	@if cmp -s flow/common/checks.tcl $(ROUTE_UNIT_DIR)/fault/checks.tcl; then \
	  echo "[test-route-markers-fails] FAILED, the fault was not planted"; exit 1; fi
	@sed -e 's|^source flow/common/checks.tcl|source $(ROUTE_UNIT_DIR)/fault/checks.tcl|' tests/route/route_markers_test.tcl \
	  > $(ROUTE_UNIT_DIR)/fault/route_markers_test.tcl
	@if tclsh $(ROUTE_UNIT_DIR)/fault/route_markers_test.tcl > $(ROUTE_UNIT_DIR)/fault/run.log; then \
	  echo "[test-route-markers-fails] FAILED, the faulty reader passed"; exit 1; fi
	@grep -q "^FAIL" $(ROUTE_UNIT_DIR)/fault/run.log \
	  || { echo "[test-route-markers-fails] FAILED, no FAIL verdict"; exit 1; }
	@echo "[test-route-markers-fails] PASS: the reader that lets markers without a net pass fails the test"

# The counter SRAM's view without power: written from the kit's Liberty with every cell, pin and timing group, and no
# power group or leakage left (the script checks both, and fails on a file that it cannot judge)
test-sram-view: $(SRAM_VIEW)
	@if grep -Eq '(internal_power|leakage_power|switching_power)[[:space:]]*\(|(^|[^_[:alnum:]])cell_leakage_power[[:space:]]*:' $(SRAM_VIEW); then \
	  echo "[test-sram-view] FAILED, power left in $(SRAM_VIEW)"; exit 1; fi
	@grep -q 'timing()' $(SRAM_VIEW) || { echo "[test-sram-view] FAILED, no timing group in $(SRAM_VIEW)"; exit 1; }
	@echo "[test-sram-view] PASS: $(SRAM_VIEW) has timing and no power"

# The same script must refuse a Liberty file whose groups do not close, and write nothing
test-sram-view-fails:
	@mkdir -p build/unit_sram_view
	@rm -f build/unit_sram_view/unbalanced.lib
	@if $(PYTHON_EXE) scripts/liberty_without_power.py tests/cases/liberty_unbalanced.lib build/unit_sram_view/unbalanced.lib \
	  > build/unit_sram_view/unbalanced.log 2>&1; then \
	  echo "[test-sram-view-fails] FAILED, an unbalanced file passed"; exit 1; fi
	@grep -q "left open at the end of the file" build/unit_sram_view/unbalanced.log \
	  || { cat build/unit_sram_view/unbalanced.log; echo "[test-sram-view-fails] FAILED, not for the open group"; exit 1; }
	@test ! -e build/unit_sram_view/unbalanced.lib || { echo "[test-sram-view-fails] FAILED, a file was written"; exit 1; }
	@echo "[test-sram-view-fails] PASS: the unbalanced Liberty file was refused"
