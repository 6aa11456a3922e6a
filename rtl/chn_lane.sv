// -----------------------------------------------------------------------------
// chn_lane.sv  Two-stage multiply-accumulate lane
// -----------------------------------------------------------------------------

module chn_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               capture,
  input  logic [6*17-1:0]    operand,
  input  logic [6*16-1:0]    coef,
  output logic signed [35:0] acc,
  output logic               done
);

  localparam int TAPS = 6;

  logic [2:0] step;
  logic       shifting;
  logic       operand_enable;
  logic       product_enable;
  logic       product_first;
  logic       product_last;
  logic       accumulate;
  logic       operand_clk;
  logic       product_clk;
  logic       acc_clk;

  logic signed [16:0] operand_reg [TAPS];
  logic signed [15:0] coef_reg    [TAPS];
  logic signed [32:0] product;

  // Multiply step
  // Step 1 to 6 multiplies tap 0 to 5, and a capture in step 6 starts the
  // next job without a gap.
  assign shifting       = (step != 3'd0) & (step != 3'd6);
  assign operand_enable = capture | shifting;
  assign product_enable = (step != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (capture) begin
      step <= 3'd1;
    end else if (step == 3'd6) begin
      step <= 3'd0;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  // Operand and coefficient shift registers
  chn_clkgate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable),
    .test_en (test_en),
    .gclk    (operand_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    if (k < TAPS - 1) begin : g_inner
      always_ff @(posedge operand_clk) begin
        operand_reg[k] <= capture ? operand[17*k +: 17] : operand_reg[k+1];
        coef_reg[k]    <= capture ? coef[16*k +: 16] : coef_reg[k+1];
      end
    end else begin : g_last
      always_ff @(posedge operand_clk) begin
        operand_reg[k] <= operand[17*k +: 17];
        coef_reg[k]    <= coef[16*k +: 16];
      end
    end
  end

  // Multiply stage
  chn_clkgate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= operand_reg[0] * coef_reg[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate    <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      done          <= 1'b0;
    end else begin
      accumulate    <= product_enable;
      product_first <= (step == 3'd1);
      product_last  <= (step == 3'd6);
      done          <= accumulate & product_last;
    end
  end

  // Accumulate stage
  // The first product of a job loads the accumulator instead of adding.
  chn_clkgate u_acc_gate (
    .clk     (clk),
    .enable  (accumulate),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= (product_first ? 36'sd0 : acc) + 36'(product);
  end

endmodule
