// Four-state reset bench of vbw_top

`timescale 1ns / 1ps

module vbw_four_state_tb;
  import vbw_pkg::*;

  localparam real PERIOD_NS = 0.943;
  localparam int POWER_UP_EDGES = 4;
  localparam int RESET_EDGES = 8;
  localparam int READY_LIMIT = 100;
  localparam int LIST_LIMIT = 400;
  localparam int SETTLE_EDGES = 20;
  localparam int MAX_EDGES = 1000;
  localparam int ERROR_LIMIT = 20;

  // Edges after the first that samples core_rst_n low, by which the outputs must be known
  localparam int HANDSHAKE_KNOWN_EDGE = 2;
  localparam int STATUS_KNOWN_EDGE = HANDSHAKE_KNOWN_EDGE + 3;

  localparam int FULL_TILE_SAMPLES = 64;
  localparam int LANE_BASE_ENTRIES = 32;

  // Ports
  logic                          core_clk;
  logic                          core_rst_n;
  logic                          tri_valid;
  logic [PKT_WIDTH-1:0]          tri_data;
  logic                          tri_ready;
  logic [SLICES-1:0]             list_valid;
  logic [SLICES*ENTRY_WIDTH-1:0] list_data;
  logic [SLICES-1:0]             list_ready;
  logic                          test_mode;
  logic                          scan_en;
  logic                          scan_clk0;
  logic                          scan_clk1;
  logic                          scan_clk2;
  logic                          scan_clk3;
  logic [TOP_CHAINS-1:0]         scan_in;
  logic [TOP_CHAINS-1:0]         scan_out;
  logic                          bist_start;
  logic                          bist_done;
  logic [BANKS-1:0]              bist_fail;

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
    .scan_clk0  (scan_clk0),
    .scan_clk1  (scan_clk1),
    .scan_clk2  (scan_clk2),
    .scan_clk3  (scan_clk3),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Bench state
  int edge_count;
  int low_edges;
  int edge_number = -1;
  int errors;
  bit handshake_checked;
  bit status_checked;
  int sample_entries[SLICES];
  int base_entries[SLICES];
  bit frame_end_seen[SLICES];

  // Clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR edge %0d (edge %0d after reset): %s", edge_count, edge_number, message);
    end
  endfunction

  function automatic void finish_run();
    $display("four_state: %0d edges, %0d errors", edge_count, errors);
    if (errors == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  endfunction

  // Count the edges and open the checks as the reset reaches each output
  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      low_edges++;
      edge_number = -1;
    end else if (low_edges > 0) begin
      edge_number++;
    end
    if (low_edges >= HANDSHAKE_KNOWN_EDGE) begin
      handshake_checked = 1'b1;
    end
    if (low_edges >= STATUS_KNOWN_EDGE) begin
      status_checked = 1'b1;
    end
  end

  // Check the control outputs in mid-cycle
  // tri_ready and list_valid are transfer qualifiers, and bist_done and bist_fail are held status that nothing
  // qualifies, so all four must be known. list_data is data qualified by list_valid, and scan_out carries data
  // of the shift mode only.
  always @(negedge core_clk) begin
    if (handshake_checked) begin
      if ($isunknown(tri_ready)) begin
        fail($sformatf("tri_ready is %b", tri_ready));
      end
      if ($isunknown(list_valid)) begin
        fail($sformatf("list_valid is %b", list_valid));
      end
      for (int i = 0; i < SLICES; i++) begin
        if (list_valid[i] === 1'b1 && $isunknown(list_data[ENTRY_WIDTH*i+:ENTRY_WIDTH])) begin
          fail($sformatf("list_data of lane %0d is %h while list_valid is high", i,
                         list_data[ENTRY_WIDTH*i+:ENTRY_WIDTH]));
        end
      end
    end
    if (status_checked) begin
      if ($isunknown(bist_done)) begin
        fail($sformatf("bist_done is %b", bist_done));
      end
      if ($isunknown(bist_fail)) begin
        fail($sformatf("bist_fail is %b", bist_fail));
      end
    end
  end

  // Count the list entries of each lane
  always @(posedge core_clk) begin
    for (int i = 0; i < SLICES; i++) begin
      if (list_valid[i] === 1'b1 && list_ready[i] === 1'b1) begin
        case (list_data[ENTRY_WIDTH*i+ENTRY_KIND+:2])
          ENTRY_SAMPLE_KIND: begin
            sample_entries[i]++;
          end
          ENTRY_BASE_KIND: begin
            base_entries[i]++;
          end
          ENTRY_FRAME_END_KIND: begin
            frame_end_seen[i] = 1'b1;
          end
          default: begin
            fail($sformatf("lane %0d entry of kind %b", i, list_data[ENTRY_WIDTH*i+ENTRY_KIND+:2]));
          end
        endcase
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * MAX_EDGES);
    fail($sformatf("time-out after %0d edges", MAX_EDGES));
    finish_run();
  end

  function automatic logic [PKT_WIDTH-1:0] full_triangle(logic [TILE_BITS-1:0] tile_x, logic [TILE_BITS-1:0] tile_y,
                                                          logic [MATERIAL_BITS-1:0] material,
                                                          logic [ID_BITS-1:0] identifier,
                                                          logic [DEPTH_BITS-1:0] z0);
    logic [PKT_WIDTH-1:0] packet;
    packet = '0;
    packet[PKT_KIND+:2] = KIND_TRIANGLE;
    packet[PKT_ID+:ID_BITS] = identifier;
    packet[PKT_MATERIAL+:MATERIAL_BITS] = material;
    packet[PKT_TILE_X+:TILE_BITS] = tile_x;
    packet[PKT_TILE_Y+:TILE_BITS] = tile_y;
    packet[PKT_Z0+:DEPTH_BITS] = z0;
    return packet;
  endfunction

  function automatic logic [PKT_WIDTH-1:0] kind_packet(logic [1:0] kind);
    logic [PKT_WIDTH-1:0] packet;
    packet = '0;
    packet[PKT_KIND+:2] = kind;
    return packet;
  endfunction

  // Offer one packet until it is taken, with tri_data unknown while tri_valid is low
  // The port is sampled in mid-cycle, where tri_ready has settled for the next edge.
  task automatic send(string name, logic [PKT_WIDTH-1:0] packet);
    int waited;
    @(negedge core_clk);
    tri_valid = 1'b1;
    tri_data = packet;
    waited = 0;
    while (tri_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (tri_ready !== 1'b1) begin
      fail($sformatf("%s not taken in %0d edges", name, READY_LIMIT));
      finish_run();
    end
    @(negedge core_clk);
    tri_valid = 1'b0;
    tri_data = 'x;
    $display("four_state: %s taken at edge %0d after reset", name, edge_number);
  endtask

  task automatic show_outputs(string label);
    $display("four_state: %s: tri_ready %b list_valid %b bist_done %b bist_fail %b scan_out %h", label, tri_ready,
             list_valid, bist_done, bist_fail, scan_out);
  endtask

  initial begin
    int waited;
    bit all_ended;

    // Hold the test inputs at their functional values
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    list_ready = '1;
    tri_valid = 1'b0;
    tri_data = 'x;
    core_rst_n = 1'b1;

    // Run from power-up with every flop unknown
    $display("four_state: power-up with core_rst_n high for %0d edges", POWER_UP_EDGES);
    repeat (POWER_UP_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    show_outputs("before reset");

    // Apply the shortest reset
    core_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    show_outputs($sformatf("end of reset, %0d edges low", low_edges));

    // Check a few edges after the reset
    while (edge_number < 3) begin
      @(negedge core_clk);
    end
    show_outputs("edge 3 after reset");

    // Send one tile to slice 0 once the counters are clear, flush it and end the frame
    send("triangle", full_triangle(12'd0, 12'd0, 8'd5, 32'h0000_1234, 24'h000100));
    show_outputs("after the first packet");
    send("flush", kind_packet(KIND_FLUSH));
    send("frame end", kind_packet(KIND_FRAME_END));

    // Wait for the frame-end entry of every lane
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      all_ended = 1'b1;
      for (int i = 0; i < SLICES; i++) begin
        all_ended &= frame_end_seen[i];
      end
    end while (!all_ended && waited < LIST_LIMIT);
    if (!all_ended) begin
      fail($sformatf("no frame-end entry on every lane within %0d edges", LIST_LIMIT));
    end else begin
      $display("four_state: frame end listed on every lane at edge %0d after reset", edge_number);
    end
    repeat (SETTLE_EDGES) @(negedge core_clk);
    show_outputs("end of run");

    // Check the entries that the list_data check has seen
    for (int i = 0; i < SLICES; i++) begin
      $display("four_state: lane %0d: %0d sample, %0d base entries, frame end %0d", i, sample_entries[i],
               base_entries[i], frame_end_seen[i]);
      if (sample_entries[i] != (i == 0 ? FULL_TILE_SAMPLES : 0) || base_entries[i] != LANE_BASE_ENTRIES) begin
        fail($sformatf("lane %0d listed %0d sample and %0d base entries", i, sample_entries[i], base_entries[i]));
      end
    end
    finish_run();
  end

endmodule
