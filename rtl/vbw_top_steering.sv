// Triangle steering and slice credits

module vbw_top_steering
  import vbw_pkg::*;
#(
  parameter int PACKET_BITS = PKT_DZDY + DEPTH_BITS
) (
  input  logic [3:0]             clock,
  input  logic [3:0]             reset,
  input  logic                   scan_en,
  input  logic                   head_valid,
  input  logic [PACKET_BITS-1:0] head_data,
  output logic                   head_take,
  input  logic [SLICES-1:0]      slice_taken,
  output logic [SLICES-1:0]      slice_valid,
  output logic [PACKET_BITS-1:0] slice_data
);

  localparam int GROUP_BITS = (PACKET_BITS + 3) / 4;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                                triangle;
  logic [SLICE_BITS-1:0]               target;
  logic [SLICES-1:0]                   has_credit;
  logic [SLICES-1:0]                   send;
  logic [3:0]                          broadcast_clock;

  // Decode the head packet
  assign triangle = head_data[PKT_KIND +: 2] == KIND_TRIANGLE;
  assign target = {head_data[PKT_TILE_Y], head_data[PKT_TILE_X +: 2]};

  // Send a triangle on a credit of its slice, and any other packet on a credit of every slice
  assign head_take = head_valid && (triangle ? has_credit[target] : &has_credit);

  for (genvar i = 0; i < SLICES; i++) begin : slice
    logic                   taken;
    logic [CREDIT_BITS-1:0] credit;
    logic                   valid;

    assign has_credit[i] = credit != '0;
    assign send[i] = head_take && (!triangle || target == SLICE_BITS'(i));

    // Register the returned credit at the end of its wire
    always_ff @(posedge clock[i / 2]) begin
      if (reset[i / 2]) begin
        taken <= 1'b0;
      end else begin
        taken <= slice_taken[i];
      end
    end

    // Count free queue entries. The slice frees an entry at edge n and drives tri_taken from n,
    // taken is set at n + 1, the count at n + 2, the slice valid at n + 3, and the entry is written
    // again at n + 4, within the 2 x TILE_STAMPS cycles that the walker spends on the other entry.
    always_ff @(posedge clock[i / 2]) begin
      if (reset[i / 2]) begin
        credit <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit <= credit + CREDIT_BITS'(taken) - CREDIT_BITS'(send[i]);
      end
    end

    always_ff @(posedge clock[i / 2]) begin
      if (reset[i / 2]) begin
        valid <= 1'b0;
      end else begin
        valid <= send[i];
      end
    end

    assign slice_valid[i] = valid;

    // Start the checks once a reset has held for two edges
    // Before it the registers hold whatever power-up left, and a check of them would fail for no fault. A single
    // edge of reset can also come from the power-up state of the reset registers themselves.
    logic reset_seen = 1'b0;
    logic checking = 1'b0;
    always_ff @(posedge clock[i / 2]) begin
      reset_seen <= reset[i / 2];
      if (reset[i / 2] && reset_seen) begin
        checking <= 1'b1;
      end
    end

    // Check that a credit returns only to a slice that used it
    assert property (@(posedge clock[i / 2]) disable iff (reset[i / 2] || !checking) !(taken && credit == CREDIT_BITS'(QUEUE_DEPTH) && !send[i]));
  end

  // Broadcast the packet, split over the four clock groups
  for (genvar k = 0; k < 4; k++) begin : group
    localparam int LOW = k * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS > PACKET_BITS ? PACKET_BITS : LOW + GROUP_BITS) - 1;

    vbw_clock_gate u_broadcast_gate (
      .clock       (clock[k]),
      .enable      (head_take),
      .test_enable (scan_en),
      .gated_clock (broadcast_clock[k])
    );

    logic [HIGH:LOW] broadcast_bits;

    always_ff @(posedge broadcast_clock[k]) begin
      broadcast_bits <= head_data[HIGH:LOW];
    end

    assign slice_data[HIGH:LOW] = broadcast_bits;
  end

endmodule
