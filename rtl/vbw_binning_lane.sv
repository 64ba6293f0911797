// Binning lane

module vbw_binning_lane
  import vbw_pkg::*;
#(
  parameter int LANE = 0,
  parameter int GRANT_BITS = $clog2(SLICES + 1)
) (
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             smp_valid,
  input  logic [REC_WIDTH-1:0]             smp_data,
  output logic                             smp_credit,
  output logic                             list_valid,
  output logic [ENTRY_WIDTH-1:0]           list_data,
  input  logic                             list_ready,
  output logic [BANKS-1:0]                 request_hit,
  output logic [MATERIAL_BITS-1:0]         request_material,
  output logic                             frame_end_reached,
  output logic                             room_one,
  output logic                             room_two,
  input  logic                             granted,
  input  logic [BANKS-1:0][SLICES-1:0]     bank_grants,
  input  logic [BANKS-1:0][COUNT_BITS-1:0] bank_counts,
  input  logic [BANKS-1:0][GRANT_BITS-1:0] bank_extras,
  input  logic                             pass_release,
  input  logic                             pass_write,
  input  logic [1:0]                       pass_kind,
  input  logic [OFFSET_BITS-1:0]           pass_offset,
  input  logic                             frame_done,
  output logic                             frame_end_sent
);

  // The credit loop holds eight registers: the slice's select and output
  // registers, receive, request, grant with SRAM read, offset write and
  // smp_credit here, then the slice's credit input, whose credit the slice
  // spends in the same cycle. So RECEIVE_DEPTH is 8, and one record per cycle
  // keeps flowing. The receive register holds its record while the buffer is
  // full, so the buffer has one entry less than RECEIVE_DEPTH.
  localparam int BUFFER_DEPTH = RECEIVE_DEPTH - 1;
  localparam int BUFFER_POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int BUFFER_COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  // A sample's entry is reserved at its grant and written at the next edge.
  // A pass entry is reserved as it is written, since the pass lists an address
  // only when every lane has room. An entry keeps the count and the lane's
  // rank apart, so that the add happens at the pop and not behind the SRAM read.
  // The rank field also takes the lanes of a grant that the bank has not yet
  // added to the count, up to 7 + 8.
  localparam int OFFSET_DEPTH = 4;
  localparam int OFFSET_POINTER_BITS = $clog2(OFFSET_DEPTH);
  localparam int OFFSET_COUNT_BITS = $clog2(OFFSET_DEPTH + 1);
  localparam int RANK_BITS = $clog2(SLICES);
  localparam int OFFSET_ENTRY_BITS = 2 + GRANT_BITS + OFFSET_BITS;

  localparam int REQUEST_BITS = REC_MATERIAL + MATERIAL_BITS;
  localparam int LANE_BITS = $clog2(SLICES);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam logic [LANE_BITS-1:0] LANE_INDEX = LANE_BITS'(LANE);

  function automatic logic [BUFFER_POINTER_BITS-1:0] buffer_step(
    input logic [BUFFER_POINTER_BITS-1:0] pointer
  );
    if (pointer == BUFFER_POINTER_BITS'(BUFFER_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [OFFSET_POINTER_BITS-1:0] offset_step(
    input logic [OFFSET_POINTER_BITS-1:0] pointer
  );
    if (pointer == OFFSET_POINTER_BITS'(OFFSET_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  logic                                          receive_valid;
  logic [REC_WIDTH-1:0]                          receive_record;
  logic                                          receive_move;
  logic [REC_WIDTH-1:0]                          buffer [BUFFER_DEPTH];
  logic [BUFFER_POINTER_BITS-1:0]                request_step;
  logic [REQUEST_BITS-1:0]                       next_buffered;
  logic [BUFFER_POINTER_BITS-1:0]                write_pointer;
  logic [BUFFER_POINTER_BITS-1:0]                request_pointer;
  logic [BUFFER_DEPTH-1:0]                       read_select;
  logic [BUFFER_COUNT_BITS-1:0]                  stored;
  logic [BUFFER_COUNT_BITS-1:0]                  pending;
  logic [BUFFER_COUNT_BITS-1:0]                  pending_advanced;
  logic [BUFFER_COUNT_BITS-1:0]                  pending_held;
  logic                                          buffer_full;
  logic                                          advance;
  logic                                          record_free;
  logic [REQUEST_BITS-1:0]                       request_record;
  logic [REQUEST_BITS-1:0]                       request_next;
  logic                                          request_load;
  logic [REQUEST_BITS-1:0]                       hold_record;
  logic                                          advance_exists;
  logic                                          hold_exists;
  logic                                          room_after_reserve;
  logic                                          room_without_reserve;
  logic                                          other_room;
  logic [BANKS-1:0]                              advance_hit;
  logic [BANKS-1:0]                              hold_hit;
  logic [BANKS-1:0]                              other_hit;
  logic                                          stage_granted;
  logic [COUNT_BITS-1:0]                         stage_count;
  logic [GRANT_BITS-1:0]                         stage_extra;
  logic [SLICES-1:0]                             stage_lanes;
  logic [RANK_BITS-1:0]                          rank;
  logic [GRANT_BITS-1:0]                         rank_total;
  logic [OFFSET_ENTRY_BITS-1:0]                  offset_entries [OFFSET_DEPTH];
  logic [OFFSET_ENTRY_BITS-1:0]                  head_entry;
  logic [BANKS-1:0]                              granted_by;
  logic [COUNT_BITS-1:0]                         granted_counts [BANKS];
  logic [GRANT_BITS-1:0]                         granted_extras [BANKS];
  logic [SLICES-1:0]                             granted_lanes [BANKS];
  logic [OFFSET_ENTRY_BITS-1:0]                  offset_next;
  logic                                          offset_write;
  logic [OFFSET_POINTER_BITS-1:0]                offset_write_pointer;
  logic [OFFSET_DEPTH-1:0]                       offset_read_select;
  logic [OFFSET_COUNT_BITS-1:0]                  offset_count;
  logic [OFFSET_COUNT_BITS-1:0]                  reserved;
  logic [OFFSET_COUNT_BITS-1:0]                  reserved_popped;
  logic [OFFSET_COUNT_BITS-1:0]                  reserved_grown;
  logic [OFFSET_COUNT_BITS-1:0]                  reserved_next;
  logic                                          reserve;
  logic                                          pop;
  logic [1:0]                                    head_kind;
  logic [OFFSET_BITS-1:0]                        head_count;
  logic [GRANT_BITS-1:0]                         head_rank;
  logic [OFFSET_BITS-1:0]                        head_offset;
  logic [REC_WIDTH-1:0]                          head_record;
  logic [RAM_ADDR_BITS-1:0]                      base_index;
  logic [ENTRY_WIDTH-1:0]                        entry;
  logic                                          skid_valid;
  logic [ENTRY_WIDTH-1:0]                        skid_entry;
  logic                                          output_free;
  logic                                          output_load;
  logic                                          skid_load;

  // Receive register
  assign buffer_full = stored == BUFFER_COUNT_BITS'(BUFFER_DEPTH);
  assign receive_move = receive_valid && !buffer_full;

  always_ff @(posedge clock) begin
    if (reset) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= smp_valid || (receive_valid && buffer_full);
    end
  end

  vbw_binning_register #(
    .WIDTH (REC_WIDTH)
  ) u_receive (
    .clock    (clock),
    .enable   (smp_valid),
    .scan_en  (scan_en),
    .data_in  (smp_data),
    .data_out (receive_record)
  );

  // Receive buffer
  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : g_buffer
    vbw_binning_register #(
      .WIDTH (REC_WIDTH)
    ) u_entry (
      .clock    (clock),
      .enable   (receive_move && write_pointer == BUFFER_POINTER_BITS'(k)),
      .scan_en  (scan_en),
      .data_in  (receive_record),
      .data_out (buffer[k])
    );
  end

  // Track written, requested and listed records
  // The grant arrives late, so the pending count is prepared for both outcomes and the grant selects one.
  assign advance = granted || pass_release;
  assign pending_advanced = receive_move ? pending : pending - 1'b1;
  assign pending_held = receive_move ? pending + 1'b1 : pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      request_pointer <= '0;
      read_select <= BUFFER_DEPTH'(1);
      stored <= '0;
      pending <= '0;
    end else begin
      if (receive_move) begin
        write_pointer <= buffer_step(write_pointer);
      end
      if (advance) begin
        request_pointer <= buffer_step(request_pointer);
      end
      if (record_free) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
      end
      if (receive_move && !record_free) begin
        stored <= stored + 1'b1;
      end else if (!receive_move && record_free) begin
        stored <= stored - 1'b1;
      end
      pending <= advance ? pending_advanced : pending_held;
    end
  end

  // Load the oldest record that has no grant
  assign request_step = buffer_step(request_pointer);
  assign next_buffered = buffer[request_step][REQUEST_BITS-1:0];
  assign request_next = pending > BUFFER_COUNT_BITS'(1)
                      ? next_buffered
                      : receive_record[REQUEST_BITS-1:0];
  assign request_load = advance || (pending == '0 && receive_move);

  // Hold the request in a plain register, because its load follows the late grant
  always_ff @(posedge clock) begin
    if (request_load) begin
      request_record <= request_next;
    end
  end

  assign frame_end_reached = pending != '0 && request_record[REC_KIND] == REC_FRAME_END_KIND;
  assign request_material = request_record[REC_MATERIAL +: MATERIAL_BITS];

  // Register the bank request of the next cycle
  // The grant arrives late, so both outcomes are prepared and the grant
  // only selects one, and the banks start from a one-hot register.
  assign hold_record = pending != '0 ? request_record : receive_record[REQUEST_BITS-1:0];
  assign advance_exists = pending > BUFFER_COUNT_BITS'(1) || (pending == BUFFER_COUNT_BITS'(1) && receive_move);
  assign hold_exists = pending != '0 || receive_move;
  assign room_after_reserve = reserved - OFFSET_COUNT_BITS'(pop) != OFFSET_COUNT_BITS'(OFFSET_DEPTH - 1);
  assign room_without_reserve = reserved - OFFSET_COUNT_BITS'(pop) != OFFSET_COUNT_BITS'(OFFSET_DEPTH);
  assign other_room = pass_write ? room_after_reserve : room_without_reserve;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign advance_hit[b] = advance_exists
                         && request_next[REC_KIND] == REC_SAMPLE_KIND
                         && request_next[REC_MATERIAL +: BANK_BITS] == BANK_BITS'(b);
    assign hold_hit[b] = hold_exists
                      && hold_record[REC_KIND] == REC_SAMPLE_KIND
                      && hold_record[REC_MATERIAL +: BANK_BITS] == BANK_BITS'(b);
  end

  assign other_hit = pass_release ? advance_hit & {BANKS{other_room}} : hold_hit & {BANKS{other_room}};

  always_ff @(posedge clock) begin
    if (reset) begin
      request_hit <= '0;
    end else begin
      request_hit <= granted ? advance_hit & {BANKS{room_after_reserve}} : other_hit;
    end
  end

  // Select the count of the granting bank
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign granted_by[b] = bank_grants[b][LANE];
    assign granted_counts[b] = {COUNT_BITS{granted_by[b]}} & bank_counts[b];
    assign granted_extras[b] = {GRANT_BITS{granted_by[b]}} & bank_extras[b];
    assign granted_lanes[b] = {SLICES{granted_by[b]}} & bank_grants[b];
  end

  assign stage_granted = granted_by != '0;

  always_comb begin
    stage_count = '0;
    stage_extra = '0;
    stage_lanes = '0;
    for (int b = 0; b < BANKS; b++) begin
      stage_count = stage_count | granted_counts[b];
      stage_extra = stage_extra | granted_extras[b];
      stage_lanes = stage_lanes | granted_lanes[b];
    end
  end

  // Rank among the merged lanes below this one
  always_comb begin
    rank = '0;
    for (int k = 0; k < LANE; k++) begin
      rank = rank + RANK_BITS'(stage_lanes[k]);
    end
  end

  // Offset buffer
  assign offset_write = stage_granted || pass_write;
  assign rank_total = GRANT_BITS'(rank) + stage_extra;
  assign offset_next = pass_write ? {pass_kind, GRANT_BITS'(0), pass_offset}
                                  : {ENTRY_SAMPLE_KIND, rank_total, stage_count};

  for (genvar k = 0; k < OFFSET_DEPTH; k++) begin : g_offset
    vbw_binning_register #(
      .WIDTH (OFFSET_ENTRY_BITS)
    ) u_entry (
      .clock    (clock),
      .enable   (offset_write && offset_write_pointer == OFFSET_POINTER_BITS'(k)),
      .scan_en  (scan_en),
      .data_in  (offset_next),
      .data_out (offset_entries[k])
    );
  end

  // Reserve an entry for every grant and pass entry
  // The grant selects between the two prepared counts, like the pending count.
  assign reserve = granted || pass_write;
  assign reserved_popped = reserved - OFFSET_COUNT_BITS'(pop);
  assign reserved_grown = reserved_popped + 1'b1;
  assign reserved_next = reserve ? reserved_grown : reserved_popped;

  always_ff @(posedge clock) begin
    if (reset) begin
      offset_write_pointer <= '0;
      offset_read_select <= OFFSET_DEPTH'(1);
      offset_count <= '0;
      reserved <= '0;
    end else begin
      if (offset_write) begin
        offset_write_pointer <= offset_step(offset_write_pointer);
      end
      if (pop) begin
        offset_read_select <= {offset_read_select[OFFSET_DEPTH-2:0], offset_read_select[OFFSET_DEPTH-1]};
      end
      if (offset_write && !pop) begin
        offset_count <= offset_count + 1'b1;
      end else if (!offset_write && pop) begin
        offset_count <= offset_count - 1'b1;
      end
      reserved <= reserved_next;
    end
  end

  // Register the room for pass entries, for the control at the middle of the column
  always_ff @(posedge clock) begin
    if (reset) begin
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      room_one <= reserved_next < OFFSET_COUNT_BITS'(OFFSET_DEPTH);
      room_two <= reserved_next < OFFSET_COUNT_BITS'(OFFSET_DEPTH - 1);
    end
  end

  // Pop an offset with its record, both read through one-hot selects
  assign pop = offset_count != '0 && !skid_valid;

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < OFFSET_DEPTH; k++) begin
      head_entry = head_entry | ({OFFSET_ENTRY_BITS{offset_read_select[k]}} & offset_entries[k]);
    end
  end

  always_comb begin
    head_record = '0;
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      head_record = head_record | ({REC_WIDTH{read_select[k]}} & buffer[k]);
    end
  end

  assign {head_kind, head_rank, head_count} = head_entry;
  assign record_free = pop && head_kind != ENTRY_BASE_KIND;

  always_ff @(posedge clock) begin
    if (reset) begin
      smp_credit <= 1'b0;
      base_index <= '0;
    end else begin
      smp_credit <= record_free;
      if (pop && head_kind == ENTRY_BASE_KIND) begin
        base_index <= base_index + 1'b1;
      end
    end
  end

  // Add the rank to the count
  assign head_offset = head_count + OFFSET_BITS'(head_rank);

  // Assemble the entry
  // Base and frame-end entries take their zero fields from the frame-end
  // record at the head of the buffer, which carries zeros, to save a mask.
  assign entry[ENTRY_KIND +: 2] = head_kind;
  assign entry[ENTRY_MATERIAL +: MATERIAL_BITS] = head_kind == ENTRY_BASE_KIND
                                                ? {base_index, LANE_INDEX}
                                                : head_record[REC_MATERIAL +: MATERIAL_BITS];
  assign entry[ENTRY_OFFSET +: OFFSET_BITS] = head_offset;
  assign entry[ENTRY_TILE_X +: TILE_BITS] = head_record[REC_TILE_X +: TILE_BITS];
  assign entry[ENTRY_TILE_Y +: TILE_BITS] = head_record[REC_TILE_Y +: TILE_BITS];
  assign entry[ENTRY_SAMPLE +: SAMPLE_BITS] = head_record[REC_SAMPLE +: SAMPLE_BITS];
  assign entry[ENTRY_ID +: ID_BITS] = head_record[REC_ID +: ID_BITS];

  // Lane output register and skid entry
  // Only these registers see list_ready, because most of its cycle is outside. They load through a data mux and
  // not behind a clock gate, whose enable needs 110 ps of setup and whose branch the tree delays past the other
  // port registers.
  assign output_free = !list_valid || list_ready;
  assign output_load = output_free && (skid_valid || pop);
  assign skid_load = pop && !output_free;

  always_ff @(posedge clock) begin
    if (reset) begin
      list_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      list_valid <= !output_free || skid_valid || pop;
      skid_valid <= !output_free && (skid_valid || pop);
    end
  end

  always_ff @(posedge clock) begin
    if (output_load) begin
      list_data <= skid_valid ? skid_entry : entry;
    end
  end

  always_ff @(posedge clock) begin
    if (skid_load) begin
      skid_entry <= entry;
    end
  end

  // Note the frame-end entry once it is taken
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_end_sent <= 1'b0;
    end else begin
      frame_end_sent <= (frame_end_sent && !frame_done)
                     || (list_valid && list_ready && list_data[ENTRY_KIND +: 2] == ENTRY_FRAME_END_KIND);
    end
  end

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
  receive_overflow: assert property (@(posedge clock) disable iff (reset || !checking)
    !(smp_valid && receive_valid && buffer_full));
  grant_without_request: assert property (@(posedge clock) disable iff (reset || !checking)
    !(granted && request_hit == '0));
  request_mismatch: assert property (@(posedge clock) disable iff (reset || !checking)
    request_hit == ((pending != '0 && request_record[REC_KIND] == REC_SAMPLE_KIND
                     && reserved != OFFSET_COUNT_BITS'(OFFSET_DEPTH))
                    ? BANKS'(1) << request_record[REC_MATERIAL +: BANK_BITS] : BANKS'(0)));
  release_outside_frame_end: assert property (@(posedge clock) disable iff (reset || !checking)
    !(pass_release && !frame_end_reached));
  release_before_last_base: assert property (@(posedge clock) disable iff (reset || !checking)
    !(pass_release && reserved != offset_count));
  offset_overflow: assert property (@(posedge clock) disable iff (reset || !checking)
    !(offset_write && !pop && offset_count == OFFSET_COUNT_BITS'(OFFSET_DEPTH)));
  offset_without_record: assert property (@(posedge clock) disable iff (reset || !checking)
    !(record_free && (stored == '0
      || head_record[REC_KIND] != (head_kind == ENTRY_FRAME_END_KIND))));
  base_outside_frame_end: assert property (@(posedge clock) disable iff (reset || !checking)
    !(pop && head_kind == ENTRY_BASE_KIND
      && (stored == '0 || head_record[REC_KIND] != REC_FRAME_END_KIND)));

endmodule
