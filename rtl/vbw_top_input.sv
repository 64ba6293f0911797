// Triangle port input registers

module vbw_top_input
  import vbw_pkg::*;
#(
  parameter int PACKET_BITS = PKT_DZDY + DEPTH_BITS
) (
  input  logic [3:0]             clock,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   reset_sync_n,
  input  logic                   tri_valid,
  input  logic [PACKET_BITS-1:0] tri_data,
  output logic                   tri_ready,
  output logic                   head_valid,
  output logic [PACKET_BITS-1:0] head_data,
  input  logic                   head_take,
  input  logic                   counters_ready,
  input  logic                   frame_done,
  input  logic                   bist_hold,
  output logic                   port_held
);

  localparam int GROUP_BITS = (PACKET_BITS + 3) / 4;

  logic                   counters_ready_west;
  logic                   frame_done_west;
  logic                   bist_hold_west;
  logic                   port_open;
  logic                   accept;
  logic                   frame_end;
  logic                   head_free;
  logic                   head_load;
  logic                   skid_load;
  logic                   skid_valid;
  logic                   skid_valid_next;
  logic                   frame_wait;
  logic                   frame_wait_next;
  logic                   idle;
  logic                   idle_next;
  logic                   hold;
  logic [3:0]             head_clock;
  logic [3:0]             skid_clock;

  // Receive the binning and BIST state
  // These signals come from registers in the east column, so they cross the die into registers here and
  // reach the port logic a cycle later.
  always_ff @(posedge clock[0]) begin
    if (reset) begin
      counters_ready_west <= 1'b0;
      frame_done_west <= 1'b0;
      bist_hold_west <= 1'b0;
    end else begin
      counters_ready_west <= counters_ready;
      frame_done_west <= frame_done;
      bist_hold_west <= bist_hold;
    end
  end

  // Gate the ready with the synchronized reset, so that the port closes at the second edge that samples the reset
  assign tri_ready = port_open && reset_sync_n;
  assign accept = tri_valid && tri_ready;
  assign frame_end = tri_data[PKT_KIND +: 2] == KIND_FRAME_END;

  // Load the head from the skid entry first, else from the port
  assign head_free = !head_valid || head_take;
  assign head_load = head_free && (skid_valid || accept);
  assign skid_load = accept && !head_free;
  assign skid_valid_next = !head_free && (skid_valid || accept);

  always_ff @(posedge clock[0]) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= !head_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
    end
  end

  // Hold the port closed from a frame end until its entries are listed
  assign frame_wait_next = (accept && frame_end) || (frame_wait && !frame_done_west);

  always_ff @(posedge clock[0]) begin
    if (reset) begin
      frame_wait <= 1'b0;
    end else begin
      frame_wait <= frame_wait_next;
    end
  end

  // Mark the unit idle from reset or frame_done until the next packet
  assign idle_next = !accept && (idle || frame_done_west);

  always_ff @(posedge clock[0]) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_next;
    end
  end

  // Close the port for a BIST request while the unit is idle
  // port_held tells the BIST that the port stays closed and idle for as long as the request lasts.
  assign hold = bist_hold_west && idle_next;

  always_ff @(posedge clock[0]) begin
    if (reset) begin
      port_held <= 1'b0;
    end else begin
      port_held <= hold;
    end
  end

  // Register the ready, open only while the skid entry is free
  always_ff @(posedge clock[0]) begin
    if (reset) begin
      port_open <= 1'b0;
    end else begin
      port_open <= counters_ready_west && !hold && !skid_valid_next && !frame_wait_next;
    end
  end

  // Split the packet registers over the four clock groups
  for (genvar k = 0; k < 4; k++) begin : group
    localparam int LOW = k * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS > PACKET_BITS ? PACKET_BITS : LOW + GROUP_BITS) - 1;

    vbw_clock_gate u_head_gate (
      .clock       (clock[k]),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clock (head_clock[k])
    );

    vbw_clock_gate u_skid_gate (
      .clock       (clock[k]),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clock (skid_clock[k])
    );

    logic            skid_select;
    logic [HIGH:LOW] head_bits;
    logic [HIGH:LOW] skid_bits;

    // Copy the skid valid for the head multiplexers of this group, kept apart from the original in synthesis
    (* keep *) always_ff @(posedge clock[k]) begin
      if (reset) begin
        skid_select <= 1'b0;
      end else begin
        skid_select <= skid_valid_next;
      end
    end

    always_ff @(posedge head_clock[k]) begin
      head_bits <= skid_select ? skid_bits : tri_data[HIGH:LOW];
    end

    always_ff @(posedge skid_clock[k]) begin
      skid_bits <= tri_data[HIGH:LOW];
    end

    assign head_data[HIGH:LOW] = head_bits;
  end

  // Start the checks once a reset has held for two edges
  // Before it the registers hold whatever power-up left, and a check of them would fail for no fault. A single
  // edge of reset can also come from the power-up state of the reset registers themselves.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;
  always_ff @(posedge clock[0]) begin
    reset_seen <= reset;
    if (reset && reset_seen) begin
      checking <= 1'b1;
    end
  end

  // Check that the skid entry never overflows
  assert property (@(posedge clock[0]) disable iff (reset || !checking) !(skid_load && skid_valid));

endmodule
