// Snohomish-VBW top-level testbench

`timescale 1ns / 1ps

module vbw_tb;
  import vbw_pkg::*;
  import vbw_model_pkg::*;
  import vbw_tb_packets_pkg::*;

  // First edge with a packet transfer after a reset, counted from the first edge that samples core_rst_n high
  localparam int RESET_READY_EDGE = 38;

  // Cycles from the start of the BIST to the edge at which bist_done rises
  localparam int BIST_CYCLES = 768;

  // Edges from the rise of bist_done to the first packet transfer
  localparam int BIST_READY_EDGES = 37;

  // Record credits of a slice, reported only, because no check may depend on them
  localparam int RECEIVE_DEPTH = 8;

  // Allow tri_ready to fall this many edges before a BIST that an idle unit starts
  localparam int BIST_EARLY_READY = 2;

  localparam int STALL_LIMIT = 4000;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_MIN_EDGES = 8;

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

  // Run settings
  vbw_model model;
  string test_name;
  int seed;
  real period_ns;
  longint max_cycles;
  bit trace;

  // Bench state
  longint cycle;
  int errors;
  packet_t send_queue[$];
  bit send_measured[$];
  bit offering;
  int offer_percent;
  int ready_percent[SLICES];
  logic [SLICES-1:0] hold_low;

  // Reset tracking
  int low_edges;
  int edge_number;
  int first_ready_edge;
  int first_transfer_edge;
  int resets_seen;

  // Statistics
  longint packets_accepted;
  longint triangles_accepted;
  longint entries_seen[SLICES];
  longint last_progress;
  longint frame_end_accept_cycle;
  bit     frame_end_open;
  int     frame_end_entries;
  longint last_frame_end_entry_cycle;
  logic [1:0] last_packet_kind;

  // Stamp rate window
  longint measure_cycles;
  longint measure_triangles;

  // Peak load window
  bit peak_window;
  longint peak_cycles;
  longint peak_entries;
  longint peak_full_lane_cycles;

  // Lane logs and rate check
  bit log_enable;
  logic [ENTRY_WIDTH-1:0] log_words[SLICES][$];
  longint log_cycles[SLICES][$];
  bit rate_check;
  longint last_sample_cycle[SLICES];
  logic [2*TILE_BITS-1:0] last_sample_tile[SLICES];

  // Hold check
  bit hold_pending[SLICES];
  logic [ENTRY_WIDTH-1:0] held_word[SLICES];

  // BIST tracking
  bit bist_done_seen;
  bit bist_done_before;
  bit bist_expected_running;
  bit tri_ready_before;
  longint ready_fall_edge;
  longint ready_rise_edge;
  longint bist_start_edge;
  longint bist_done_edge;
  bit idle;

  // Clock
  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  function automatic logic [ENTRY_WIDTH-1:0] lane_word(int lane);
    return list_data[ENTRY_WIDTH*lane+:ENTRY_WIDTH];
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    int pending;
    pending = (model == null) ? 0 : model.pending_total();
    if (model != null) begin
      $display("summary: %0d cycles, %0d resets, %0d packets, %0d triangles, %0d entries checked, %0d pending, %0d errors",
               cycle, resets_seen, packets_accepted, triangles_accepted, model.entries_checked, pending, errors);
      $display("entries per lane: %0d %0d %0d %0d %0d %0d %0d %0d", entries_seen[0], entries_seen[1], entries_seen[2],
               entries_seen[3], entries_seen[4], entries_seen[5], entries_seen[6], entries_seen[7]);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Monitor every port at the rising edge
  always @(posedge core_clk) begin
    logic [ENTRY_WIDTH-1:0] word;
    string message;
    bit measured;
    int lanes_taken;
    cycle++;
    lanes_taken = 0;

    // Track the reset
    if (!core_rst_n) begin
      low_edges++;
      edge_number = -1;
      last_progress = cycle;
    end else begin
      low_edges = 0;
      edge_number++;
    end

    // Check the ports in and after reset
    if (low_edges >= 3) begin
      if (tri_ready) begin
        fail($sformatf("tri_ready high at the edge that samples core_rst_n low for the %0d. time (tri_valid %b)",
                       low_edges, tri_valid));
      end
      if (list_valid != '0) begin
        fail($sformatf("list_valid %b at the edge that samples core_rst_n low for the %0d. time (list_ready %b)",
                       list_valid, low_edges, list_ready));
      end
    end
    if (core_rst_n && tri_ready && first_ready_edge < 0) begin
      first_ready_edge = edge_number;
      if (edge_number < RESET_READY_EDGE) begin
        fail($sformatf("tri_ready high at edge %0d after the reset, before RESET_READY_EDGE %0d",
                       edge_number, RESET_READY_EDGE));
      end
    end
    if (core_rst_n && edge_number >= 0 && edge_number < RESET_READY_EDGE && list_valid != '0) begin
      fail($sformatf("list_valid %b at edge %0d after the reset", list_valid, edge_number));
    end

    // Check the BIST outputs
    if (core_rst_n && bist_done_before && !bist_done) begin
      if (!idle) begin
        fail("bist_done fell, so a BIST started, while the unit was not idle");
      end
      bist_expected_running = 1'b1;
      bist_start_edge = cycle;
      bist_done_seen = 1'b0;
    end
    if (core_rst_n && !bist_done_before && bist_done) begin
      bist_done_edge = cycle;
      bist_done_seen = 1'b1;
      bist_expected_running = 1'b0;
    end
    bist_done_before = bist_done;
    if (bist_expected_running && tri_ready) begin
      fail("tri_ready high while the BIST runs");
    end
    if (tri_ready_before && !tri_ready) begin
      ready_fall_edge = cycle;
    end
    if (!tri_ready_before && tri_ready) begin
      ready_rise_edge = cycle;
    end
    tri_ready_before = tri_ready;

    // Take a packet
    measured = send_measured.size() > 0 && offering && send_measured[0];
    if (tri_valid && measured) begin
      measure_cycles++;
    end
    if (tri_valid && tri_ready && low_edges < 3) begin
      if (send_queue.size() == 0 || tri_data != send_queue[0]) begin
        fail("bench fault: a packet that was not offered was transferred");
      end else begin
        void'(send_queue.pop_front());
        void'(send_measured.pop_front());
      end
      offering = 1'b0;
      if (core_rst_n && first_transfer_edge < 0) begin
        first_transfer_edge = edge_number;
      end
      if (trace) begin
        $display("trace cycle %0d: packet kind %0d slice %0d tile (%0d,%0d) material %0d id %08h", cycle,
                 kind_of(tri_data), slice_of_packet(tri_data), tri_data[PKT_TILE_X+:TILE_BITS],
                 tri_data[PKT_TILE_Y+:TILE_BITS], tri_data[PKT_MATERIAL+:MATERIAL_BITS], tri_data[PKT_ID+:ID_BITS]);
      end
      if (frame_end_open) begin
        fail($sformatf("packet accepted while the frame end is listed, after %0d of %0d frame-end entries",
                       frame_end_entries, SLICES));
      end
      model.accept(tri_data);
      packets_accepted++;
      last_packet_kind = kind_of(tri_data);
      idle = 1'b0;
      if (kind_of(tri_data) == KIND_TRIANGLE) begin
        triangles_accepted++;
        if (measured) begin
          measure_triangles++;
        end
      end
      if (kind_of(tri_data) == KIND_FRAME_END) begin
        frame_end_accept_cycle = cycle;
        frame_end_open = 1'b1;
        frame_end_entries = 0;
      end
      last_progress = cycle;
    end

    // Take and check the entries of every lane
    for (int i = 0; i < SLICES; i++) begin
      word = lane_word(i);
      if (core_rst_n && hold_pending[i]) begin
        if (!list_valid[i]) begin
          fail($sformatf("lane %0d dropped its entry while list_ready was low: %s", i, describe(held_word[i])));
        end else if (word != held_word[i]) begin
          fail($sformatf("lane %0d changed its entry while list_ready was low: %s, then %s",
                         i, describe(held_word[i]), describe(word)));
        end
      end
      hold_pending[i] = 1'b0;
      if (list_valid[i] && list_ready[i] && low_edges > 0 && low_edges < 3) begin
        if (trace) begin
          $display("trace cycle %0d: lane %0d discarded by the reset: %s", cycle, i, describe(word));
        end
      end else if (list_valid[i] && list_ready[i] && low_edges == 0) begin
        if (trace) begin
          $display("trace cycle %0d: lane %0d %s", cycle, i, describe(word));
        end
        message = model.check(i, word);
        if (message != "") begin
          fail($sformatf("lane %0d: %s", i, message));
        end
        entries_seen[i]++;
        lanes_taken++;
        last_progress = cycle;
        if (log_enable) begin
          log_words[i].push_back(word);
          log_cycles[i].push_back(cycle);
        end
        if (word[ENTRY_KIND+:2] == ENTRY_SAMPLE_KIND) begin
          if (rate_check && last_sample_tile[i] == word[ENTRY_TILE_X+:2*TILE_BITS]
              && last_sample_cycle[i] != cycle - 1) begin
            fail($sformatf("lane %0d: %0d idle cycles inside the flush of tile (%0d,%0d) with every lane ready",
                           i, cycle - last_sample_cycle[i] - 1, word[ENTRY_TILE_X+:TILE_BITS],
                           word[ENTRY_TILE_Y+:TILE_BITS]));
          end
          last_sample_cycle[i] = cycle;
          last_sample_tile[i] = word[ENTRY_TILE_X+:2*TILE_BITS];
        end
        if (word[ENTRY_KIND+:2] == ENTRY_FRAME_END_KIND) begin
          last_frame_end_entry_cycle = cycle;
          frame_end_entries++;
          if (frame_end_entries == SLICES) begin
            frame_end_open = 1'b0;
          end
          last_sample_tile[i] = '1;
        end
      end else if (list_valid[i] && core_rst_n) begin
        hold_pending[i] = 1'b1;
        held_word[i] = word;
      end
    end
    if (last_packet_kind == KIND_FRAME_END && model.pending_total() == 0) begin
      idle = 1'b1;
    end
    if (peak_window) begin
      peak_cycles++;
      peak_entries += lanes_taken;
      if (lanes_taken == SLICES) begin
        peak_full_lane_cycles++;
      end
    end

    // Discard everything transferred up to the second edge that samples core_rst_n low
    if (low_edges == 2) begin
      model.reset();
      frame_end_open = 1'b0;
      resets_seen++;
      first_ready_edge = -1;
      first_transfer_edge = -1;
      idle = 1'b1;
      bist_expected_running = 1'b0;
      bist_done_seen = 1'b0;
      for (int i = 0; i < SLICES; i++) begin
        last_sample_cycle[i] = -10;
      end
    end

    // Stop a run that hangs
    if ((send_queue.size() > 0 || model.pending_total() > 0) && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d packets to send and %0d entries expected",
                     STALL_LIMIT, send_queue.size(), model.pending_total()));
      report_pending();
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed its limit of %0d cycles", max_cycles));
      report_pending();
      finish_run();
    end
  end

  // Drive the inputs at the falling edge
  always @(negedge core_clk) begin
    if (offering && send_queue.size() == 0) begin
      offering = 1'b0;
    end
    if (!offering && send_queue.size() > 0 && $urandom_range(0, 99) < offer_percent) begin
      offering = 1'b1;
    end
    tri_valid <= offering;
    if (offering) begin
      tri_data <= send_queue[0];
    end else begin
      for (int k = 0; k < PKT_WIDTH / 32; k++) begin
        tri_data[32*k+:32] <= $urandom;
      end
    end
    for (int i = 0; i < SLICES; i++) begin
      list_ready[i] <= !hold_low[i] && ($urandom_range(0, 99) < ready_percent[i]);
    end
  end

  function automatic void report_pending();
    for (int i = 0; i < SLICES; i++) begin
      if (model.pending(i) > 0) begin
        $display("  lane %0d: %0d entries not seen, next expected %s", i, model.pending(i),
                 describe(pack_entry(model.lanes[i][0])));
      end
    end
  endfunction

  // Stimulus helpers
  task automatic send(packet_t p);
    send_queue.push_back(p);
    send_measured.push_back(1'b0);
  endtask

  task automatic send_measured_packet(packet_t p);
    send_queue.push_back(p);
    send_measured.push_back(1'b1);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_drained();
    while (send_queue.size() > 0 || model.pending_total() > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_lane_drained(int lane);
    while (send_queue.size() > 0 || model.pending(lane) > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ready();
    while (!(core_rst_n && tri_ready)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic set_ready_all(int percent);
    for (int i = 0; i < SLICES; i++) begin
      ready_percent[i] = percent;
    end
  endtask

  task automatic clear_logs();
    for (int i = 0; i < SLICES; i++) begin
      log_words[i].delete();
      log_cycles[i].delete();
    end
  endtask

  // Assert core_rst_n for a number of sampling edges, both changes at a random point of the cycle
  task automatic reset_unit(int edges);
    @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
    core_rst_n = 1'b1;
  endtask

  // Drop the packets that wait at the port, once the reset holds tri_ready low from the third edge
  task automatic drop_unsent();
    send_queue.delete();
    send_measured.delete();
  endtask

  // Reset with packets offered throughout, and check the first transfer after it
  task automatic reset_and_check_access(int edges, packet_t first);
    fork
      reset_unit(edges);
    join_none
    while (low_edges < 3) begin
      @(posedge core_clk);
    end
    drop_unsent();
    send(first);
    while (first_transfer_edge < 0) begin
      @(posedge core_clk);
    end
    if (first_transfer_edge != RESET_READY_EDGE) begin
      fail($sformatf("first packet after the reset transferred at edge %0d, RESET_READY_EDGE is %0d",
                     first_transfer_edge, RESET_READY_EDGE));
    end else begin
      $display("  first transfer after a %0d-edge reset at edge %0d", edges, first_transfer_edge);
    end
  endtask

  // Let the top six depth bits fall and the other 18 alternate, so that every triangle passes
  function automatic logic [23:0] workload_depth(int t);
    return {6'(63 - t), (t % 2 == 0) ? 18'h2aaaa : 18'h15555};
  endfunction

  function automatic logic [31:0] workload_identifier(int t);
    return (t % 2 == 0) ? 32'haaaaaaaa : 32'h55555555;
  endfunction

  // Use one bank per slice in even rounds and one shared material in odd rounds
  function automatic logic [7:0] workload_material(int s, int r);
    return (r % 2 == 0) ? 8'(BANKS * ((r / 2) % RAM_WORDS) + s) : 8'(16 * r + 3);
  endfunction

  // Send triangles t0 to t1 - 1 of one workload tile
  task automatic send_workload_triangles(int s, int tile_number, int r, int t0, int t1, bit measured);
    packet_t p;
    for (int t = t0; t < t1; t++) begin
      p = full_triangle(slice_tile(s, tile_number), workload_material(s, r), workload_identifier(t),
                        workload_depth(t));
      if (measured) begin
        send_measured_packet(p);
      end else begin
        send(p);
      end
    end
  endtask

  // Peak workload run
  task automatic run_workload();
    int rounds;
    int stream;
    int frame_rounds;
    int m;
    int q;
    real stamp_rate;
    real unit_rate;
    rounds = 16;
    stream = 48;
    frame_rounds = 4;
    set_ready_all(100);
    offer_percent = 100;
    rate_check = 1'b1;
    send(config_packet(DEPTH_LESS));
    for (int s = 1; s < SLICES; s++) begin
      send_workload_triangles(s, 0, 0, 0, 2, 1'b0);
    end
    for (int r = 0; r < rounds; r++) begin
      m = r % SLICES;
      q = r % frame_rounds;
      $display("workload round %0d: %0d triangles streamed to slice %0d, then two flushes of all eight lanes",
               r, stream, m);

      // Stream one idle slice while the other seven walk their queued triangles
      wait_lane_drained(m);
      send_workload_triangles(m, 3 * q, r, 0, stream, 1'b1);
      for (int t = 2; t < 4; t++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (s != m) begin
            send_workload_triangles(s, 3 * q, r, t, t + 1, 1'b0);
          end
        end
      end
      send(flush_packet());

      // Queue two triangles per slice while all eight flush, then walk all eight at once
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < SLICES; s++) begin
          send_workload_triangles(s, 3 * q + 1, r, t, t + 1, 1'b0);
        end
      end
      if (q == frame_rounds - 1) begin
        send(frame_end_packet());
      end else begin
        send(flush_packet());
      end

      // Queue the next round's triangles for every slice but the next stream's
      if (r + 1 < rounds) begin
        for (int t = 0; t < 2; t++) begin
          for (int s = 0; s < SLICES; s++) begin
            if (s != (r + 1) % SLICES) begin
              send_workload_triangles(s, 3 * ((r + 1) % frame_rounds), r + 1, t, t + 1, 1'b0);
            end
          end
        end
      end
    end
    send(frame_end_packet());
    wait_drained();
    stamp_rate = 100.0 * TILE_STAMPS * measure_triangles / measure_cycles;
    unit_rate = real'(TILE_STAMPS * triangles_accepted) / cycle;
    $display("workload: %0d stream triangles over %0d offered cycles, %0d triangles in %0d cycles",
             measure_triangles, measure_cycles, triangles_accepted, cycle);
    $display("FIGURE stamp_rate_pct %.1f", stamp_rate);
    $display("FIGURE unit_stamps_per_cycle %.3f", unit_rate);
    run_peak_phase();
  endtask

  // Peak triangle: the top six depth bits fall from the first triangle of a tile to the second, so that both pass,
  // and toggle all six. The x slope steps the low 18 bits of a stamp's first sample between 0x15555 and 0x2aaa9, so
  // that they alternate between adjacent bits from stamp to stamp. The identifier alternates from triangle to triangle.
  function automatic packet_t peak_triangle(int s, int tile_number, int t);
    return triangle(slice_tile(s, tile_number), 8'(BANKS * (tile_number % RAM_WORDS) + s),
                    (t == 0) ? 32'haaaaaaaa : 32'h55555555, open_edge(), open_edge(), open_edge(),
                    {(t == 0) ? 6'd42 : 6'd21, 18'h15555}, 24'h005555, 24'h0);
  endfunction

  // Queue two triangles of a tile in every slice, which fill its queue while it flushes the tile before
  task automatic send_peak_tile(int tile_number);
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(peak_triangle(s, tile_number, t));
      end
    end
  endtask

  // Peak load: all eight slices walk fully covered stamps from their queues, then all eight flush a full tile onto
  // their lanes, while the port queues the next tile. The first tile is walked before the first flush is sent, so
  // that the flush reaches every slice idle and the slices run in step from then on.
  task automatic run_peak_phase();
    int rounds;
    real start_ns;
    real end_ns;
    rounds = 8;
    send(config_packet(DEPTH_LESS));
    send_peak_tile(0);
    wait_sent();
    wait_cycles(20);
    start_ns = $realtime;
    peak_cycles = 0;
    peak_entries = 0;
    peak_full_lane_cycles = 0;
    peak_window = 1'b1;
    for (int k = 1; k <= rounds; k++) begin
      send(flush_packet());
      send_peak_tile(k);
    end
    send(flush_packet());
    wait_drained();
    peak_window = 1'b0;
    end_ns = $realtime;
    $display("peak: %0d tiles of 8 x 2 full triangles and %0d flushes in %0d cycles, %0d entries, all eight lanes busy in %0d cycles",
             rounds, rounds + 1, peak_cycles, peak_entries, peak_full_lane_cycles);
    $display("FIGURE peak_start_ns %.3f", start_ns);
    $display("FIGURE peak_end_ns %.3f", end_ns);
    $display("FIGURE peak_stamps_per_cycle %.3f", real'(rounds * SLICES * 2 * TILE_STAMPS) / peak_cycles);
    $display("FIGURE peak_lane_entries_per_cycle %.3f", real'(peak_entries) / peak_cycles);
    send(frame_end_packet());
    wait_drained();
  endtask

  // Random triangle for a tile, with depths drawn from a narrow set so that equal depths occur
  function automatic packet_t random_triangle(tile_t tile, logic [7:0] material);
    edge_t e0;
    edge_t e1;
    edge_t e2;
    logic [23:0] z0;
    logic [23:0] dzdx;
    logic [23:0] dzdy;
    random_edges(e0, e1, e2);
    z0 = 24'h100 * $urandom_range(1, 6);
    dzdx = '0;
    dzdy = '0;
    case ($urandom_range(0, 3))
      0: begin
        dzdx = 24'($urandom_range(0, 32)) - 24'd16;
        dzdy = 24'($urandom_range(0, 32)) - 24'd16;
      end
      1: begin
        z0 = 24'($urandom);
        dzdx = 24'($urandom);
        dzdy = 24'($urandom);
      end
      default: begin
      end
    endcase
    return triangle(tile, material, $urandom, e0, e1, e2, z0, dzdx, dzdy);
  endfunction

  // Send random traffic that keeps the tile contract within each frame
  task automatic send_random_traffic(int packets, int frame_end_percent, ref int tile_index[SLICES],
                                     input logic [7:0] materials[$]);
    int s;
    int choice;
    int run_length;
    tile_t tile;
    s = 0;
    run_length = 0;
    for (int n = 0; n < packets; n++) begin
      choice = $urandom_range(0, 999);
      if (choice < 10 * frame_end_percent) begin
        send(with_unread_fields(frame_end_packet()));
        for (int i = 0; i < SLICES; i++) begin
          tile_index[i] = 0;
        end
      end else if (choice < 10 * frame_end_percent + 30) begin
        send(with_unread_fields(flush_packet()));
      end else if (choice < 10 * frame_end_percent + 70) begin
        send(with_unread_fields(config_packet(2'($urandom_range(0, 3)))));
      end else begin
        if (run_length == 0) begin
          s = $urandom_range(0, SLICES - 1);
          run_length = $urandom_range(1, 12);
        end
        run_length--;
        if ($urandom_range(0, 99) < 20) begin
          tile_index[s]++;
        end
        tile = slice_tile(s, tile_index[s]);
        send(random_triangle(tile, materials[$urandom_range(0, materials.size() - 1)]));
      end
    end
  endtask

  function automatic void pick_materials(ref logic [7:0] materials[$]);
    materials.delete();
    case ($urandom_range(0, 2))
      0: begin
        for (int i = 0; i < 6; i++) begin
          materials.push_back(8'(BANKS * $urandom_range(0, 31) + 3));
        end
      end
      1: begin
        for (int i = 0; i < 4; i++) begin
          materials.push_back(8'($urandom));
        end
      end
      default: begin
        for (int i = 0; i < 24; i++) begin
          materials.push_back(8'($urandom));
        end
        materials.push_back(8'd0);
        materials.push_back(8'd255);
      end
    endcase
  endfunction

  // Random traffic run
  task automatic run_random();
    int tile_index[SLICES];
    logic [7:0] materials[$];
    for (int i = 0; i < SLICES; i++) begin
      tile_index[i] = 0;
    end
    for (int phase = 0; phase < 6; phase++) begin
      offer_percent = $urandom_range(40, 100);
      for (int i = 0; i < SLICES; i++) begin
        ready_percent[i] = ($urandom_range(0, 3) == 0) ? 100 : $urandom_range(20, 100);
      end
      pick_materials(materials);
      $display("random phase %0d: offer %0d%%, %0d materials, lane 0 ready %0d%%", phase, offer_percent,
               materials.size(), ready_percent[0]);
      send_random_traffic(200, 2, tile_index, materials);
      wait_sent();
    end
    send(frame_end_packet());
    set_ready_all(100);
    wait_drained();
  endtask

  // Fill every slice with a full tile and flush them together
  task automatic fill_all(int tile_number, logic [7:0] materials[SLICES], logic [31:0] identifier);
    for (int s = 0; s < SLICES; s++) begin
      send(full_triangle(slice_tile(s, tile_number), materials[s], identifier + s, 24'h800));
    end
  endtask

  // Backpressure run
  task automatic run_backpressure();
    logic [7:0] materials[SLICES];
    int tile_index[SLICES];
    logic [7:0] random_materials[$];
    int lane;
    int window;
    set_ready_all(100);
    offer_percent = 100;

    // Hold one lane through a flush while the others finish theirs
    // Seven lanes with different materials of one bank need 448 grants, so that case gets a longer window.
    for (int n = 0; n < 3; n++) begin
      lane = 2 + 3 * n - n / 2;
      for (int s = 0; s < SLICES; s++) begin
        materials[s] = (n == 0) ? 8'(s) : (n == 1) ? 8'h40 : 8'(BANKS * s + 1);
      end
      window = (n == 2) ? 600 : 300;
      $display("backpressure: lane %0d held for %0d cycles through a flush", lane, window + 100);
      fill_all(n, materials, 32'h1000 * n);
      wait_sent();
      wait_cycles(10);
      hold_low[lane] = 1'b1;
      send(flush_packet());
      wait_cycles(window);
      for (int i = 0; i < SLICES; i++) begin
        if (i != lane && model.pending(i) > 0) begin
          fail($sformatf("lane %0d has %0d entries left after %0d cycles while only lane %0d is held",
                         i, model.pending(i), window, lane));
        end
      end
      wait_cycles(100);
      hold_low[lane] = 1'b0;
      wait_drained();
    end

    // Hold lanes during the base entries of a frame end
    for (int n = 0; n < 3; n++) begin
      lane = (5 * n + 1) % SLICES;
      $display("backpressure: lane %0d held during the base entries of frame end %0d", lane, n);
      for (int s = 0; s < SLICES; s++) begin
        materials[s] = 8'($urandom);
      end
      fill_all(3 + n, materials, 32'h2000 * n);
      send(frame_end_packet());
      while (!(model.pending(lane) > 0 && model.pending(lane) <= 30 - 8 * n)) begin
        @(posedge core_clk);
      end
      hold_low[lane] = 1'b1;
      if (n == 2) begin
        hold_low = '1;
      end
      wait_cycles(500);
      for (int i = 0; i < SLICES; i++) begin
        hold_low[i] = 1'b0;
        wait_cycles(20 * n);
      end
      wait_drained();
    end

    // Random traffic with long random stretches on every lane
    for (int i = 0; i < SLICES; i++) begin
      tile_index[i] = 0;
    end
    random_materials.delete();
    for (int i = 0; i < 8; i++) begin
      random_materials.push_back(8'(BANKS * i + 6));
    end
    $display("backpressure: random traffic with long stretches of list_ready low");
    fork
      begin
        send_random_traffic(600, 2, tile_index, random_materials);
        send(frame_end_packet());
        wait_sent();
      end
      begin
        for (int n = 0; n < 12; n++) begin
          hold_low = 8'($urandom) & 8'($urandom);
          ready_percent[$urandom_range(0, SLICES - 1)] = $urandom_range(10, 100);
          wait_cycles($urandom_range(50, 400));
        end
        hold_low = '0;
      end
    join
    set_ready_all(100);
    wait_drained();
  endtask

  // Busy slice run
  task automatic run_busy_slice();
    tile_t tile;
    edge_t half;
    set_ready_all(100);
    offer_percent = 100;
    for (int b = 0; b < SLICES; b++) begin
      if (b % 2 == 1) begin
        $display("busy slice %0d at frame end, its lane held for 120 cycles", b);
      end else begin
        $display("busy slice %0d at frame end", b);
      end
      half = make_edge(-1, 0, 3);

      // Give one other slice a few samples of the same material
      send(triangle(slice_tile((b + 3) % SLICES, 0), 8'(b), 32'hb0000 + b, half, make_edge(0, -1, 0),
                    open_edge(), 24'h10, '0, '0));

      // List one tile by a tile change, then leave a full tile walking and two triangles queued
      tile = slice_tile(b, 0);
      send(full_triangle(tile, 8'(b), 32'hc0000 + b, 24'h900));
      tile = slice_tile(b, 1);
      send(full_triangle(tile, 8'(b), 32'hd0000 + b, 24'h900));
      send(full_triangle(tile, 8'(b + 8), 32'he0000 + b, 24'h800));
      send(triangle(tile, 8'(b + 16), 32'hf0000 + b, half, open_edge(), open_edge(), 24'h700, '0, '0));
      send(frame_end_packet());
      if (b % 2 == 1) begin
        hold_low[b] = 1'b1;
        wait_cycles(120);
        hold_low[b] = 1'b0;
      end
      wait_drained();
    end
  endtask

  // Fill several slices with partial tiles for a short frame
  task automatic short_frame(int variant);
    edge_t e0;
    for (int s = 0; s < SLICES; s += 2) begin
      e0 = make_edge(-1, 0, 3 + (s + variant) % 4);
      send(triangle(slice_tile(s + variant % 2, variant % 3), 8'(s % 4 + 8 * (variant % 2)), 32'h500 + s,
                    e0, make_edge(0, -1, 3), open_edge(), 24'h40, '0, '0));
    end
  endtask

  // Reset run
  task automatic run_reset();
    int tile_index[SLICES];
    logic [7:0] materials[$];
    tile_t tile;
    set_ready_all(100);
    offer_percent = 100;

    $display("reset: minimum length with a packet offered across the release");
    reset_and_check_access(RESET_MIN_EDGES, full_triangle(slice_tile(0, 0), 8'd1, 32'h11, 24'h100));
    send(frame_end_packet());
    wait_drained();

    // Reset in mid-traffic, then a full frame from zero
    for (int n = 0; n < 6; n++) begin
      for (int i = 0; i < SLICES; i++) begin
        tile_index[i] = 0;
        ready_percent[i] = $urandom_range(30, 100);
      end
      pick_materials(materials);
      send_random_traffic(200, 0, tile_index, materials);
      wait_cycles($urandom_range(20, 150));
      $display("reset: in mid-traffic at cycle %0d, %0d entries expected", cycle, model.pending_total());
      reset_and_check_access(n == 0 ? RESET_MIN_EDGES : $urandom_range(RESET_MIN_EDGES, 20),
                             random_triangle(slice_tile($urandom_range(0, 7), 0), materials[0]));
      for (int i = 0; i < SLICES; i++) begin
        tile_index[i] = 0;
      end
      set_ready_all(100);
      send_random_traffic(60, 0, tile_index, materials);
      send(frame_end_packet());
      wait_drained();
    end

    // Reset while a slice holds valid samples, then the same tile and another tile
    $display("reset: in mid-tile, then the same tile again");
    tile = slice_tile(3, 5);
    send(full_triangle(tile, 8'd9, 32'h9999, 24'h500));
    send(full_triangle(tile, 8'd9, 32'h9998, 24'h400));
    wait_sent();
    wait_cycles(30);
    reset_and_check_access(RESET_MIN_EDGES, triangle(tile, 8'd10, 32'h7777, make_edge(-1, 0, 2), open_edge(),
                                                     open_edge(), 24'h600, '0, '0));
    send(flush_packet());
    wait_drained();

    $display("reset: in mid-walk, then another tile of the slice");
    tile = slice_tile(5, 7);
    send(full_triangle(tile, 8'd12, 32'h5555, 24'h500));
    send(full_triangle(tile, 8'd12, 32'h5556, 24'h400));
    send(full_triangle(tile, 8'd12, 32'h5557, 24'h300));
    wait_sent();
    wait_cycles(2);
    reset_and_check_access(RESET_MIN_EDGES, triangle(slice_tile(5, 8), 8'd13, 32'h6666, make_edge(0, -1, 1),
                                                     open_edge(), open_edge(), 24'h600, '0, '0));
    send(frame_end_packet());
    wait_drained();

    $display("reset: during a flush with lanes held");
    fill_all(9, '{8'd1, 8'd1, 8'd2, 8'd3, 8'd1, 8'd9, 8'd17, 8'd1}, 32'h3300);
    send(flush_packet());
    wait_sent();
    hold_low = 8'h5a;
    wait_cycles(40);
    reset_and_check_access(RESET_MIN_EDGES, full_triangle(slice_tile(1, 0), 8'd1, 32'h44, 24'h100));
    hold_low = '0;
    short_frame(1);
    send(frame_end_packet());
    wait_drained();
  endtask

  // Frame-end reset run
  task automatic run_reset_frame_end();
    longint length;
    set_ready_all(100);
    offer_percent = 100;

    // Measure the frame-end sequence
    short_frame(0);
    send(frame_end_packet());
    wait_drained();
    length = last_frame_end_entry_cycle - frame_end_accept_cycle;
    $display("reset_frame_end: the frame-end sequence takes %0d cycles", length);
    for (int d = 0; d <= length + 1; d++) begin
      if (d % 16 == 0) begin
        $display("reset_frame_end: reset %0d cycles after the frame-end transfer", d);
      end

      // Interrupt a frame end, so that the access after the reset begins the next frame
      frame_end_accept_cycle = -1;
      short_frame(d);
      send(frame_end_packet());
      while (frame_end_accept_cycle < 0 || send_queue.size() > 0) begin
        @(posedge core_clk);
      end
      wait_cycles(d);
      reset_and_check_access(RESET_MIN_EDGES, full_triangle(slice_tile(0, 3), 8'(d % 4), 32'h1234, 24'h100));

      // Complete a frame now and then
      if (d % 16 == 15 || d == length + 1) begin
        short_frame(d + 1);
        send(frame_end_packet());
        wait_drained();
      end
    end
  endtask

  // Raise bist_start at a random point of the cycle, and lower it a few cycles later unless it is to stay high
  task automatic request_bist(bit stay_high);
    @(posedge core_clk);
    #(period_ns * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
    bist_start = 1'b1;
    if (!stay_high) begin
      wait_cycles($urandom_range(3, 6));
      #(period_ns * 0.3);
      bist_start = 1'b0;
    end
  endtask

  // Wait for tri_ready to fall after a request to an idle unit, which starts the BIST
  task automatic wait_bist_start(longint request_cycle, output longint start_edge);
    longint limit;
    limit = cycle + 20;
    while (ready_fall_edge <= request_cycle && cycle < limit) begin
      @(posedge core_clk);
    end
    if (ready_fall_edge <= request_cycle) begin
      fail("tri_ready stayed high after a BIST request in an idle unit");
    end
    start_edge = ready_fall_edge;
    bist_expected_running = 1'b1;
  endtask

  // Wait for a BIST to end and check its result, its length and the counter clear after it
  // The start of a BIST is exact when bist_done falls, and may lag the fall of tri_ready in an idle unit.
  task automatic check_bist_result(longint start_edge, bit start_from_done, bit expect_ready);
    longint limit;
    longint length;
    limit = cycle + BIST_CYCLES + 200;
    while (!bist_done_seen && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!bist_done_seen) begin
      fail("bist_done did not rise");
      return;
    end
    length = bist_done_edge - start_edge;
    if (start_edge < 0) begin
      $display("  bist_done rose, bist_fail %b, start not seen at the ports", bist_fail);
    end else begin
      $display("  bist_done after %0d cycles, bist_fail %b", length, bist_fail);
      if (start_from_done && length != BIST_CYCLES) begin
        fail($sformatf("BIST took %0d cycles from the fall of bist_done, BIST_CYCLES is %0d", length, BIST_CYCLES));
      end else if (!start_from_done && (length < BIST_CYCLES || length > BIST_CYCLES + BIST_EARLY_READY)) begin
        fail($sformatf("BIST took %0d cycles from the fall of tri_ready, BIST_CYCLES is %0d", length, BIST_CYCLES));
      end
    end
    if (bist_fail != '0) begin
      fail($sformatf("bist_fail %b with good counter SRAMs", bist_fail));
    end
    if (!expect_ready) begin
      return;
    end

    // Wait for the counter clear
    limit = cycle + 200;
    while (ready_rise_edge < bist_done_edge && cycle < limit) begin
      if (bist_done != 1'b1) begin
        fail("bist_done fell before the next BIST");
      end
      @(posedge core_clk);
    end
    if (ready_rise_edge < bist_done_edge) begin
      fail("tri_ready stayed low after the BIST");
    end else if (ready_rise_edge - bist_done_edge + 1 != BIST_READY_EDGES) begin
      fail($sformatf("first packet transfer possible %0d edges after bist_done rose, expected %0d",
                     ready_rise_edge - bist_done_edge + 1, BIST_READY_EDGES));
    end
  endtask

  // Check that no BIST starts for a while in an idle unit, where a start would lower tri_ready
  task automatic expect_no_bist(string name);
    longint since;
    logic done_before;
    since = cycle;
    done_before = bist_done;
    wait_cycles(100);
    if (ready_fall_edge >= since || !tri_ready || bist_done != done_before) begin
      fail($sformatf("%s: a BIST started (tri_ready fell at cycle %0d, bist_done %b)", name, ready_fall_edge,
                     bist_done));
    end
  endtask

  // Send a short frame of random traffic and wait for all its entries
  task automatic random_frame(int packets, logic [7:0] materials[$]);
    int tile_index[SLICES];
    for (int i = 0; i < SLICES; i++) begin
      tile_index[i] = 0;
    end
    send_random_traffic(packets, 0, tile_index, materials);
    send(frame_end_packet());
    wait_drained();
  endtask

  // BIST run
  task automatic run_bist();
    int tile_index[SLICES];
    logic [7:0] materials[$];
    longint start_edge;
    longint request_cycle;
    longint limit;
    set_ready_all(100);
    offer_percent = 100;
    pick_materials(materials);

    // Request the BIST while the unit is idle after reset
    $display("bist: request after reset");
    wait_ready();
    if (bist_done || bist_fail != '0) begin
      fail($sformatf("bist_done %b bist_fail %b after reset", bist_done, bist_fail));
    end
    request_cycle = cycle;
    fork
      request_bist(1'b0);
    join_none
    wait_bist_start(request_cycle, start_edge);
    check_bist_result(start_edge, 1'b0, 1'b1);

    $display("bist: frame after the BIST");
    random_frame(120, materials);

    // Request a BIST while one runs, which starts a second one after it
    $display("bist: request while a BIST runs");
    request_cycle = cycle;
    fork
      request_bist(1'b0);
    join_none
    wait_bist_start(request_cycle, start_edge);
    wait_cycles(300);
    request_bist(1'b0);
    check_bist_result(start_edge, 1'b0, 1'b0);
    limit = cycle + 200;
    while (!bist_expected_running && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!bist_expected_running) begin
      fail("no second BIST after a request made while the first ran");
    end else begin
      $display("  second BIST started %0d edges after the first ended", bist_start_edge - bist_done_edge);
      check_bist_result(bist_start_edge, 1'b1, 1'b1);
    end
    expect_no_bist("after two requests");

    // Request the BIST in mid-frame, where it must wait for the frame-end entries
    $display("bist: request in mid-frame");
    for (int i = 0; i < SLICES; i++) begin
      tile_index[i] = 0;
    end
    send_random_traffic(150, 0, tile_index, materials);
    wait_cycles(30);
    request_bist(1'b0);
    wait_sent();
    send_random_traffic(80, 0, tile_index, materials);
    send(frame_end_packet());
    wait_sent();
    hold_low[4] = 1'b1;
    wait_cycles(200);
    hold_low[4] = 1'b0;
    limit = cycle + STALL_LIMIT;
    while (!bist_expected_running && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!bist_expected_running) begin
      fail("the held BIST request did not start after the frame end");
    end else if (model.pending_total() != 0) begin
      fail($sformatf("the BIST started with %0d frame entries not sent", model.pending_total()));
    end
    check_bist_result(bist_start_edge, 1'b1, 1'b1);

    $display("bist: frame after the held BIST");
    random_frame(120, materials);

    // Reset while a request is held, which drops it
    $display("bist: reset while a request is held in mid-frame");
    for (int i = 0; i < SLICES; i++) begin
      tile_index[i] = 0;
    end
    send_random_traffic(100, 0, tile_index, materials);
    wait_cycles(20);
    request_bist(1'b0);
    wait_cycles(10);
    reset_and_check_access(RESET_MIN_EDGES, full_triangle(slice_tile(2, 0), 8'd2, 32'h22, 24'h100));
    if (bist_done || bist_fail != '0) begin
      fail($sformatf("bist_done %b bist_fail %b after reset", bist_done, bist_fail));
    end
    random_frame(60, materials);
    expect_no_bist("after a reset that dropped a held request");

    // Reset in mid-BIST with bist_start held high, which stops it and requests nothing
    $display("bist: reset in mid-BIST with bist_start held high");
    request_cycle = cycle;
    fork
      request_bist(1'b1);
    join_none
    wait_bist_start(request_cycle, start_edge);
    wait_cycles(400);
    reset_and_check_access(RESET_MIN_EDGES, full_triangle(slice_tile(3, 0), 8'd3, 32'h33, 24'h100));
    bist_expected_running = 1'b0;
    if (bist_done || bist_fail != '0) begin
      fail($sformatf("bist_done %b bist_fail %b after reset", bist_done, bist_fail));
    end
    random_frame(60, materials);
    expect_no_bist("with bist_start held high through a reset");
    bist_start = 1'b0;
    wait_cycles(5);
    $display("bist: bist_start raised again after the reset");
    request_cycle = cycle;
    fork
      request_bist(1'b0);
    join_none
    wait_bist_start(request_cycle, start_edge);
    check_bist_result(start_edge, 1'b0, 1'b1);
    random_frame(60, materials);

    // Request during the counter clear after a reset, which waits for the clear
    $display("bist: request during the counter clear after reset");
    fork
      reset_unit(RESET_MIN_EDGES);
    join_none
    while (low_edges < 2) begin
      @(posedge core_clk);
    end
    while (!(core_rst_n && edge_number >= 8)) begin
      @(posedge core_clk);
    end
    request_bist(1'b0);
    bist_expected_running = 1'b0;
    check_bist_result(-1, 1'b0, 1'b1);
    random_frame(60, materials);

    // Check that a reset clears the result
    $display("bist: reset after the BIST");
    reset_unit(RESET_MIN_EDGES);
    wait_cycles(3);
    if (bist_done || bist_fail != '0) begin
      fail($sformatf("bist_done %b bist_fail %b after reset", bist_done, bist_fail));
    end
    wait_ready();
    short_frame(2);
    send(frame_end_packet());
    wait_drained();
  endtask

  // Check the logged offsets of a lane against an arithmetic sequence
  function automatic void expect_offsets(int lane, int first, int step, string name);
    int k;
    k = 0;
    foreach (log_words[lane][n]) begin
      if (log_words[lane][n][ENTRY_KIND+:2] == ENTRY_SAMPLE_KIND) begin
        if (int'(log_words[lane][n][ENTRY_OFFSET+:OFFSET_BITS]) != first + step * k) begin
          fail($sformatf("%s: lane %0d sample entry %0d has offset %0d, expected %0d", name, lane, k,
                         log_words[lane][n][ENTRY_OFFSET+:OFFSET_BITS], first + step * k));
          return;
        end
        k++;
      end
    end
  endfunction

  // Directed run
  task automatic run_directed();
    tile_t tile;
    logic [7:0] materials[SLICES];
    int count;
    set_ready_all(100);
    offer_percent = 100;

    // Tile revisited after its flush
    $display("directed: tile (0,0) revisited after its flush");
    clear_logs();
    log_enable = 1'b1;
    tile.x = 0;
    tile.y = 0;
    send(full_triangle(tile, 8'd1, 32'h7101, 24'd100));
    tile.x = 4;
    send(full_triangle(tile, 8'd1, 32'h7101, 24'd100));
    tile.x = 0;
    send(full_triangle(tile, 8'd1, 32'h7102, 24'd500));
    send(flush_packet());
    wait_drained();
    count = 0;
    foreach (log_words[0][n]) begin
      if (log_words[0][n][ENTRY_TILE_X+:2*TILE_BITS] == '0) begin
        count++;
      end
    end
    if (count != 2 * TILE_SAMPLES) begin
      fail($sformatf("tile (0,0) listed %0d times, expected %0d", count, 2 * TILE_SAMPLES));
    end
    log_enable = 1'b0;

    // Every depth function with equal, lower and higher depths
    for (int f = 0; f < 4; f++) begin
      $display("directed: depth function %0d with equal depths", f);
      send(config_packet(2'(f)));
      tile = slice_tile(f + 2, 1);
      send(full_triangle(tile, 8'(20 + f), 32'ha000 + f, 24'h800));
      send(full_triangle(tile, 8'(24 + f), 32'hb000 + f, 24'h800));
      send(triangle(tile, 8'(28 + f), 32'hc000 + f, make_edge(-1, 0, 3), open_edge(), open_edge(), 24'h7ff, '0,
                    '0));
      send(triangle(tile, 8'(32 + f), 32'hd000 + f, make_edge(1, 0, -4), open_edge(), open_edge(), 24'h801, '0,
                    '0));
      send(triangle(tile, 8'(36 + f), 32'he000 + f, make_edge(0, 1, -6), open_edge(), open_edge(), 24'h800,
                    24'h1, '0));
    end
    send(config_packet(DEPTH_LESS));
    send(flush_packet());

    // Samples exactly on edges, with and without the top-left adjustment
    $display("directed: samples on edges");
    send(triangle(slice_tile(1, 2), 8'd40, 32'he1, make_edge(1, 0, -3), make_edge(0, -1, 5), make_edge(1, -1, 0),
                  24'h10, '0, '0));
    send(triangle(slice_tile(2, 2), 8'd41, 32'he2, make_edge(1, 0, -4), make_edge(0, -1, 4), make_edge(1, -1, -1),
                  24'h10, '0, '0));
    send(triangle(slice_tile(3, 2), 8'd42, 32'he3, make_edge(-2, 3, 0), make_edge(2, -3, 0), open_edge(), 24'h10,
                  '0, '0));
    send(triangle(slice_tile(4, 2), 8'd43, 32'he4, make_edge(AB_MAX, 0, -3 * AB_MAX), make_edge(0, -AB_MAX - 1, 0),
                  open_edge(), 24'h10, '0, '0));
    send(triangle(slice_tile(5, 2), 8'd44, 32'he5, make_edge(0, 0, -1), open_edge(), open_edge(), 24'h10, '0,
                  '0));
    send(triangle(slice_tile(6, 2), 8'd45, 32'he6, make_edge(-1, -1, C_MAX), make_edge(1, 1, C_MIN + 20),
                  open_edge(), 24'h10, '0, '0));
    send(flush_packet());

    // Steep planes against a stored surface at 0x400000
    $display("directed: steep planes");
    tile = slice_tile(2, 3);
    send(full_triangle(tile, 8'd50, 32'h5000, 24'h400000));
    send(triangle(tile, 8'd51, 32'h5001, make_edge(-1, 0, 1), open_edge(), open_edge(), 24'h100000, 24'h400000,
                  '0));
    tile = slice_tile(3, 3);
    send(full_triangle(tile, 8'd52, 32'h5002, 24'h400000));
    send(triangle(tile, 8'd53, 32'h5003, make_edge(0, -1, 1), open_edge(), open_edge(), 24'h100000, '0,
                  24'h400000));
    send(config_packet(DEPTH_GREATER));
    tile = slice_tile(4, 3);
    send(full_triangle(tile, 8'd54, 32'h5004, 24'h400000));
    send(triangle(tile, 8'd55, 32'h5005, make_edge(-1, 0, 1), open_edge(), open_edge(), 24'h100000, 24'h400000,
                  '0));
    send(config_packet(DEPTH_LESS));
    tile = slice_tile(5, 3);
    send(full_triangle(tile, 8'd56, 32'h5006, 24'h200000));
    send(triangle(tile, 8'd57, 32'h5007, open_edge(), open_edge(), open_edge(), 24'h3f0000, 24'hfc0000,
                  24'hffc000));
    send(flush_packet());

    // Configuration packets between triangles of several slices
    $display("directed: configuration between triangles");
    for (int s = 0; s < SLICES; s++) begin
      send(full_triangle(slice_tile(s, 4), 8'd60, 32'h6000 + s, 24'h300));
    end
    for (int s = 0; s < SLICES; s++) begin
      send(full_triangle(slice_tile(s, 4), 8'd61, 32'h6100 + s, 24'h400));
      send(config_packet(DEPTH_GREATER));
      send(full_triangle(slice_tile((s + 1) % SLICES, 4), 8'd62, 32'h6200 + s, 24'h500 + s));
      send(config_packet(DEPTH_LESS));
    end
    send(frame_end_packet());
    wait_drained();

    // Several lanes with one material, flushed by one packet
    $display("directed: eight lanes with one material in one cycle");
    for (int s = 0; s < SLICES; s++) begin
      materials[s] = 8'd77;
    end
    fill_all(5, materials, 32'h7700);
    wait_sent();
    wait_cycles(40);
    clear_logs();
    log_enable = 1'b1;
    send(flush_packet());
    wait_drained();
    for (int s = 0; s < SLICES; s++) begin
      expect_offsets(s, s, SLICES, "one material in one cycle");
    end

    // One material on consecutive cycles on one lane
    $display("directed: one material on consecutive cycles");
    clear_logs();
    send(full_triangle(slice_tile(6, 6), 8'd90, 32'h9000, 24'h100));
    send(flush_packet());
    wait_drained();
    expect_offsets(6, 0, 1, "one material on consecutive cycles");

    // Different materials of one bank on every lane
    $display("directed: different materials of one bank");
    for (int s = 0; s < SLICES; s++) begin
      materials[s] = 8'(BANKS * (s + 16) + 5);
    end
    fill_all(7, materials, 32'h8800);
    wait_sent();
    wait_cycles(40);
    clear_logs();
    send(flush_packet());
    wait_drained();
    for (int s = 0; s < SLICES; s++) begin
      expect_offsets(s, 0, 1, "different materials of one bank");
    end
    log_enable = 1'b0;

    // Back-to-back triangles with overlapping coverage on one tile
    $display("directed: back-to-back overlapping triangles");
    send(config_packet(DEPTH_LESS_EQUAL));
    tile = slice_tile(7, 8);
    for (int t = 0; t < 12; t++) begin
      send(triangle(tile, 8'(100 + t % 3), 32'hf000 + t, make_edge((t % 2 == 0) ? -1 : 1, 0, (t % 2 == 0) ? 4 : -3),
                    make_edge(0, (t % 4 < 2) ? -1 : 1, (t % 4 < 2) ? 5 : -2), open_edge(), 24'(24'h900 - 24'h40 * (t % 5)),
                    24'(t % 3), 24'(t % 2)));
    end
    send(config_packet(DEPTH_LESS));
    send(frame_end_packet());

    // Frame with no samples
    $display("directed: empty frame");
    send(frame_end_packet());
    wait_drained();
  endtask

  // Start, run and judge
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new();
    cycle = 0;
    errors = 0;
    offering = 1'b0;
    offer_percent = 100;
    hold_low = '0;
    set_ready_all(100);
    low_edges = 0;
    edge_number = -1;
    first_ready_edge = -1;
    resets_seen = 0;
    packets_accepted = 0;
    triangles_accepted = 0;
    last_progress = 0;
    frame_end_accept_cycle = -1;
    last_frame_end_entry_cycle = -1;
    last_packet_kind = KIND_FRAME_END;
    measure_cycles = 0;
    measure_triangles = 0;
    peak_window = 1'b0;
    log_enable = 1'b0;
    rate_check = 1'b0;
    bist_done_seen = 1'b0;
    bist_done_before = 1'b0;
    bist_expected_running = 1'b0;
    tri_ready_before = 1'b0;
    ready_fall_edge = -1;
    ready_rise_edge = -1;
    first_transfer_edge = -1;
    idle = 1'b1;
    max_cycles = 200000;
    for (int i = 0; i < SLICES; i++) begin
      entries_seen[i] = 0;
      hold_pending[i] = 1'b0;
      last_sample_cycle[i] = -10;
      last_sample_tile[i] = '1;
    end

    // Hold the test inputs in functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    tri_valid = 1'b0;
    tri_data = '0;
    list_ready = '0;

    $display("vbw_tb: test %s, seed %0d, period %.3f ns, RESET_READY_EDGE %0d, BIST_CYCLES %0d, RECEIVE_DEPTH %0d",
             test_name, seed, period_ns, RESET_READY_EDGE, BIST_CYCLES, RECEIVE_DEPTH);

    // Reset from power-up
    core_rst_n = 1'b0;
    repeat (RESET_MIN_EDGES + 2) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    while (first_ready_edge < 0) begin
      @(posedge core_clk);
    end
    $display("reset done: tri_ready first high at edge %0d", first_ready_edge);

    case (test_name)
      "workload": begin
        max_cycles = 40000;
        run_workload();
      end
      "random": begin
        max_cycles = 60000;
        run_random();
      end
      "backpressure": begin
        max_cycles = 40000;
        run_backpressure();
      end
      "busy_slice": begin
        max_cycles = 20000;
        run_busy_slice();
      end
      "reset": begin
        max_cycles = 40000;
        run_reset();
      end
      "reset_frame_end": begin
        max_cycles = 150000;
        run_reset_frame_end();
      end
      "bist": begin
        max_cycles = 20000;
        run_bist();
      end
      "directed": begin
        max_cycles = 20000;
        run_directed();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Check that every expected entry was seen
    wait_cycles(20);
    if (model.pending_total() != 0 || send_queue.size() != 0) begin
      fail($sformatf("drain: %0d entries not seen, %0d packets not sent", model.pending_total(), send_queue.size()));
      report_pending();
    end
    for (int i = 0; i < SLICES; i++) begin
      if (list_valid[i]) begin
        fail($sformatf("drain: lane %0d still offers %s", i, describe(lane_word(i))));
      end
    end
    finish_run();
  end

endmodule
