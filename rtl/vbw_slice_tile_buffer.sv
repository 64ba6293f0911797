// Tile buffer

module vbw_slice_tile_buffer
  import vbw_pkg::*;
#(
  parameter int ENTRY_BITS = $clog2(TILE_STAMPS),
  parameter int LANES = 16
) (
  input  logic                                                 clock,
  input  logic                                                 rst,
  input  logic                                                 scan_en,
  input  logic                                                 read_valid,
  input  logic [ENTRY_BITS-1:0]                                read_entry,
  input  logic [1:0]                                           read_function,
  input  logic [ID_BITS-1:0]                                   read_id,
  input  logic [MATERIAL_BITS-1:0]                             read_material,
  input  logic [LANES-1:0]                                     read_covered,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]                     read_depth,
  output logic                                                 compare_valid,
  input  logic                                                 clear,
  input  logic [LANES-1:0]                                     send,
  output logic [LANES-1:0][TILE_STAMPS-1:0]                    sample_valid,
  output logic [LANES-1:0][ID_BITS-1:0]                        candidate_id,
  output logic [LANES-1:0][MATERIAL_BITS-1:0]                  candidate_material
);

  logic                       compare_clock;
  logic [ENTRY_BITS-1:0]      compare_entry;
  logic [1:0]                 compare_function;
  logic [ID_BITS-1:0]         compare_id;
  logic [MATERIAL_BITS-1:0]   compare_material;

  // Shared fields of the compare stage
  vbw_clock_gate u_compare_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge clock) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge compare_clock) begin
    compare_entry <= read_entry;
    compare_function <= read_function;
    compare_id <= read_id;
    compare_material <= read_material;
  end

  // Sample lanes, placed as one column each
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_column
    vbw_slice_buffer_lane u_lane (
      .clock              (clock),
      .rst                (rst),
      .scan_en            (scan_en),
      .read_valid         (read_valid),
      .read_entry         (read_entry),
      .read_covered       (read_covered[lane]),
      .read_depth         (read_depth[lane]),
      .compare_valid      (compare_valid),
      .compare_entry      (compare_entry),
      .compare_function   (compare_function),
      .compare_id         (compare_id),
      .compare_material   (compare_material),
      .clear              (clear),
      .send               (send[lane]),
      .sample_valid       (sample_valid[lane]),
      .candidate_id       (candidate_id[lane]),
      .candidate_material (candidate_material[lane])
    );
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

  // Check that stage C never writes the entry that stage R reads, so no forward path is needed
  always_ff @(posedge clock) begin
    if (checking && !rst && read_valid && compare_valid) begin
      assert (read_entry != compare_entry);
    end
  end

endmodule
