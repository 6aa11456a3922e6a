// -----------------------------------------------------------------------------
// chn_window.sv  Tap window banks, read-ahead, pre-adders, broadcast
// -----------------------------------------------------------------------------

module chn_window #(
  parameter int RA_ENTRIES = 8,
  parameter int DESC_BITS  = 15
) (
  input  logic                 clk,
  input  logic                 test_en,
  input  logic [479:0]         cfg_coef,

  // Read-ahead buffer
  input  logic [127:0]         level_rdata,
  input  logic                 ra_write,
  input  logic [RA_ENTRIES-1:0] ra_write_sel,
  input  logic                 ra_pair,
  input  logic                 ra_swap,
  input  logic [RA_ENTRIES-1:0] ra_head_sel,
  input  logic                 ra_bypass,
  output logic [63:0]          ra_head,

  // Window banks
  input  logic [1:0]           shift_bank,
  input  logic [127:0]         state_rdata,
  input  logic [1:0]           hist_load_bank,
  input  logic [2:0]           hist_index,
  input  logic [1:0]           hist_zero_bank,
  input  logic                 wb_bank,
  input  logic [2:0]           wb_index,
  output logic [63:0]          wb_word0,
  output logic [63:0]          wb_word1,

  // Broadcast
  input  logic                 bcast_load,
  input  logic                 bcast_bank,
  input  logic [2:0]           bcast_level,
  input  logic [DESC_BITS-1:0] bcast_desc_in,
  output logic [6*17-1:0]      bcast_operand_i,
  output logic [6*17-1:0]      bcast_operand_q,
  output logic [6*16-1:0]      bcast_coef,
  output logic [31:0]          bcast_centre,
  output logic [DESC_BITS-1:0] bcast_desc
);

  localparam int SLOTS   = 12;
  localparam int TAPS    = 6;

  logic [31:0] bank_lo;
  logic [31:0] bank_hi;
  logic [63:0] ra_in;
  logic        bcast_clk;

  logic [63:0]        ra_entry  [RA_ENTRIES];
  logic [63:0]        slot      [2][SLOTS];
  logic [63:0]        tap_slot  [SLOTS];
  logic [16:0]        sum_i     [TAPS];
  logic [16:0]        sum_q     [TAPS];
  logic [6*16-1:0]    level_coef;

  // ---------------------------------------------------------------------------
  // Read-ahead buffer
  // ---------------------------------------------------------------------------

  // Earlier sample first
  assign bank_lo = ra_pair ? level_rdata[64 +: 32] : level_rdata[0  +: 32];
  assign bank_hi = ra_pair ? level_rdata[96 +: 32] : level_rdata[32 +: 32];
  assign ra_in   = ra_swap ? {bank_lo, bank_hi} : {bank_hi, bank_lo};

  for (genvar e = 0; e < RA_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    chn_clkgate u_gate (
      .clk     (clk),
      .enable  (ra_write & ra_write_sel[e]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk) begin
      value <= ra_in;
    end

    assign ra_entry[e] = value;
  end

  // An empty buffer hands the arriving word on in the same cycle
  always_comb begin
    ra_head = 64'd0;
    for (int e = 0; e < RA_ENTRIES; e++) begin
      ra_head = ra_head | (ra_entry[e] & {64{ra_head_sel[e]}});
    end
    if (ra_bypass) begin
      ra_head = ra_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Window banks
  // ---------------------------------------------------------------------------

  // Slot s holds window samples 2s (bits 31:0) and 2s+1, slot 11 the newest
  // pair. History word j sits in slot j+1: words 0 to 5 come from state bank
  // 0 and words 6 to 10 from state bank 1, one of each per load cycle.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic        load;
      logic        slot_clk;
      logic [63:0] next;
      logic [63:0] value;

      if (s == 0) begin : g_oldest
        assign load = 1'b0;
      end else if (s <= 6) begin : g_state0
        assign load = hist_load_bank[b] & (hist_index == 3'(s - 1));
      end else begin : g_state1
        assign load = hist_load_bank[b] & (hist_index == 3'(s - 7));
      end

      if (s == SLOTS - 1) begin : g_newest
        assign next = load ? state_rdata[64 +: 64] : ra_head;
      end else if (s >= 7) begin : g_upper
        assign next = load ? state_rdata[64 +: 64] : slot[b][s+1];
      end else begin : g_lower
        assign next = load ? state_rdata[0 +: 64] : slot[b][s+1];
      end

      chn_clkgate u_gate (
        .clk     (clk),
        .enable  (shift_bank[b] | load | hist_zero_bank[b]),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= hist_zero_bank[b] ? 64'd0 : next;
      end

      assign slot[b][s] = value;
    end
  end

  // History write-back words
  always_comb begin
    wb_word0 = 64'd0;
    wb_word1 = 64'd0;
    for (int j = 0; j < TAPS; j++) begin
      if (wb_index == 3'(j)) begin
        wb_word0 = slot[wb_bank][j+1];
      end
    end
    for (int j = 0; j < TAPS - 1; j++) begin
      if (wb_index == 3'(j)) begin
        wb_word1 = slot[wb_bank][j+7];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pre-adders
  // ---------------------------------------------------------------------------

  // Window sample n is x[2m-22+n] of output m, so tap k pairs samples 2k and
  // 22-2k, all in the lower halves of their slots, and the centre is sample 11.
  for (genvar s = 0; s < SLOTS; s++) begin : g_tap_slot
    assign tap_slot[s] = bcast_bank ? slot[1][s] : slot[0][s];
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_preadd
    assign sum_i[k] = {tap_slot[k][15], tap_slot[k][15:0]}
                    + {tap_slot[11-k][15], tap_slot[11-k][15:0]};
    assign sum_q[k] = {tap_slot[k][31], tap_slot[k][31:16]}
                    + {tap_slot[11-k][31], tap_slot[11-k][31:16]};
  end

  // Coefficient set of the level
  always_comb begin
    level_coef = cfg_coef[0 +: 96];
    for (int level = 1; level < 5; level++) begin
      if (bcast_level == 3'(level)) begin
        level_coef = cfg_coef[96*level +: 96];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------

  chn_clkgate u_bcast_gate (
    .clk     (clk),
    .enable  (bcast_load),
    .test_en (test_en),
    .gclk    (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      bcast_operand_i[17*k +: 17] <= sum_i[k];
      bcast_operand_q[17*k +: 17] <= sum_q[k];
    end
    bcast_coef   <= level_coef;
    bcast_centre <= tap_slot[5][63:32];
    bcast_desc   <= bcast_desc_in;
  end

endmodule
