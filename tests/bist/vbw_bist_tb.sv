// BIST unit test: the March C- sequence, its backgrounds, its length and its result, with the counter SRAMs
//
// Written from the interface specification's section on the BIST: six elements (up write 0, up read 0 write 1,
// up read 1 write 0, down read 0 write 1, down read 1 write 0, down read 0) over all 32 words, once with an all-zero
// background and once with a checkerboard background (0x2AAAAAAAAAAA on even words, 0x155555555555 on odd words, 0
// and 1 standing for the background and its inverse); 768 cycles from the start to the edge at which bist_done
// rises; then bist_fail[b] high for each SRAM b that returned a wrong word. The bench checks every write's address
// and word, every read's address, the length and the result, first with fault-free SRAMs and then with one bit of
// one SRAM stuck on its read side, at each value.

module tb_bist;
  import vbw_pkg::*;

  localparam int WORDS = 1 << RAM_ADDR_BITS;
  localparam int ELEMENTS = 6;
  localparam int BIST_CYCLES = 768;
  localparam logic [RAM_BITS-1:0] CHECKER_EVEN = 46'h2AAAAAAAAAAA;
  localparam logic [RAM_BITS-1:0] CHECKER_ODD = 46'h155555555555;

  logic                      clk = 1'b0;
  logic                      rst;
  logic                      bist_start;
  logic                      bist_hold;
  logic                      bist_active;
  logic                      bist_read_enable;
  logic [RAM_ADDR_BITS-1:0]  bist_read_address;
  logic                      bist_write_enable;
  logic [RAM_ADDR_BITS-1:0]  bist_write_address;
  logic [RAM_BITS-1:0]       bist_write_data;
  logic [BANKS*RAM_BITS-1:0] ram_data;
  logic [BANKS*RAM_BITS-1:0] ram_read_data;
  logic                      bist_done;
  logic [BANKS-1:0]          bist_fail;

  // A stuck-at fault on the read side of one SRAM bit, off while fault_bank is negative
  int   fault_bank = -1;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  always #0.4715 clk = ~clk;

  vbw_top_bist dut (
    .clock              (clk),
    .reset              (rst),
    .bist_start         (bist_start),
    .port_held          (1'b1),
    .counters_ready     (1'b1),
    .bist_hold          (bist_hold),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .ram_read_data      (ram_read_data),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank
    vbw_counter_ram u_ram (
      .clock         (clk),
      .read_enable   (bist_read_enable),
      .read_address  (bist_read_address),
      .read_data     (ram_data[b*RAM_BITS +: RAM_BITS]),
      .write_enable  (bist_write_enable),
      .write_address (bist_write_address),
      .write_data    (bist_write_data)
    );
  end

  always_comb begin
    ram_read_data = ram_data;
    if (fault_bank >= 0) begin
      ram_read_data[fault_bank*RAM_BITS + fault_bit] = fault_value;
    end
  end

  longint cycle = 0;
  int errors = 0;
  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // The word that an element writes, or reads, at an address: the background's word or its inverse
  function automatic logic [RAM_BITS-1:0] background_word(bit board, int address, bit inverse);
    logic [RAM_BITS-1:0] word;
    word = !board ? '0 : (address % 2 == 0 ? CHECKER_EVEN : CHECKER_ODD);
    return inverse ? ~word : word;
  endfunction
  // The address of the n-th word of an element: up for the first three elements, down for the last three
  function automatic int element_address(int element, int n);
    return element < 3 ? n : WORDS - 1 - n;
  endfunction
  // What each element reads and writes: 0 for the background, 1 for its inverse, -1 for nothing
  function automatic int element_read(int element);
    case (element)
      1: return 0;
      2: return 1;
      3: return 0;
      4: return 1;
      5: return 0;
      default: return -1;
    endcase
  endfunction
  function automatic int element_write(int element);
    case (element)
      0: return 0;
      1: return 1;
      2: return 0;
      3: return 1;
      4: return 0;
      default: return -1;
    endcase
  endfunction

  // The expected sequence of writes and reads of one BIST, in order
  typedef struct {
    int                  address;
    logic [RAM_BITS-1:0] word;
  } access_t;
  access_t expected_writes[$];
  access_t expected_reads[$];
  task automatic expect_sequence();
    expected_writes.delete();
    expected_reads.delete();
    for (int board = 0; board < 2; board++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        for (int n = 0; n < WORDS; n++) begin
          int address;
          address = element_address(element, n);
          if (element_read(element) >= 0) begin
            expected_reads.push_back('{address, background_word(board, address, element_read(element) == 1)});
          end
          if (element_write(element) >= 0) begin
            expected_writes.push_back('{address, background_word(board, address, element_write(element) == 1)});
          end
        end
      end
    end
  endtask

  // Check every write and read against the expected sequence as it happens
  int writes_seen;
  int reads_seen;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && bist_write_enable) begin
      if (writes_seen >= expected_writes.size()) begin
        fail($sformatf("write %0d beyond the %0d that March C- makes", writes_seen, expected_writes.size()));
      end else begin
        if (bist_write_address != expected_writes[writes_seen].address) begin
          fail($sformatf("write %0d to word %0d, expected word %0d", writes_seen, bist_write_address,
                         expected_writes[writes_seen].address));
        end
        if (bist_write_data != expected_writes[writes_seen].word) begin
          fail($sformatf("write %0d to word %0d writes %h, expected %h", writes_seen, bist_write_address,
                         bist_write_data, expected_writes[writes_seen].word));
        end
      end
      writes_seen <= writes_seen + 1;
    end
    if (!rst && bist_read_enable) begin
      if (reads_seen >= expected_reads.size()) begin
        fail($sformatf("read %0d beyond the %0d that March C- makes", reads_seen, expected_reads.size()));
      end else if (bist_read_address != expected_reads[reads_seen].address) begin
        fail($sformatf("read %0d of word %0d, expected word %0d", reads_seen, bist_read_address,
                       expected_reads[reads_seen].address));
      end
      reads_seen <= reads_seen + 1;
    end
  end

  // Run one BIST from a request and check its length, its accesses and its result
  task automatic run_bist(logic [BANKS-1:0] expected_fail, string name);
    longint start_cycle;
    longint done_cycle;
    expect_sequence();
    writes_seen = 0;
    reads_seen = 0;
    @(negedge clk);
    bist_start = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
    // The start is the first edge with the sequencer running
    while (!bist_active) begin
      @(negedge clk);
      if (cycle > 100000) begin
        fail("the BIST did not start");
        return;
      end
    end
    start_cycle = cycle;
    if (bist_done) begin
      fail("bist_done high while the BIST runs");
    end
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start_cycle > 2 * BIST_CYCLES) begin
        fail("bist_done did not rise");
        return;
      end
    end
    done_cycle = cycle;
    if (done_cycle - start_cycle != BIST_CYCLES) begin
      fail($sformatf("%s: bist_done rose %0d cycles after the start, expected %0d", name, done_cycle - start_cycle,
                     BIST_CYCLES));
    end
    repeat (4) @(negedge clk);
    if (writes_seen != expected_writes.size()) begin
      fail($sformatf("%s: %0d writes, expected %0d", name, writes_seen, expected_writes.size()));
    end
    if (reads_seen != expected_reads.size()) begin
      fail($sformatf("%s: %0d reads, expected %0d", name, reads_seen, expected_reads.size()));
    end
    if (bist_fail != expected_fail) begin
      fail($sformatf("%s: bist_fail %b, expected %b", name, bist_fail, expected_fail));
    end
    if (!bist_done) begin
      fail($sformatf("%s: bist_done did not hold", name));
    end
    $display("%s: bist_done after %0d cycles, %0d writes, %0d reads, bist_fail %b", name, done_cycle - start_cycle,
             writes_seen, reads_seen, bist_fail);
  endtask

  initial begin
    rst = 1'b1;
    bist_start = 1'b0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    run_bist('0, "fault-free SRAMs");
    fault_bank = 3;
    fault_bit = 17;
    fault_value = 1'b0;
    run_bist(8'b0000_1000, "SRAM 3 bit 17 stuck at 0");
    fault_bank = 6;
    fault_bit = 40;
    fault_value = 1'b1;
    run_bist(8'b0100_0000, "SRAM 6 bit 40 stuck at 1");
    fault_bank = -1;
    run_bist('0, "fault-free SRAMs again");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
