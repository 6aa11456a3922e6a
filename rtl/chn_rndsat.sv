// -----------------------------------------------------------------------------
// chn_rndsat.sv  Centre term, rounding, saturation and result write
// -----------------------------------------------------------------------------

module chn_rndsat #(
  parameter int LANES     = 8,
  parameter int DESC_BITS = 15
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // Jobs from the broadcast and the lanes
  input  logic                 job_start,
  input  logic [31:0]          bcast_centre,
  input  logic [DESC_BITS-1:0] bcast_desc,
  input  logic [LANES*36-1:0]  lane_acc,
  input  logic [LANES/2-1:0]   pair_done,

  // Pass-through samples
  input  logic                 pass_valid,
  input  logic [63:0]          pass_data,
  input  logic                 pass_last,

  // Result write
  output logic                 job_written,
  output logic [1:0]           wr_valid,
  output logic                 wr_pair,
  output logic [7:0]           wr_addr0,
  output logic [7:0]           wr_addr1,
  output logic [31:0]          wr_data0,
  output logic [31:0]          wr_data1,

  // Leaf samples
  output logic [1:0]           leaf_valid,
  output logic [63:0]          leaf_data,
  output logic [11:0]          leaf_tag,
  output logic [1:0]           leaf_last
);

  localparam int PAIRS   = LANES / 2;
  localparam int ENTRIES = LANES;
  localparam int JOB     = DESC_BITS + 32;

  logic [35:0]          acc_i;
  logic [35:0]          acc_q;
  logic [JOB-1:0]       head;
  logic [DESC_BITS-1:0] head_desc;
  logic [31:0]          head_centre;
  logic [35:0]          centre_i;
  logic [35:0]          centre_q;
  logic [35:0]          low_i;
  logic [35:0]          low_q;
  logic [35:0]          high_i;
  logic [35:0]          high_q;
  logic                 finish;
  logic                 sum_valid;
  logic                 sum_clk;
  logic                 out_clk;
  logic                 out_enable;
  logic [ENTRIES-1:0]   write_ptr;
  logic [ENTRIES-1:0]   read_ptr;

  logic [22:0]          sum_low_i;
  logic [22:0]          sum_low_q;
  logic [22:0]          sum_high_i;
  logic [22:0]          sum_high_q;
  logic [DESC_BITS-1:0] sum_desc;

  logic [15:0]          round_low_i;
  logic [15:0]          round_low_q;
  logic [15:0]          round_high_i;
  logic [15:0]          round_high_q;
  logic [31:0]          low_word;
  logic [31:0]          high_word;

  logic [4:0]           node;
  logic [6:0]           index;
  logic                 low_leaf;
  logic                 high_leaf;
  logic                 block_last;
  logic [2:0]           child_level;
  logic [7:0]           low_addr;
  logic [7:0]           high_addr;

  logic [JOB-1:0]       job_entry [ENTRIES];

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  // Every job takes the same number of cycles from broadcast to finish, so the
  // centre samples and descriptors wait in issue order. At most two jobs per
  // pair are between these two points.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    chn_clkgate u_gate (
      .clk     (clk),
      .enable  (job_start & write_ptr[e]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [JOB-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {bcast_desc, bcast_centre};
    end

    assign job_entry[e] = value;
  end

  assign finish = |pair_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= ENTRIES'(1);
      read_ptr  <= ENTRIES'(1);
    end else begin
      if (job_start) begin
        write_ptr <= {write_ptr[ENTRIES-2:0], write_ptr[ENTRIES-1]};
      end
      if (finish) begin
        read_ptr <= {read_ptr[ENTRIES-2:0], read_ptr[ENTRIES-1]};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head = head | (job_entry[e] & {JOB{read_ptr[e]}});
    end
  end

  assign head_desc   = head[32 +: DESC_BITS];
  assign head_centre = head[31:0];

  // ---------------------------------------------------------------------------
  // Sum stage
  // ---------------------------------------------------------------------------

  always_comb begin
    acc_i = 36'd0;
    acc_q = 36'd0;
    for (int p = 0; p < PAIRS; p++) begin
      acc_i = acc_i | (lane_acc[72*p +: 36] & {36{pair_done[p]}});
      acc_q = acc_q | (lane_acc[72*p+36 +: 36] & {36{pair_done[p]}});
    end
  end

  // Centre term, the centre sample times 2^14
  assign centre_i = {{6{head_centre[15]}}, head_centre[15:0], 14'd0};
  assign centre_q = {{6{head_centre[31]}}, head_centre[31:16], 14'd0};

  assign low_i  = acc_i + centre_i;
  assign low_q  = acc_q + centre_q;
  assign high_i = acc_i - centre_i;
  assign high_q = acc_q - centre_q;

  chn_clkgate u_sum_gate (
    .clk     (clk),
    .enable  (finish),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  // Only the quotient, the half bit and a sticky bit are kept
  always_ff @(posedge sum_clk) begin
    sum_low_i  <= {low_i[35:14], |low_i[13:0]};
    sum_low_q  <= {low_q[35:14], |low_q[13:0]};
    sum_high_i <= {high_i[35:14], |high_i[13:0]};
    sum_high_q <= {high_q[35:14], |high_q[13:0]};
    sum_desc   <= head_desc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Round and saturate stage
  // ---------------------------------------------------------------------------

  assign round_low_i  = round_half_even(sum_low_i);
  assign round_low_q  = round_half_even(sum_low_q);
  assign round_high_i = round_half_even(sum_high_i);
  assign round_high_q = round_half_even(sum_high_q);
  assign low_word     = {round_low_q, round_low_i};
  assign high_word    = {round_high_q, round_high_i};

  // Descriptor fields
  assign node        = sum_desc[4:0];
  assign index       = sum_desc[11:5];
  assign low_leaf    = sum_desc[12];
  assign high_leaf   = sum_desc[13];
  assign block_last  = sum_desc[14];
  assign child_level = node_level(node) + 3'd1;
  assign low_addr    = stream_base({node, 1'b0}) + {2'd0, index[6:1]};
  assign high_addr   = stream_base({node, 1'b1}) + {2'd0, index[6:1]};

  // Output register
  assign out_enable = sum_valid | pass_valid;

  chn_clkgate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  // Sample m of the low child lies in bank m mod 2 of its pair, and the high
  // child's sample in the other bank.
  always_ff @(posedge out_clk) begin
    if (pass_valid) begin
      leaf_data <= pass_data;
      leaf_tag  <= {6'd1, 6'd1};
    end else begin
      leaf_data <= {high_word, low_word};
      leaf_tag  <= {node, 1'b1, node, 1'b0};
    end
    wr_pair  <= child_level[0];
    wr_addr0 <= index[0] ? high_addr : low_addr;
    wr_addr1 <= index[0] ? low_addr : high_addr;
    wr_data0 <= index[0] ? high_word : low_word;
    wr_data1 <= index[0] ? low_word : high_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_written <= 1'b0;
      wr_valid    <= 2'd0;
      leaf_valid  <= 2'd0;
      leaf_last   <= 2'd0;
    end else if (pass_valid) begin
      job_written <= 1'b0;
      wr_valid    <= 2'd0;
      leaf_valid  <= 2'b11;
      leaf_last   <= {pass_last, 1'b0};
    end else begin
      job_written <= sum_valid;
      wr_valid[0] <= sum_valid & (index[0] ? ~high_leaf : ~low_leaf);
      wr_valid[1] <= sum_valid & (index[0] ? ~low_leaf : ~high_leaf);
      leaf_valid  <= {sum_valid & high_leaf, sum_valid & low_leaf};
      leaf_last   <= {sum_valid & block_last, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Quotient in bits 22:2, half bit 1, sticky bit 0
  function automatic logic [15:0] round_half_even(input logic [22:0] sum);
    logic [21:0] rounded;
    logic        up;
    up      = sum[1] & (sum[0] | sum[2]);
    rounded = {sum[22], sum[22:2]} + {21'd0, up};
    if (~rounded[21] & (rounded[20:15] != 6'd0)) begin
      return 16'h7FFF;
    end else if (rounded[21] & (rounded[20:15] != 6'h3F)) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [2:0] node_level(input logic [4:0] position);
    if (position[4]) begin
      return 3'd4;
    end else if (position[3]) begin
      return 3'd3;
    end else if (position[2]) begin
      return 3'd2;
    end else if (position[1]) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  // First word of the stream of a position at levels 1 to 4
  function automatic logic [7:0] stream_base(input logic [5:0] position);
    if (position[5]) begin
      return 8'd0;
    end else if (position[4]) begin
      return position[0] ? 8'd248 : 8'd240;
    end else if (position[3]) begin
      return position[0] ? 8'd144 : 8'd128;
    end else if (position[2]) begin
      return position[0] ? 8'd208 : 8'd176;
    end
    return position[0] ? 8'd64 : 8'd0;
  endfunction

endmodule
