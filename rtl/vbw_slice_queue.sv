// Slice packet queue

module vbw_slice_queue
  import vbw_pkg::*;
#(
  parameter int PACKET_BITS = PKT_DZDY + DEPTH_BITS
) (
  input  logic                   clock,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   write_valid,
  input  logic [PACKET_BITS-1:0] write_data,
  input  logic                   take,
  input  logic                   tile_held,
  input  logic [TILE_BITS-1:0]   tile_x,
  input  logic [TILE_BITS-1:0]   tile_y,
  output logic                   head_valid,
  output logic [PACKET_BITS-1:0] head_data,
  output logic                   head_other_tile,
  output logic                   taken
);

  logic                   head_clock;
  logic                   tail_clock;
  logic                   head_load;
  logic                   head_shift;
  logic                   tail_load;
  logic                   tail_valid;
  logic [PACKET_BITS-1:0] tail_data;

  // Keep the head in a fixed register, so that the walker reads it without a select. The tail moves up when the head leaves.
  assign head_shift = take && tail_valid;
  assign head_load = head_shift || (write_valid && (!head_valid || take));
  assign tail_load = write_valid && head_valid && (!take || tail_valid);

  vbw_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  vbw_clock_gate u_tail_gate (
    .clock       (clock),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_shift ? tail_data : write_data;
  end

  always_ff @(posedge tail_clock) begin
    tail_data <= write_data;
  end

  always_ff @(posedge clock) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !take);
      tail_valid <= tail_load || (tail_valid && !take);
    end
  end

  // Compare the head with the tile held
  assign head_other_tile = tile_held && (head_data[PKT_TILE_X+:TILE_BITS] != tile_x || head_data[PKT_TILE_Y+:TILE_BITS] != tile_y);

  // Credit return
  always_ff @(posedge clock) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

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

  // Check the credit protocol: the top writes only while an entry is free
  always_ff @(posedge clock) begin
    if (checking && !rst && write_valid) begin
      assert (!tail_valid || take);
    end
  end

endmodule
