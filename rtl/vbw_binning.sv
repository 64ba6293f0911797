// Material binning

module vbw_binning import vbw_pkg::*; (
  input  logic [3:0]                    clock,
  input  logic [3:0]                    reset,
  input  logic                          scan_en,
  input  logic [SLICES-1:0]             smp_valid,
  input  logic [SLICES*REC_WIDTH-1:0]   smp_data,
  output logic [SLICES-1:0]             smp_credit,
  output logic [SLICES-1:0]             list_valid,
  output logic [SLICES*ENTRY_WIDTH-1:0] list_data,
  input  logic [SLICES-1:0]             list_ready,
  output logic                          frame_done,
  output logic                          counters_ready,
  input  logic                          bist_active,
  input  logic                          bist_read_enable,
  input  logic [RAM_ADDR_BITS-1:0]      bist_read_address,
  input  logic                          bist_write_enable,
  input  logic [RAM_ADDR_BITS-1:0]      bist_write_address,
  input  logic [RAM_BITS-1:0]           bist_write_data,
  output logic [BANKS*RAM_BITS-1:0]     ram_read_data
);

  // A sample that enters its slice output register at edge 0 is in the
  // receive register at edge 1, requests at edge 2, is granted as its bank
  // reads at edge 3, has its offset written at edge 4 and enters the lane
  // output register at edge 5. Without contention its entry is valid 5 cycles
  // after it left the slice, and transferred at edge 6 when list_ready is high.

  localparam int GRANT_BITS = $clog2(SLICES + 1);

  logic [SLICES-1:0][BANKS-1:0]         request_hit;
  logic [BANKS-1:0][SLICES-1:0]         bank_hit;
  logic [SLICES-1:0][MATERIAL_BITS-1:0] request_material;
  logic [SLICES-1:0][SLICES-1:0]        same_material;
  logic [SLICES-1:0]                    frame_end_reached;
  logic [SLICES-1:0]                    room_one;
  logic [SLICES-1:0]                    room_two;
  logic [SLICES-1:0]                    lane_granted;
  logic [SLICES-1:0]                    lane_granted_twice;
  logic [SLICES-1:0][BANKS-1:0]         lane_grants;
  logic [SLICES-1:0]                    frame_end_sent;
  logic [BANKS-1:0][SLICES-1:0]         bank_grant;
  logic [BANKS-1:0][SLICES-1:0]         stage_grant;
  logic [BANKS-1:0][COUNT_BITS-1:0]     bank_count;
  logic [BANKS-1:0][GRANT_BITS-1:0]     bank_extra;
  logic                                 control_zero;
  logic [RAM_ADDR_BITS-1:0]             control_zero_address;
  logic                                 control_read;
  logic [RAM_ADDR_BITS-1:0]             control_read_address;
  logic                                 pass_release;
  logic                                 pass_write;
  logic [1:0]                           pass_kind;
  logic [SLICES-1:0][OFFSET_BITS-1:0]   pass_offset;

  // Compare the requested materials pairwise
  for (genvar i = 0; i < SLICES; i++) begin : g_row
    for (genvar k = 0; k < SLICES; k++) begin : g_column
      if (k == i) begin : g_self
        assign same_material[i][k] = 1'b1;
      end else if (k < i) begin : g_mirror
        assign same_material[i][k] = same_material[k][i];
      end else begin : g_compare
        assign same_material[i][k] = request_material[i] == request_material[k];
      end
    end
  end

  // Turn the lanes' bank requests into the banks' lane requests
  for (genvar b = 0; b < BANKS; b++) begin : g_hit_bank
    for (genvar i = 0; i < SLICES; i++) begin : g_hit_lane
      assign bank_hit[b][i] = request_hit[i][b];
    end
  end

  // Collect each lane's grant
  for (genvar i = 0; i < SLICES; i++) begin : g_granted
    for (genvar b = 0; b < BANKS; b++) begin : g_bank_grant
      assign lane_grants[i][b] = bank_grant[b][i];
    end
    assign lane_granted[i] = lane_grants[i] != '0;
    assign lane_granted_twice[i] = (lane_grants[i] & (lane_grants[i] - 1'b1)) != '0;
  end

  // Lanes
  for (genvar i = 0; i < SLICES; i++) begin : g_lane
    vbw_binning_lane #(
      .LANE (i)
    ) u_lane (
      .clock             (clock[i / 2]),
      .reset             (reset[i / 2]),
      .scan_en           (scan_en),
      .smp_valid         (smp_valid[i]),
      .smp_data          (smp_data[i * REC_WIDTH +: REC_WIDTH]),
      .smp_credit        (smp_credit[i]),
      .list_valid        (list_valid[i]),
      .list_data         (list_data[i * ENTRY_WIDTH +: ENTRY_WIDTH]),
      .list_ready        (list_ready[i]),
      .request_hit       (request_hit[i]),
      .request_material  (request_material[i]),
      .frame_end_reached (frame_end_reached[i]),
      .room_one          (room_one[i]),
      .room_two          (room_two[i]),
      .granted           (lane_granted[i]),
      .bank_grants       (stage_grant),
      .bank_counts       (bank_count),
      .bank_extras       (bank_extra),
      .pass_release      (pass_release),
      .pass_write        (pass_write),
      .pass_kind         (pass_kind),
      .pass_offset       (pass_offset[i]),
      .frame_done        (frame_done),
      .frame_end_sent    (frame_end_sent[i])
    );
  end

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vbw_binning_bank u_bank (
      .clock                (clock[b / 2]),
      .reset                (reset[b / 2]),
      .scan_en              (scan_en),
      .hit                  (bank_hit[b]),
      .request_material     (request_material),
      .same_material        (same_material),
      .grant                (bank_grant[b]),
      .stage_grant          (stage_grant[b]),
      .count                (bank_count[b]),
      .count_extra          (bank_extra[b]),
      .control_zero         (control_zero),
      .control_zero_address (control_zero_address),
      .control_read         (control_read),
      .control_read_address (control_read_address),
      .bist_active          (bist_active),
      .bist_read_enable     (bist_read_enable),
      .bist_read_address    (bist_read_address),
      .bist_write_enable    (bist_write_enable),
      .bist_write_address   (bist_write_address),
      .bist_write_data      (bist_write_data),
      .ram_read_data        (ram_read_data[b * RAM_BITS +: RAM_BITS])
    );
  end

  // Clear, prefix pass and frame end
  vbw_binning_control u_control (
    .clock                (clock[0]),
    .reset                (reset[0]),
    .scan_en              (scan_en),
    .frame_end_reached    (frame_end_reached),
    .room_one             (room_one),
    .room_two             (room_two),
    .frame_end_sent       (frame_end_sent),
    .bank_count           (bank_count),
    .bist_active          (bist_active),
    .control_zero         (control_zero),
    .control_zero_address (control_zero_address),
    .control_read         (control_read),
    .control_read_address (control_read_address),
    .pass_release         (pass_release),
    .pass_write           (pass_write),
    .pass_kind            (pass_kind),
    .pass_offset          (pass_offset),
    .counters_ready       (counters_ready),
    .frame_done           (frame_done)
  );

  // Start the checks once a reset has held for two edges
  // Before it the registers hold whatever power-up left, and a check of them would fail for no fault. A single
  // edge of reset can also come from the power-up state of the reset registers themselves.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;
  always_ff @(posedge clock[0]) begin
    reset_seen <= reset[0];
    if (reset[0] && reset_seen) begin
      checking <= 1'b1;
    end
  end

  // Grant check
  double_grant: assert property (@(posedge clock[0]) disable iff (reset[0] || !checking)
    lane_granted_twice == '0);

endmodule
