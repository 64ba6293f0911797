// Binning control

module vbw_binning_control
  import vbw_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [SLICES-1:0]                  frame_end_reached,
  input  logic [SLICES-1:0]                  room_one,
  input  logic [SLICES-1:0]                  room_two,
  input  logic [SLICES-1:0]                  frame_end_sent,
  input  logic [BANKS-1:0][COUNT_BITS-1:0]   bank_count,
  input  logic                               bist_active,
  output logic                               control_zero,
  output logic [RAM_ADDR_BITS-1:0]           control_zero_address,
  output logic                               control_read,
  output logic [RAM_ADDR_BITS-1:0]           control_read_address,
  output logic                               pass_release,
  output logic                               pass_write,
  output logic [1:0]                         pass_kind,
  output logic [SLICES-1:0][OFFSET_BITS-1:0] pass_offset,
  output logic                               counters_ready,
  output logic                               frame_done
);

  localparam int SUM_BITS = COUNT_BITS + 1;
  localparam int HALF = BANKS / 2;
  localparam int PART_BITS = COUNT_BITS + $clog2(HALF);
  localparam int BASE_BITS = COUNT_BITS + $clog2(BANKS) + 1;
  localparam logic [SUM_BITS-1:0] SUM_LIMIT = SUM_BITS'(1) << COUNT_BITS;

  // Clamp a sum to the largest offset
  function automatic logic [OFFSET_BITS-1:0] clamp(input logic [BASE_BITS-1:0] value);
    if (value[BASE_BITS-1:OFFSET_BITS] != '0) begin
      return '1;
    end
    return value[OFFSET_BITS-1:0];
  endfunction

  // Reduce three addends to a sum and a carry word
  // The sums below are written as carry-save steps and one add, because a multi-operand add is mapped as one
  // deep cone.
  function automatic logic [1:0][BASE_BITS-1:0] carry_save(input logic [BASE_BITS-1:0] x,
                                                           input logic [BASE_BITS-1:0] y,
                                                           input logic [BASE_BITS-1:0] z);
    logic [1:0][BASE_BITS-1:0] words;
    words[0] = x ^ y ^ z;
    words[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return words;
  endfunction

  logic                                    bist_was_active;
  logic                                    clear_start;
  logic                                    clearing;
  logic [RAM_ADDR_BITS-1:0]                clear_address;
  logic                                    pass_start;
  logic                                    pass_active;
  logic [RAM_ADDR_BITS:0]                  next_address;
  logic [RAM_ADDR_BITS:0]                  listed;
  logic                                    room;
  logic                                    fire;
  logic                                    flush;
  logic                                    pass_final;
  logic                                    issue;
  logic                                    read_valid;
  logic                                    ram_valid;
  logic [RAM_ADDR_BITS-1:0]                ram_address;
  logic                                    count_valid;
  logic [RAM_ADDR_BITS-1:0]                count_address;
  logic [BANKS-1:0][COUNT_BITS-1:0]        counts;
  logic                                    prefix_valid;
  logic [RAM_ADDR_BITS-1:0]                prefix_address;
  logic [BANKS-1:0][PART_BITS-1:0]         part_next;
  logic [1:0][BASE_BITS-1:0]               total_words;
  logic [BANKS-1:0][PART_BITS-1:0]         part;
  logic [BASE_BITS-1:0]                    total_sum;
  logic [SUM_BITS-1:0]                     running_sum;
  logic [SLICES-1:0][OFFSET_BITS-1:0]      offset_next;
  logic                                    zero_pending;
  logic [RAM_ADDR_BITS-1:0]                zero_address;

  // Clear after reset and after the BIST
  assign clear_start = bist_was_active && !bist_active;

  always_ff @(posedge clock) begin
    if (reset) begin
      bist_was_active <= 1'b0;
      clearing <= 1'b1;
      clear_address <= '0;
      counters_ready <= 1'b0;
    end else begin
      bist_was_active <= bist_active;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clearing <= clear_address != RAM_ADDR_BITS'(RAM_WORDS - 1);
        clear_address <= clear_address + 1'b1;
      end
      counters_ready <= !clearing && !clear_start && !bist_active;
    end
  end

  // Start the pass once every lane waits at its frame end
  // The lanes see the release a cycle after it is registered here, so their frame ends still show in that cycle.
  assign pass_start = !pass_active && !clearing && !pass_release && &frame_end_reached;

  // List an address when every lane has room for its base
  // The room flags are registered in the lanes and miss the base written at the next edge, so that
  // base needs a second free entry.
  assign room = pass_write ? &room_two : &room_one;
  assign fire = prefix_valid && room;
  assign flush = prefix_valid && !room;
  assign pass_final = pass_active && listed[RAM_ADDR_BITS] && room;

  // Read ahead one address per cycle
  // An address that finds a lane full is dropped with every read behind it, and the reads start again
  // from it. The SRAMs keep the counts until their bases are listed, so a read can be repeated.
  assign issue = pass_active && !next_address[RAM_ADDR_BITS] && !flush;

  always_ff @(posedge clock) begin
    if (reset) begin
      pass_active <= 1'b0;
      next_address <= '0;
      listed <= '0;
      read_valid <= 1'b0;
      ram_valid <= 1'b0;
      count_valid <= 1'b0;
      prefix_valid <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (pass_final) begin
        pass_active <= 1'b0;
      end
      if (flush) begin
        next_address <= {1'b0, prefix_address};
      end else if (issue) begin
        next_address <= next_address + 1'b1;
      end else if (pass_final) begin
        next_address <= '0;
      end
      if (fire) begin
        listed <= listed + 1'b1;
      end else if (pass_final) begin
        listed <= '0;
      end
      read_valid <= issue;
      ram_valid <= read_valid && !flush;
      count_valid <= ram_valid && !flush;
      prefix_valid <= count_valid && !flush;
    end
  end

  // Follow each read through the SRAM and the two stages behind it
  always_ff @(posedge clock) begin
    control_read_address <= next_address[RAM_ADDR_BITS-1:0];
    ram_address <= control_read_address;
    count_address <= ram_address;
    prefix_address <= count_address;
  end

  assign control_read = read_valid;

  // Register the counts of all banks at the end of their wires
  vbw_binning_register #(
    .WIDTH (BANKS * COUNT_BITS)
  ) u_counts (
    .clock    (clock),
    .enable   (ram_valid),
    .scan_en  (scan_en),
    .data_in  (bank_count),
    .data_out (counts)
  );

  // Sum the counts within each half of the banks, up to four counts per add
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      int first;
      logic [1:0][BASE_BITS-1:0] words;
      first = b < HALF ? 0 : HALF;
      words[0] = BASE_BITS'(counts[first]);
      words[1] = b > first ? BASE_BITS'(counts[first + 1]) : '0;
      if (b >= first + 2) begin
        words = carry_save(words[0], words[1], BASE_BITS'(counts[first + 2]));
      end
      if (b >= first + 3) begin
        words = carry_save(words[0], words[1], BASE_BITS'(counts[first + 3]));
      end
      part_next[b] = PART_BITS'(words[0] + words[1]);
    end
  end

  vbw_binning_register #(
    .WIDTH (BANKS * PART_BITS)
  ) u_part (
    .clock    (clock),
    .enable   (count_valid),
    .scan_en  (scan_en),
    .data_in  (part_next),
    .data_out (part)
  );

  // Add the running sum and the lower half to each lane's share, at most three operands
  // The running sum stops at 2^24, because every base and total from there on is sent as 0xFFFFFF.
  assign total_words = carry_save(BASE_BITS'(running_sum), BASE_BITS'(part[HALF-1]), BASE_BITS'(part[BANKS-1]));
  assign total_sum = total_words[0] + total_words[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      running_sum <= '0;
    end else if (pass_final) begin
      running_sum <= '0;
    end else if (fire) begin
      running_sum <= total_sum >= BASE_BITS'(SUM_LIMIT) ? SUM_LIMIT : total_sum[SUM_BITS-1:0];
    end
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_offset
    if (j == 0) begin : g_first
      assign offset_next[j] = clamp(BASE_BITS'(running_sum));
    end else begin : g_other
      logic [BASE_BITS-1:0] base_sum;

      if (j <= HALF) begin : g_lower
        assign base_sum = BASE_BITS'(running_sum) + BASE_BITS'(part[j-1]);
      end else begin : g_upper
        logic [1:0][BASE_BITS-1:0] upper_words;

        assign upper_words = carry_save(BASE_BITS'(running_sum), BASE_BITS'(part[HALF-1]), BASE_BITS'(part[j-1]));
        assign base_sum = upper_words[0] + upper_words[1];
      end

      assign offset_next[j] = pass_final ? clamp(BASE_BITS'(running_sum)) : clamp(base_sum);
    end
  end

  // Register the lane entries before their wires
  vbw_binning_register #(
    .WIDTH (SLICES * OFFSET_BITS)
  ) u_pass_offset (
    .clock    (clock),
    .enable   (fire || pass_final),
    .scan_en  (scan_en),
    .data_in  (offset_next),
    .data_out (pass_offset)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      pass_write <= 1'b0;
      pass_kind <= ENTRY_BASE_KIND;
      pass_release <= 1'b0;
      zero_pending <= 1'b0;
      zero_address <= '0;
    end else begin
      pass_write <= fire || pass_final;
      pass_kind <= pass_final ? ENTRY_FRAME_END_KIND : ENTRY_BASE_KIND;
      pass_release <= pass_final;
      zero_pending <= fire;
      zero_address <= prefix_address;
    end
  end

  // Zero the listed address, and every address while clearing
  assign control_zero = clearing || zero_pending;
  assign control_zero_address = clearing ? clear_address : zero_address;

  // Pulse frame_done when every lane has sent its frame-end entry
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= &frame_end_sent && !frame_done;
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
  pass_over_frame_end: assert property (@(posedge clock) disable iff (reset || !checking)
    !(pass_start && frame_end_sent != '0));
  pass_during_bist: assert property (@(posedge clock) disable iff (reset || !checking)
    !(pass_active && bist_active));
  pass_during_clear: assert property (@(posedge clock) disable iff (reset || !checking)
    !((read_valid || zero_pending) && clearing));
  final_with_reads: assert property (@(posedge clock) disable iff (reset || !checking)
    !(pass_final && (read_valid || ram_valid || count_valid || prefix_valid)));

endmodule
