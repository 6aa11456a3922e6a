// -----------------------------------------------------------------------------
// chn_regs.sv  Register file and core side of the handshake
// -----------------------------------------------------------------------------

module chn_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         req,
  input  logic [7:0]   hold_addr,
  input  logic [31:0]  hold_wdata,
  input  logic         hold_write,
  output logic         ack,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,
  input  logic         engine_busy,
  output logic         cfg_enable,
  output logic [30:0]  cfg_mask,
  output logic [479:0] cfg_coef
);

  localparam int COEF_WORDS = 30;

  logic        req_sync;
  logic        start;
  logic        pending;
  logic        capture_clk;
  logic [5:0]  word_addr;
  logic [30:0] wdata;
  logic        write;
  logic        is_ctrl;
  logic        is_status;
  logic        is_mask;
  logic        is_coef;
  logic        defined;
  logic        locked;
  logic        ctrl_write;
  logic        enable_set;
  logic        enable_clear;
  logic        mask_write;
  logic        coef_write;
  logic        write_err;
  logic [30:0] read_data;
  logic        response_clk;
  logic        mask_clk;

  logic [COEF_WORDS-1:0] coef_hit;
  logic [COEF_WORDS-1:0] coef_clk;
  logic [15:0]           coef [COEF_WORDS];

  // Request synchronizer
  chn_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Request capture
  // The held fields are taken once, in the cycle that first sees the request,
  // and the access is performed from the local copy in the next cycle.
  assign start = req_sync & ~ack & ~pending;

  chn_clkgate u_capture_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_addr <= hold_addr[7:2];
    wdata     <= hold_wdata[30:0];
    write     <= hold_write;
  end

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack     <= 1'b0;
    end else begin
      pending <= start;
      ack     <= pending | (ack & req_sync);
    end
  end

  // Address decode
  for (genvar level = 0; level < 5; level++) begin : g_coef_level
    for (genvar tap = 0; tap < 6; tap++) begin : g_coef_tap
      assign coef_hit[6*level+tap] = (word_addr == 6'(16 + 8*level + tap));
    end
  end

  assign is_ctrl   = (word_addr == 6'd0);
  assign is_status = (word_addr == 6'd1);
  assign is_mask   = (word_addr == 6'd2);
  assign is_coef   = |coef_hit;
  assign defined   = is_ctrl | is_status | is_mask | is_coef;

  // Write outcomes
  assign locked       = cfg_enable | engine_busy;
  assign ctrl_write   = pending & write & is_ctrl;
  assign enable_set   = ctrl_write & wdata[0] & ~cfg_enable & ~engine_busy;
  assign enable_clear = ctrl_write & ~wdata[0];
  assign mask_write   = pending & write & is_mask & ~locked;
  assign coef_write   = pending & write & ~locked;

  assign write_err = ~defined
                   | is_status
                   | ((is_mask | is_coef) & locked)
                   | (is_ctrl & wdata[0] & ~cfg_enable & engine_busy);

  // Read multiplexer
  always_comb begin
    read_data = 31'd0;
    if (is_ctrl) begin
      read_data[0] = cfg_enable;
    end
    if (is_status) begin
      read_data[0] = engine_busy;
    end
    if (is_mask) begin
      read_data[30:0] = cfg_mask;
    end
    for (int word = 0; word < COEF_WORDS; word++) begin
      if (coef_hit[word]) begin
        read_data[15:0] = coef[word];
      end
    end
  end

  // Response registers
  // Held from the access until the next one, and read by the APB side only
  // while the acknowledge is high.
  chn_clkgate u_response_gate (
    .clk     (clk),
    .enable  (pending),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata[30:0] <= write ? 31'd0 : read_data;
    rsp_err         <= write ? write_err : ~defined;
  end

  assign rsp_rdata[31] = 1'b0;

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (enable_set) begin
      cfg_enable <= 1'b1;
    end else if (enable_clear) begin
      cfg_enable <= 1'b0;
    end
  end

  // MASK
  // The gates of the configuration words also open during reset. The reset
  // value is then loaded at a clock edge too, even where a simulation from a
  // random state starts with the reset already low and sees no falling edge.
  chn_clkgate u_mask_gate (
    .clk     (clk),
    .enable  (mask_write | ~rst_n),
    .test_en (test_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mask <= 31'd0;
    end else begin
      cfg_mask <= wdata;
    end
  end

  // COEF words
  for (genvar word = 0; word < COEF_WORDS; word++) begin : g_coef
    chn_clkgate u_gate (
      .clk     (clk),
      .enable  ((coef_write & coef_hit[word]) | ~rst_n),
      .test_en (test_en),
      .gclk    (coef_clk[word])
    );

    logic [15:0] value;

    always_ff @(posedge coef_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= wdata[15:0];
      end
    end

    assign coef[word]              = value;
    assign cfg_coef[16*word +: 16] = value;
  end

endmodule
