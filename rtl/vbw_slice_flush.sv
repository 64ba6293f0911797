// Flush record output

module vbw_slice_flush
  import vbw_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                                 clock,
  input  logic                                                 rst,
  input  logic                                                 scan_en,
  input  logic                                                 flush_active,
  input  logic                                                 frame_end_active,
  input  logic [TILE_BITS-1:0]                                 tile_x,
  input  logic [TILE_BITS-1:0]                                 tile_y,
  input  logic [LANES-1:0][TILE_STAMPS-1:0]                    sample_valid,
  input  logic [LANES-1:0][ID_BITS-1:0]                        candidate_id,
  input  logic [LANES-1:0][MATERIAL_BITS-1:0]                  candidate_material,
  output logic                                                 clear,
  output logic [LANES-1:0]                                     send,
  output logic                                                 flush_done,
  output logic                                                 credit_ready,
  input  logic                                                 smp_credit,
  output logic                                                 smp_valid,
  output logic [REC_WIDTH-1:0]                                 smp_data
);

  localparam int LEVELS = $clog2(TILE_SAMPLES);
  localparam int ROWS = TILE_SAMPLES / 8;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int CREDIT_BITS = $clog2(RECEIVE_DEPTH + 1);

  logic [TILE_SAMPLES-1:0]                    valid_by_index;
  logic                                       loaded;
  logic [TILE_SAMPLES-1:0]                    pending;
  logic [LEVELS:0][TILE_SAMPLES-1:0]          pending_at_or_below;
  logic                                       samples_left;
  logic [TILE_SAMPLES-1:0]                    first;
  logic [ROWS-1:0]                            first_row;
  logic [7:0]                                 first_column;
  logic                                       advance;
  logic                                       take_sample;
  logic                                       take_frame_end;
  logic                                       take;
  logic                                       select_clock;
  logic                                       select_valid;
  logic                                       select_frame_end;
  logic [ROWS-1:0]                            select_row;
  logic [7:0]                                 select_column;
  logic [LANES-1:0]                           select_lane;
  logic [ID_BITS-1:0]                         select_id;
  logic [MATERIAL_BITS-1:0]                   select_material;
  logic [ROW_BITS-1:0]                        select_y;
  logic [2:0]                                 select_x;
  logic [REC_WIDTH-1:0]                       record;
  logic                                       record_clock;
  logic                                       credit_return;
  logic [CREDIT_BITS-1:0]                     credit_count;

  // Order the valid bits by sample index 8*y + x
  for (genvar e = 0; e < TILE_STAMPS; e++) begin : entry
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_order
      localparam int INDEX = 8 * (4 * (e / 2) + lane / 4) + 4 * (e % 2) + lane % 4;

      assign valid_by_index[INDEX] = sample_valid[lane][e];
    end
  end

  // Take the valid bits over and clear them in the buffer, so the send loop stays local
  assign clear = flush_active && !loaded;
  assign flush_done = flush_active && loaded && !samples_left;

  always_ff @(posedge clock) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (clear) begin
      loaded <= 1'b1;
    end else if (flush_done) begin
      loaded <= 1'b0;
    end
  end

  assign advance = flush_active && loaded && credit_ready;

  always_ff @(posedge clock) begin
    if (rst) begin
      pending <= '0;
    end else if (clear) begin
      pending <= valid_by_index;
    end else if (advance) begin
      pending <= pending & ~first;
    end
  end

  // Find the lowest pending sample by a parallel prefix OR
  assign pending_at_or_below[0] = pending;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < TILE_SAMPLES; i++) begin : bit_or
      if (i >= SPAN) begin : combine
        assign pending_at_or_below[level+1][i] = pending_at_or_below[level][i] || pending_at_or_below[level][i-SPAN];
      end else begin : pass
        assign pending_at_or_below[level+1][i] = pending_at_or_below[level][i];
      end
    end
  end

  assign first = pending & ~{pending_at_or_below[LEVELS][TILE_SAMPLES-2:0], 1'b0};
  assign samples_left = pending_at_or_below[LEVELS][TILE_SAMPLES-1];

  for (genvar r = 0; r < ROWS; r++) begin : row_select
    assign first_row[r] = |first[8*r+:8];
  end

  for (genvar c = 0; c < 8; c++) begin : column_select
    logic [ROWS-1:0] in_column;

    for (genvar r = 0; r < ROWS; r++) begin : row
      assign in_column[r] = first[8*r+c];
    end

    assign first_column[c] = |in_column;
  end

  // Spend a record credit on each sample, and on the frame end after the last one
  assign take_sample = advance && samples_left;
  assign take_frame_end = frame_end_active && credit_ready;
  assign take = take_sample || take_frame_end;

  // Select register
  vbw_clock_gate u_select_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (select_clock)
  );

  always_ff @(posedge clock) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= take;
    end
  end

  always_ff @(posedge select_clock) begin
    select_frame_end <= take_frame_end;
    select_row <= first_row;
    select_column <= first_column;
  end

  // Find the lane of the selected sample, lane x % 4 + 4 * (y % 4)
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_select
    logic [ROWS/4-1:0] in_row;
    logic [1:0]        in_column;

    for (genvar k = 0; k < ROWS / 4; k++) begin : row
      assign in_row[k] = select_row[4*k+lane/4];
    end

    for (genvar k = 0; k < 2; k++) begin : column
      assign in_column[k] = select_column[4*k+lane%4];
    end

    assign select_lane[lane] = |in_row && |in_column;
  end

  // Send the selected sample, which is its lane's candidate in this cycle
  assign send = select_lane & {LANES{select_valid && !select_frame_end}};

  // Read the selected sample from its lane
  always_comb begin
    select_id = '0;
    select_material = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      select_id = select_id | (candidate_id[lane] & {ID_BITS{select_lane[lane]}});
      select_material = select_material | (candidate_material[lane] & {MATERIAL_BITS{select_lane[lane]}});
    end
  end

  always_comb begin
    select_y = '0;
    for (int r = 0; r < ROWS; r++) begin
      select_y = select_y | (ROW_BITS'(r) & {ROW_BITS{select_row[r]}});
    end
  end

  always_comb begin
    select_x = '0;
    for (int c = 0; c < 8; c++) begin
      select_x = select_x | (3'(c) & {3{select_column[c]}});
    end
  end

  // Assemble the record. The walker changes its tile at the earliest on the edge that stores the last record of a flush, so every record carries the tile flushed.
  always_comb begin
    record = '0;
    if (select_frame_end) begin
      record[REC_KIND] = REC_FRAME_END_KIND;
    end else begin
      record[REC_KIND] = REC_SAMPLE_KIND;
      record[REC_MATERIAL+:MATERIAL_BITS] = select_material;
      record[REC_ID+:ID_BITS] = select_id;
      record[REC_TILE_X+:TILE_BITS] = tile_x;
      record[REC_TILE_Y+:TILE_BITS] = tile_y;
      record[REC_SAMPLE+:SAMPLE_BITS] = SAMPLE_BITS'({select_y, select_x});
    end
  end

  // Output register
  vbw_clock_gate u_record_gate (
    .clock       (clock),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    smp_data <= record;
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= select_valid;
    end
  end

  // Record credits
  always_ff @(posedge clock) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= smp_credit;
    end
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      credit_count <= CREDIT_BITS'(RECEIVE_DEPTH);
    end else if (take && !credit_return) begin
      credit_count <= credit_count - 1'b1;
    end else if (!take && credit_return) begin
      credit_count <= credit_count + 1'b1;
    end
  end

  // Spend a returning credit in the cycle in which it arrives, which takes one register out of the record credit loop
  assign credit_ready = credit_count != '0 || credit_return;

  // Start the checks once a reset has held for two edges
  // Before it the registers hold whatever power-up left, and a check of them would fail for no fault. A single
  // edge of reset can also come from the power-up state of the reset registers themselves.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;
  always_ff @(posedge clock) begin
    reset_seen <= rst;
    if (rst && reset_seen) begin
      checking <= 1'b1;
    end
  end

  // Check that the top never returns more credits than it was given
  always_ff @(posedge clock) begin
    if (checking && !rst && credit_return && !take) begin
      assert (credit_count != CREDIT_BITS'(RECEIVE_DEPTH));
    end
  end

endmodule
