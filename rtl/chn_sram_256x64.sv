// -----------------------------------------------------------------------------
// chn_sram_256x64.sv  State bank macro with read data register
// -----------------------------------------------------------------------------

module chn_sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;
  logic        read_done;
  logic        capture_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data capture
  always_ff @(posedge clk) begin
    read_done <= read & ~write;
  end

  chn_clkgate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  // Placed at the macro pins: the read access leaves no room for logic here
  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

endmodule
