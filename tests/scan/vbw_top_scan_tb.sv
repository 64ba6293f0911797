// Scan harness of the top netlist

`timescale 1ns / 1ps

module vbw_top_scan_tb;

  localparam int CHAINS = 16;
  localparam int PHASES = 4;
  localparam int PHASE_CHAINS = CHAINS / PHASES;
  localparam int MAX_CYCLES = 1 << 16;
  localparam realtime PERIOD = 5.0;
  localparam realtime PHASE_STEP = PERIOD / PHASES;

  logic              core_clk = 1'b0;
  logic              core_rst_n;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [PHASES-1:0] scan_clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              tri_valid;
  logic [319:0]      tri_data;
  logic              tri_ready;
  logic [7:0]        list_ready;
  logic [7:0]        list_valid;
  logic [767:0]      list_data;
  logic              bist_start;
  logic              bist_done;
  logic [7:0]        bist_fail;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];

  vbw_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tri_valid  (tri_valid),
    .tri_data   (tri_data),
    .tri_ready  (tri_ready),
    .list_valid (list_valid),
    .list_data  (list_data),
    .list_ready (list_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk0  (scan_clock[0]),
    .scan_clk1  (scan_clock[1]),
    .scan_clk2  (scan_clock[2]),
    .scan_clk3  (scan_clock[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  `include "scan_probes.svh"

  // Shift the chains of one phase, sampling each scan output before the edge that moves it
  task automatic shift_phase(input int phase, input int first, input int cycles);
    int low;

    low = phase * PHASE_CHAINS;
    if (phase > 0) begin
      #(PHASE_STEP * phase);
    end
    for (int n = 0; n < cycles; n++) begin
      for (int j = low; j < low + PHASE_CHAINS; j++) begin
        response[first + n][j] = scan_out[j];
        scan_in[j] = stimulus[first + n][j];
      end
      #(PERIOD / 4);
      scan_clock[phase] = 1'b1;
      #(PERIOD / 2);
      scan_clock[phase] = 1'b0;
      #(PERIOD / 4);
    end
  endtask

  // Shift all four phases, each a quarter period after the one before
  task automatic shift(input int first, input int cycles);
    fork
      shift_phase(0, first, cycles);
      shift_phase(1, first, cycles);
      shift_phase(2, first, cycles);
      shift_phase(3, first, cycles);
    join
  endtask

  // Drop scan_en in a period without clock edges, pulse one phase with the others low, and raise scan_en in the next
  task automatic capture(input int phase, input int index, input int file);
    #(PERIOD / 2);
    scan_en = 1'b0;
    #(PERIOD / 2);
    write_probes(file, index);
    scan_clock[phase] = 1'b1;
    #(PERIOD / 2);
    scan_clock[phase] = 1'b0;
    #(PERIOD / 2);
    scan_en = 1'b1;
    #(PERIOD / 2);
  endtask

  initial begin
    string stimulus_file;
    string response_file;
    string captures;
    int    cycles;
    int    file;
    int    phase;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("captures=%s", captures)) begin
      $fatal(1, "scan_tb: +stimulus, +response, +cycles and +captures are required");
    end
    if ((captures.len() + 1) * cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: %0d shifts of %0d cycles exceed %0d", captures.len() + 1, cycles, MAX_CYCLES);
    end
    if (!$value$plusargs("core_rst_n=%h", core_rst_n) || !$value$plusargs("tri_valid=%h", tri_valid)
        || !$value$plusargs("tri_data=%h", tri_data) || !$value$plusargs("list_ready=%h", list_ready)
        || !$value$plusargs("bist_start=%h", bist_start)) begin
      $fatal(1, "scan_tb: every functional input needs a value");
    end
    $readmemh(stimulus_file, stimulus);
    file = $fopen(response_file, "w");

    for (int segment = 0; segment <= captures.len(); segment++) begin
      $display("scan_tb: shift %0d of %0d, %0d cycles", segment + 1, captures.len() + 1, cycles);
      $fflush();
      shift(segment * cycles, cycles);
      if (segment < captures.len()) begin
        phase = captures.getc(segment) - "0";
        if (phase < 0 || phase >= PHASES) begin
          $fatal(1, "scan_tb: no phase %0d", phase);
        end
        $display("scan_tb: capture %0d on scan_clk%0d", segment + 1, phase);
        $fflush();
        capture(phase, segment, file);
      end
    end

    for (int t = 0; t < (captures.len() + 1) * cycles; t++) begin
      $fwrite(file, "%h\n", response[t]);
    end
    $fclose(file);
    $display("scan_tb: done at %0t", $time);
    $fflush();
    $finish;
  end

`ifdef SCAN_VCD
  // Dump from the given cycle to the end of the run
  initial begin
    string vcd_file;
    int    vcd_first;

    if ($value$plusargs("vcd=%s", vcd_file) && $value$plusargs("vcd_first=%d", vcd_first)) begin
      #(PERIOD * vcd_first);
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
  end
`endif

endmodule
