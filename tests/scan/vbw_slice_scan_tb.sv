// Scan harness of the slice netlist

`timescale 1ns / 1ps

module vbw_slice_scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 1 << 16;
  localparam realtime PERIOD = 5.0;

  logic              core_clk = 1'b0;
  logic              rst;
  logic              scan_en = 1'b1;
  logic              smp_credit;
  logic              tri_valid;
  logic [319:0]      tri_data;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              smp_valid;
  logic              tri_taken;
  logic [70:0]       smp_data;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];

  vbw_slice dut (
    .core_clk   (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .smp_credit (smp_credit),
    .smp_valid  (smp_valid),
    .tri_taken  (tri_taken),
    .tri_valid  (tri_valid),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_data   (smp_data),
    .tri_data   (tri_data)
  );

  `include "scan_probes.svh"

  // Sample each scan output before the edge that moves it, then apply the next scan input
  task automatic shift(input int first, input int cycles);
    for (int n = 0; n < cycles; n++) begin
      response[first + n] = scan_out;
      scan_in = stimulus[first + n];
      #(PERIOD / 4);
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 4);
    end
  endtask

  // Drop scan_en in a period without clock edges, pulse the clock once, and raise scan_en in the next
  task automatic capture(input int index, input int file);
    #(PERIOD / 2);
    scan_en = 1'b0;
    #(PERIOD / 2);
    write_probes(file, index);
    core_clk = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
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

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("captures=%s", captures)) begin
      $fatal(1, "scan_tb: +stimulus, +response, +cycles and +captures are required");
    end
    if ((captures.len() + 1) * cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: %0d shifts of %0d cycles exceed %0d", captures.len() + 1, cycles, MAX_CYCLES);
    end
    if (!$value$plusargs("rst=%h", rst) || !$value$plusargs("tri_valid=%h", tri_valid)
        || !$value$plusargs("smp_credit=%h", smp_credit) || !$value$plusargs("tri_data=%h", tri_data)) begin
      $fatal(1, "scan_tb: every functional input needs a value");
    end
    $readmemh(stimulus_file, stimulus);
    file = $fopen(response_file, "w");

    for (int segment = 0; segment <= captures.len(); segment++) begin
      $display("scan_tb: shift %0d of %0d, %0d cycles", segment + 1, captures.len() + 1, cycles);
      $fflush();
      shift(segment * cycles, cycles);
      if (segment < captures.len()) begin
        $display("scan_tb: capture %0d", segment + 1);
        $fflush();
        capture(segment, file);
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
