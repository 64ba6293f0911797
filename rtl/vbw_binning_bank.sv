// Counter bank

module vbw_binning_bank
  import vbw_pkg::*;
#(
  parameter int GRANT_BITS = $clog2(SLICES + 1)
) (
  input  logic                                 clock,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [SLICES-1:0]                    hit,
  input  logic [SLICES-1:0][MATERIAL_BITS-1:0] request_material,
  input  logic [SLICES-1:0][SLICES-1:0]        same_material,
  output logic [SLICES-1:0]                    grant,
  output logic [SLICES-1:0]                    stage_grant,
  output logic [COUNT_BITS-1:0]                count,
  output logic [GRANT_BITS-1:0]                count_extra,
  input  logic                                 control_zero,
  input  logic [RAM_ADDR_BITS-1:0]             control_zero_address,
  input  logic                                 control_read,
  input  logic [RAM_ADDR_BITS-1:0]             control_read_address,
  input  logic                                 bist_active,
  input  logic                                 bist_read_enable,
  input  logic [RAM_ADDR_BITS-1:0]             bist_read_address,
  input  logic                                 bist_write_enable,
  input  logic [RAM_ADDR_BITS-1:0]             bist_write_address,
  input  logic [RAM_BITS-1:0]                  bist_write_data,
  output logic [RAM_BITS-1:0]                  ram_read_data
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [SLICES-1:0]        priority_mask;
  logic [SLICES-1:0]        upper;
  logic                     any_upper;
  logic [SLICES-1:0]        first_upper;
  logic [SLICES-1:0]        first_hit;
  logic [SLICES-1:0]        winner;
  logic [SLICES-1:0]        above_winner;
  logic [SLICES-1:0]        same_as_stage;
  logic [SLICES-1:0]        same_as_write;
  logic                     any;
  logic [RAM_ADDR_BITS-1:0] read_address;
  logic [RAM_ADDR_BITS-1:0] lane_address [SLICES];
  logic                     stage_valid;
  logic [RAM_ADDR_BITS-1:0] stage_address;
  logic                     bypass_near;
  logic                     bypass_far;
  logic [GRANT_BITS-1:0]    granted_count;
  logic [COUNT_BITS-1:0]    count_held;
  logic [GRANT_BITS-1:0]    granted_held;
  logic [COUNT_BITS-1:0]    sum;
  logic [COUNT_BITS-1:0]    sum_held;
  logic [COUNT_BITS-1:0]    count_total;
  logic                     write_valid;
  logic [RAM_ADDR_BITS-1:0] write_address;
  logic                     ram_read_enable;
  logic [RAM_ADDR_BITS-1:0] ram_read_address;
  logic                     ram_write_enable;
  logic [RAM_ADDR_BITS-1:0] ram_write_address;
  logic [RAM_BITS-1:0]      ram_write_data;

  // Pick the round-robin winner
  assign upper = hit & priority_mask;
  assign any_upper = upper != '0;
  assign any = hit != '0;

  for (genvar i = 0; i < SLICES; i++) begin : g_winner
    localparam logic [SLICES-1:0] BELOW = SLICES'((1 << i) - 1);
    assign first_upper[i] = upper[i] && (upper & BELOW) == '0;
    assign first_hit[i] = hit[i] && (hit & BELOW) == '0;
    assign winner[i] = any_upper ? first_upper[i] : first_hit[i];
    assign above_winner[i] = (winner & BELOW) != '0;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_address
    assign lane_address[k] = {RAM_ADDR_BITS{winner[k]}} & request_material[k][MATERIAL_BITS-1:BANK_BITS];
  end

  always_comb begin
    read_address = '0;
    for (int k = 0; k < SLICES; k++) begin
      read_address = read_address | lane_address[k];
    end
  end

  // Merge every lane that asks for the winner's material
  for (genvar i = 0; i < SLICES; i++) begin : g_grant
    assign grant[i] = hit[i] && (winner & same_material[i]) != '0;
  end

  // Compare each lane's address with the two writes still to come, ahead of the winner
  for (genvar i = 0; i < SLICES; i++) begin : g_same
    assign same_as_stage[i] = request_material[i][MATERIAL_BITS-1:BANK_BITS] == stage_address;
    assign same_as_write[i] = request_material[i][MATERIAL_BITS-1:BANK_BITS] == write_address;
  end

  // Grant register, with the SRAM read at the same edge
  // A count is written back two edges after its read, so a read in either of the next two cycles
  // finds the old word and takes the count from the bank instead.
  always_ff @(posedge clock) begin
    if (reset) begin
      priority_mask <= '0;
      stage_valid <= 1'b0;
      stage_grant <= '0;
      bypass_near <= 1'b0;
      bypass_far <= 1'b0;
    end else begin
      if (any) begin
        priority_mask <= above_winner;
      end
      stage_valid <= any;
      stage_grant <= grant;
      bypass_near <= stage_valid && (winner & same_as_stage) != '0;
      bypass_far <= write_valid && (winner & same_as_write) != '0;
    end
  end

  vbw_binning_register #(
    .WIDTH (RAM_ADDR_BITS)
  ) u_stage (
    .clock    (clock),
    .enable   (any),
    .scan_en  (scan_en),
    .data_in  (read_address),
    .data_out (stage_address)
  );

  // Give the count of the granted material
  // After a grant of the same address in the cycle before, the count is that grant's count plus its
  // lanes. The lanes receive the two parts and add them at the pop, so no add follows the SRAM read.
  vbw_binning_adder #(
    .WIDTH (COUNT_BITS)
  ) u_sum_adder (
    .a   (count_held),
    .b   (COUNT_BITS'(granted_held)),
    .sum (sum)
  );

  assign count = bypass_near ? count_held : bypass_far ? sum_held : ram_read_data[COUNT_BITS-1:0];
  assign count_extra = bypass_near ? granted_held : '0;
  assign count_total = bypass_near ? sum : count;

  // Count the granted lanes
  always_comb begin
    granted_count = '0;
    for (int k = 0; k < SLICES; k++) begin
      granted_count = granted_count + GRANT_BITS'(stage_grant[k]);
    end
  end

  // Hold the count and the lanes of each grant for the add and the write-back in the next cycle
  vbw_binning_register #(
    .WIDTH (COUNT_BITS + GRANT_BITS)
  ) u_held (
    .clock    (clock),
    .enable   (stage_valid),
    .scan_en  (scan_en),
    .data_in  ({count_total, granted_count}),
    .data_out ({count_held, granted_held})
  );

  // Keep the sum being written for the read two cycles after its grant
  vbw_binning_register #(
    .WIDTH (COUNT_BITS)
  ) u_sum (
    .clock    (clock),
    .enable   (write_valid),
    .scan_en  (scan_en),
    .data_in  (sum),
    .data_out (sum_held)
  );

  // Write stage
  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid;
    end
  end

  vbw_binning_register #(
    .WIDTH (RAM_ADDR_BITS)
  ) u_write (
    .clock    (clock),
    .enable   (stage_valid),
    .scan_en  (scan_en),
    .data_in  (stage_address),
    .data_out (write_address)
  );

  // SRAM ports, owned by the BIST while it runs
  // The control writes its zeros directly, since no grant is in flight while it clears or lists.
  assign ram_read_enable = bist_active ? bist_read_enable : control_read || any;
  assign ram_read_address = bist_active ? bist_read_address
                          : control_read ? control_read_address : read_address;
  assign ram_write_enable = bist_active ? bist_write_enable : control_zero || write_valid;
  assign ram_write_address = bist_active ? bist_write_address
                           : control_zero ? control_zero_address : write_address;
  assign ram_write_data = bist_active ? bist_write_data
                        : {{(RAM_BITS - COUNT_BITS){1'b0}}, control_zero ? COUNT_BITS'(0) : sum};

  vbw_counter_ram u_ram (
    .clock         (clock),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  // Start the checks once a reset has held for two edges
  // Before it the registers hold whatever power-up left, and a check of them would fail for no fault. A single
  // edge of reset can also come from the power-up state of the reset registers themselves.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;
  always_ff @(posedge clock) begin
    reset_seen <= reset;
    if (reset && reset_seen) begin
      checking <= 1'b1;
    end
  end

  // Protocol checks
  request_during_control: assert property (@(posedge clock) disable iff (reset || !checking)
    !((control_zero || control_read) && any));
  zero_over_count_write: assert property (@(posedge clock) disable iff (reset || !checking)
    !(control_zero && (stage_valid || write_valid)));
  pass_read_over_count_write: assert property (@(posedge clock) disable iff (reset || !checking)
    !(control_read && (stage_valid || write_valid)));
  grant_outside_bank: assert property (@(posedge clock) disable iff (reset || !checking)
    (grant & ~hit) == '0);

endmodule
