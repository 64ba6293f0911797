// Counter SRAM model with one stuck cell

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  localparam string FAULTY_BANK = "g_bank[5]";
  localparam int STUCK_BIT = 30;

  logic [45:0] memory [32];
  logic [45:0] stuck_mask;
  string path;

  // Fault the SRAM of one bank only, found by its instance path
  initial begin
    path = $sformatf("%m");
    stuck_mask = '0;
    for (int i = 0; i + FAULTY_BANK.len() <= path.len(); i++) begin
      if (path.substr(i, i + FAULTY_BANK.len() - 1) == FAULTY_BANK) begin
        stuck_mask[STUCK_BIT] = 1'b1;
      end
    end
    if (stuck_mask != '0) begin
      $display("fakeregfile_32x46: bit %0d stuck at 0 in %s", STUCK_BIT, path);
    end
  end

  // Read the stuck bit as 0
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] & ~stuck_mask;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
