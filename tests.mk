# Tests and continuous integration
# Tests of both levels: design, bench and mutants by the sign-off command
.PHONY: ci test test-binning signoff_function early

test: signoff_function test-binning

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
