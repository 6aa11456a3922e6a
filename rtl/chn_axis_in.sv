// -----------------------------------------------------------------------------
// chn_axis_in.sv  Input skid buffer, ring writer and block count
// -----------------------------------------------------------------------------

module chn_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  output logic        s_axis_tready,
  input  logic        in_run,
  input  logic        in_flush,
  output logic        ring_wr_req,
  output logic [7:0]  ring_wr_word,
  output logic [63:0] ring_wr_data,
  input  logic        ring_wr_gnt,
  input  logic        ring_free,
  output logic        block_ready
);

  localparam int SKID_SLOTS = 8;
  localparam int RING_WORDS = 176;

  logic        push;
  logic        pop;
  logic [2:0]  write_slot;
  logic [1:0]  read_pair;
  logic [3:0]  fill;
  logic [3:0]  fill_next;
  logic [7:0]  free_words;
  logic [6:0]  block_pairs;

  logic [SKID_SLOTS-1:0] slot_clk;
  logic [31:0]           skid [SKID_SLOTS];

  // Handshakes
  assign push = s_axis_tvalid & s_axis_tready;
  assign pop  = ring_wr_req & ring_wr_gnt;

  // Skid buffer entries
  for (genvar slot = 0; slot < SKID_SLOTS; slot++) begin : g_skid
    chn_clkgate u_gate (
      .clk     (clk),
      .enable  (push & (write_slot == 3'(slot))),
      .test_en (test_en),
      .gclk    (slot_clk[slot])
    );

    logic [31:0] value;

    always_ff @(posedge slot_clk[slot]) begin
      value <= s_axis_tdata;
    end

    assign skid[slot] = value;
  end

  // Ring write request
  // Samples leave the skid buffer in pairs from slot 0 after a flush, so the
  // oldest sample always sits in an even slot.
  assign ring_wr_req  = (fill >= 4'd2) & (free_words != 8'd0);
  assign ring_wr_data = {skid[{read_pair, 1'b1}], skid[{read_pair, 1'b0}]};

  // Skid buffer fill
  // The ready flag is computed from the next fill, so it never depends on
  // s_axis_tvalid in the same cycle.
  assign fill_next = fill + {3'd0, push} - {2'd0, pop, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot    <= 3'd0;
      read_pair     <= 2'd0;
      fill          <= 4'd0;
      s_axis_tready <= 1'b0;
    end else if (in_flush) begin
      write_slot    <= 3'd0;
      read_pair     <= 2'd0;
      fill          <= 4'd0;
      s_axis_tready <= in_run;
    end else begin
      write_slot    <= write_slot + {2'd0, push};
      read_pair     <= read_pair + {1'd0, pop};
      fill          <= fill_next;
      s_axis_tready <= in_run & (fill_next < 4'(SKID_SLOTS));
    end
  end

  // Ring position and free words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_word <= 8'd0;
      free_words   <= 8'(RING_WORDS);
    end else if (in_flush) begin
      ring_wr_word <= 8'd0;
      free_words   <= 8'(RING_WORDS);
    end else begin
      if (pop) begin
        ring_wr_word <= (ring_wr_word == 8'(RING_WORDS - 1)) ? 8'd0 : ring_wr_word + 8'd1;
      end
      free_words <= free_words - {7'd0, pop} + {7'd0, ring_free};
    end
  end

  // Block count
  // The 128th pair write of a block holds its 256th sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pairs <= 7'd0;
      block_ready <= 1'b0;
    end else if (in_flush) begin
      block_pairs <= 7'd0;
      block_ready <= 1'b0;
    end else begin
      block_pairs <= block_pairs + {6'd0, pop};
      block_ready <= pop & (block_pairs == 7'd127);
    end
  end

endmodule
