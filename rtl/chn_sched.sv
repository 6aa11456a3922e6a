// -----------------------------------------------------------------------------
// chn_sched.sv  Node walk, job issue, memory ports and hazards
// -----------------------------------------------------------------------------

module chn_sched #(
  parameter int LANES      = 8,
  parameter int RA_ENTRIES = 8,
  parameter int DESC_BITS  = 15
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Configuration and status
  input  logic                 cfg_enable,
  input  logic [30:0]          cfg_mask,
  output logic                 engine_busy,

  // Input ring
  output logic                 in_run,
  output logic                 in_flush,
  input  logic                 ring_wr_req,
  input  logic [7:0]           ring_wr_word,
  input  logic [63:0]          ring_wr_data,
  output logic                 ring_wr_gnt,
  output logic                 ring_free,
  input  logic                 block_ready,

  // Leaf buffer
  input  logic [5:0]           leaf_count,
  input  logic                 router_empty,
  input  logic [1:0]           leaf_valid,

  // Level banks
  output logic [3:0]           level_read,
  output logic [3:0]           level_write,
  output logic [31:0]          level_addr,
  output logic [127:0]         level_wdata,

  // State banks
  output logic [1:0]           state_read,
  output logic [1:0]           state_write,
  output logic [15:0]          state_addr,

  // Result write
  input  logic                 job_written,
  input  logic [1:0]           wr_valid,
  input  logic                 wr_pair,
  input  logic [7:0]           wr_addr0,
  input  logic [7:0]           wr_addr1,
  input  logic [31:0]          wr_data0,
  input  logic [31:0]          wr_data1,

  // Window control
  output logic                 ra_write,
  output logic [RA_ENTRIES-1:0] ra_write_sel,
  output logic                 ra_pair,
  output logic                 ra_swap,
  output logic [RA_ENTRIES-1:0] ra_head_sel,
  output logic                 ra_bypass,
  output logic [1:0]           shift_bank,
  output logic [1:0]           hist_load_bank,
  output logic [2:0]           hist_index,
  output logic [1:0]           hist_zero_bank,
  output logic                 wb_bank,
  output logic [2:0]           wb_index,
  output logic                 bcast_load,
  output logic                 bcast_bank,
  output logic [2:0]           bcast_level,
  output logic [DESC_BITS-1:0] bcast_desc,

  // Lanes and pass-through
  output logic [LANES/2-1:0]   lane_capture,
  output logic                 pass_valid,
  output logic                 pass_last
);

  localparam int PAIRS       = LANES / 2;
  localparam int RING_WORDS  = 176;
  localparam int LEAF_SLOTS  = 32;

  localparam logic [1:0] ST_IDLE  = 2'd0;
  localparam logic [1:0] ST_RUN   = 2'd1;
  localparam logic [1:0] ST_DRAIN = 2'd2;

  localparam logic [1:0] LD_IDLE  = 2'd0;
  localparam logic [1:0] LD_WB    = 2'd1;
  localparam logic [1:0] LD_READ  = 2'd2;
  localparam logic [1:0] LD_ZERO  = 2'd3;

  // ---------------------------------------------------------------------------
  // Tree decode
  // ---------------------------------------------------------------------------

  logic [31:1] split;
  logic [31:0] low_leaf_of;
  logic [31:0] high_leaf_of;
  logic [4:0]  succ [32];
  logic        single_node;
  logic [4:0]  first_next;

  assign split[1] = cfg_mask[0];

  for (genvar p = 2; p < 32; p++) begin : g_split
    assign split[p] = cfg_mask[p-1] & split[p/2];
  end

  assign succ[0]         = 5'd0;
  assign low_leaf_of[0]  = 1'b1;
  assign high_leaf_of[0] = 1'b1;

  for (genvar p = 1; p < 32; p++) begin : g_node
    assign succ[p] = preorder_next(p, split);

    if (p < 16) begin : g_inner
      assign low_leaf_of[p]  = ~split[2*p];
      assign high_leaf_of[p] = ~split[2*p+1];
    end else begin : g_bottom
      assign low_leaf_of[p]  = 1'b1;
      assign high_leaf_of[p] = 1'b1;
    end
  end

  assign single_node = ~split[2] & ~split[3];
  assign first_next  = split[2] ? 5'd2 : (split[3] ? 5'd3 : 5'd1);

  // ---------------------------------------------------------------------------
  // Enable and disable
  // ---------------------------------------------------------------------------

  logic [1:0] state;
  logic       start;
  logic       finish;
  logic       drained;
  logic       blk_active;
  logic       loader_idle;
  logic [9:0] seq;
  logic [9:0] written_seq;
  logic [5:0] leaf_inflight;

  assign start   = (state == ST_IDLE) & cfg_enable;
  assign drained = ~blk_active & (seq == written_seq) & (leaf_inflight == 6'd0)
                 & router_empty & loader_idle;
  assign finish  = (state == ST_DRAIN) & drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else if (start) begin
      state <= ST_RUN;
    end else if ((state == ST_RUN) & ~cfg_enable) begin
      state <= ST_DRAIN;
    end else if (finish) begin
      state <= ST_IDLE;
    end
  end

  assign engine_busy = cfg_enable | (state != ST_IDLE);
  assign in_run      = cfg_enable & (state == ST_RUN);
  assign in_flush    = start | finish;

  // Complete blocks waiting in the ring
  logic [1:0] blocks_avail;
  logic       rd_block_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_avail <= 2'd0;
    end else if (start) begin
      blocks_avail <= 2'd0;
    end else begin
      blocks_avail <= blocks_avail + {1'b0, block_ready} - {1'b0, rd_block_take};
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  logic [4:0] rd_node;
  logic [6:0] rd_word;
  logic [4:0] rd_next;
  logic [4:0] rd_next_node;
  logic [7:0] rd_addr;
  logic [7:0] rd_ring_ptr;
  logic       rd_ring;
  logic       rd_pair;
  logic       rd_swap;
  logic [9:0] rd_need;
  logic [9:0] rd_lead;
  logic       rd_last_word;
  logic       rd_block_start;
  logic       rd_enable;
  logic       rd_score_ok;
  logic       rd_fire;
  logic [7:0] rd_address;
  logic [2:0] rd_next_level;
  logic [9:0] rd_parent_seq;
  logic [4:0] ra_reserved;
  logic [4:0] ra_landed;
  logic [1:0] write_pair;
  logic [9:0] first_seq [4];

  assign write_pair[0] = (wr_valid != 2'd0) & ~wr_pair;
  assign write_pair[1] = (wr_valid != 2'd0) & wr_pair;

  assign rd_last_word   = (rd_word == last_index(node_level(rd_node)));
  assign rd_block_start = rd_ring & (rd_word == 7'd0);
  assign rd_enable      = (state == ST_RUN) | ((state == ST_DRAIN) & ~rd_block_start);
  assign rd_lead        = written_seq - rd_need;
  assign rd_score_ok    = rd_ring | (~rd_lead[9] & (rd_lead != 10'd0));

  // A word of a child stream is read only after the parent's output 2w+1,
  // the later sample of the word, has been written.
  assign rd_fire = rd_enable
                 & (ra_reserved < 5'(RA_ENTRIES))
                 & (~rd_block_start | (blocks_avail != 2'd0))
                 & rd_score_ok
                 & ~write_pair[rd_pair];

  assign rd_block_take = rd_fire & rd_block_start;
  assign ring_free     = rd_fire & rd_ring;
  assign rd_address    = rd_ring ? rd_ring_ptr : rd_addr;
  assign rd_next_node  = (rd_next == 5'd0) ? 5'd1 : rd_next;
  assign rd_next_level = node_level(rd_next_node);

  always_comb begin
    rd_parent_seq = first_seq[0];
    for (int level = 1; level < 4; level++) begin
      if (rd_next_level == 3'(level + 1)) begin
        rd_parent_seq = first_seq[level];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_next <= 5'd0;
    end else begin
      rd_next <= succ[rd_node];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_node     <= 5'd1;
      rd_word     <= 7'd0;
      rd_addr     <= 8'd0;
      rd_ring_ptr <= 8'd0;
      rd_ring     <= 1'b1;
      rd_pair     <= 1'b0;
      rd_swap     <= 1'b1;
      rd_need     <= 10'd0;
    end else if (start) begin
      rd_node     <= 5'd1;
      rd_word     <= 7'd0;
      rd_addr     <= 8'd0;
      rd_ring_ptr <= 8'd0;
      rd_ring     <= 1'b1;
      rd_pair     <= 1'b0;
      rd_swap     <= 1'b1;
      rd_need     <= 10'd0;
    end else if (rd_fire) begin
      if (rd_ring) begin
        rd_ring_ptr <= (rd_ring_ptr == 8'(RING_WORDS - 1)) ? 8'd0 : rd_ring_ptr + 8'd1;
      end
      if (rd_last_word) begin
        rd_node <= rd_next_node;
        rd_word <= 7'd0;
        rd_addr <= stream_base({1'b0, rd_next_node});
        rd_ring <= (rd_next_node == 5'd1);
        rd_pair <= rd_next_level[0];
        rd_swap <= rd_next_node[0];
        rd_need <= rd_parent_seq + 10'd1;
      end else begin
        rd_word <= rd_word + 7'd1;
        rd_addr <= rd_addr + 8'd1;
        rd_need <= rd_need + 10'd2;
      end
    end
  end

  // Read data return, two cycles after the read
  logic rd_back1;
  logic rd_back1_pair;
  logic rd_back1_swap;
  logic rd_back2;
  logic rd_back2_pair;
  logic rd_back2_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_back1      <= 1'b0;
      rd_back1_pair <= 1'b0;
      rd_back1_swap <= 1'b0;
      rd_back2      <= 1'b0;
      rd_back2_pair <= 1'b0;
      rd_back2_swap <= 1'b0;
    end else begin
      rd_back1      <= rd_fire;
      rd_back1_pair <= rd_pair;
      rd_back1_swap <= rd_swap;
      rd_back2      <= rd_back1 & ~start;
      rd_back2_pair <= rd_back1_pair;
      rd_back2_swap <= rd_back1_swap;
    end
  end

  assign ra_write = rd_back2;
  assign ra_pair  = rd_back2_pair;
  assign ra_swap  = rd_back2_swap;

  // ---------------------------------------------------------------------------
  // Read-ahead buffer
  // ---------------------------------------------------------------------------

  logic       pop;
  logic       ra_ready;
  logic [RA_ENTRIES-1:0] ra_write_ptr;
  logic [RA_ENTRIES-1:0] ra_head_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_reserved  <= 5'd0;
      ra_landed    <= 5'd0;
      ra_write_ptr <= RA_ENTRIES'(1);
      ra_head_ptr  <= RA_ENTRIES'(1);
    end else if (start) begin
      ra_reserved  <= 5'd0;
      ra_landed    <= 5'd0;
      ra_write_ptr <= RA_ENTRIES'(1);
      ra_head_ptr  <= RA_ENTRIES'(1);
    end else begin
      ra_reserved <= ra_reserved + {4'd0, rd_fire} - {4'd0, pop};
      ra_landed   <= ra_landed + {4'd0, rd_back2} - {4'd0, pop};
      if (rd_back2) begin
        ra_write_ptr <= {ra_write_ptr[RA_ENTRIES-2:0], ra_write_ptr[RA_ENTRIES-1]};
      end
      if (pop) begin
        ra_head_ptr <= {ra_head_ptr[RA_ENTRIES-2:0], ra_head_ptr[RA_ENTRIES-1]};
      end
    end
  end

  // A word landing in an empty buffer can be taken in the same cycle. It is
  // still written, into the entry that the head pointer names.
  assign ra_write_sel = ra_write_ptr;
  assign ra_head_sel  = ra_head_ptr;
  assign ra_bypass    = (ra_landed == 5'd0) & rd_back2;
  assign ra_ready     = (ra_landed != 5'd0) | rd_back2;

  // ---------------------------------------------------------------------------
  // Window banks
  // ---------------------------------------------------------------------------

  logic       act_bank;
  logic       ld_bank;
  logic [1:0] bank_ready;
  logic [4:0] bank_node       [2];
  logic [2:0] bank_level      [2];
  logic       bank_low_leaf   [2];
  logic       bank_high_leaf  [2];
  logic       bank_end        [2];
  logic [4:0] sb_next;
  logic       switch_bank;
  logic       ld_done_zero;
  logic       ld_done_read;
  logic       ld_done_bank;
  logic       hl_back2;
  logic       hl_back2_bank;
  logic       hl_back2_last;

  // Node attributes follow the node one cycle later, long before the bank is
  // ready.
  for (genvar b = 0; b < 2; b++) begin : g_bank_attr
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_level[b]     <= 3'd0;
        bank_low_leaf[b]  <= 1'b0;
        bank_high_leaf[b] <= 1'b0;
        bank_end[b]       <= 1'b0;
      end else begin
        bank_level[b]     <= node_level(bank_node[b]);
        bank_low_leaf[b]  <= low_leaf_of[bank_node[b]];
        bank_high_leaf[b] <= high_leaf_of[bank_node[b]];
        bank_end[b]       <= (succ[bank_node[b]] == 5'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_next <= 5'd1;
    end else begin
      sb_next <= (succ[bank_node[~act_bank]] == 5'd0) ? 5'd1 : succ[bank_node[~act_bank]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_bank     <= 1'b0;
      bank_ready   <= 2'b00;
      bank_node[0] <= 5'd1;
      bank_node[1] <= 5'd1;
    end else if (start) begin
      act_bank     <= 1'b0;
      bank_ready   <= 2'b11;
      bank_node[0] <= 5'd1;
      bank_node[1] <= first_next;
    end else begin
      if (switch_bank) begin
        act_bank               <= ~act_bank;
        bank_ready[act_bank]   <= 1'b0;
        bank_node[act_bank]    <= sb_next;
      end
      if (ld_done_zero | ld_done_read) begin
        bank_ready[ld_done_bank] <= 1'b1;
      end
    end
  end

  assign ld_done_read = hl_back2 & hl_back2_last;
  assign ld_done_bank = ld_done_zero ? ld_bank : hl_back2_bank;

  // ---------------------------------------------------------------------------
  // Job issue
  // ---------------------------------------------------------------------------

  logic [4:0]       act_node;
  logic [2:0]       act_level;
  logic [6:0]       act_index;
  logic             act_last;
  logic             act_end;
  logic [1:0]       act_leaves;
  logic             issue_allowed;
  logic             issue_fire;
  logic             pass_fire;
  logic [1:0]       issued_leaves;
  logic [5:0]       leaf_free;
  logic [2:0]       pair_busy [PAIRS];
  logic [PAIRS-1:0] pair_free;
  logic [PAIRS-1:0] pair_pick;

  logic                 issue_q;
  logic [PAIRS-1:0]     issue_q_pair;
  logic                 issue_q_bank;
  logic [2:0]           issue_q_level;
  logic [DESC_BITS-1:0] issue_q_desc;

  assign act_node   = bank_node[act_bank];
  assign act_level  = bank_level[act_bank];
  assign act_end    = bank_end[act_bank];
  assign act_last   = (act_index == last_index(act_level));
  assign act_leaves = {1'b0, bank_low_leaf[act_bank]} + {1'b0, bank_high_leaf[act_bank]};

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_free
    assign pair_free[p] = (pair_busy[p] == 3'd0);
  end

  always_comb begin
    pair_pick = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (pair_free[p]) begin
        pair_pick = PAIRS'(1) << p;
      end
    end
  end

  // A block that has issued its first job is always finished, so a disable
  // only stops the issue at the next block boundary.
  assign issue_allowed = (state == ST_RUN) | ((state == ST_DRAIN) & blk_active);

  assign issue_fire = issue_allowed
                    & split[1]
                    & bank_ready[act_bank]
                    & ra_ready
                    & (pair_free != '0)
                    & (leaf_free >= {4'd0, act_leaves});

  assign pass_fire = issue_allowed
                   & ~split[1]
                   & ra_ready
                   & (leaf_free >= 6'd2);

  assign pop           = issue_fire | pass_fire;
  assign switch_bank   = issue_fire & act_last & ~single_node;
  assign shift_bank    = {issue_fire & act_bank, issue_fire & ~act_bank};
  assign issued_leaves = issue_fire ? act_leaves : (pass_fire ? 2'd2 : 2'd0);
  assign pass_valid    = pass_fire;
  assign pass_last     = (act_index == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_index  <= 7'd0;
      blk_active <= 1'b0;
    end else if (start) begin
      act_index  <= 7'd0;
      blk_active <= 1'b0;
    end else if (issue_fire) begin
      act_index  <= act_last ? 7'd0 : act_index + 7'd1;
      if ((act_node == 5'd1) & (act_index == 7'd0)) begin
        blk_active <= 1'b1;
      end else if (act_end & act_last) begin
        blk_active <= 1'b0;
      end
    end else if (pass_fire) begin
      act_index  <= act_index + 7'd1;
      blk_active <= (act_index != 7'd127);
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_busy[p] <= 3'd0;
      end else if (issue_fire & pair_pick[p]) begin
        pair_busy[p] <= 3'd5;
      end else if (pair_busy[p] != 3'd0) begin
        pair_busy[p] <= pair_busy[p] - 3'd1;
      end
    end
  end

  // Issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issue_q_pair  <= pair_pick;
      issue_q_bank  <= act_bank;
      issue_q_level <= act_level;
      issue_q_desc  <= {act_end & act_last, bank_high_leaf[act_bank],
                        bank_low_leaf[act_bank], act_index, act_node};
    end
  end

  assign bcast_load  = issue_q;
  assign bcast_bank  = issue_q_bank;
  assign bcast_level = issue_q_level;
  assign bcast_desc  = issue_q_desc;

  // Lane enables, one cycle ahead of the operand capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_capture <= '0;
    end else begin
      lane_capture <= issue_q ? issue_q_pair : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard and credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq         <= 10'd0;
      written_seq <= 10'd0;
      for (int level = 0; level < 4; level++) begin
        first_seq[level] <= 10'd0;
      end
    end else if (start) begin
      seq         <= 10'd0;
      written_seq <= 10'd0;
      for (int level = 0; level < 4; level++) begin
        first_seq[level] <= 10'd0;
      end
    end else begin
      seq         <= seq + {9'd0, issue_fire};
      written_seq <= written_seq + {9'd0, job_written};
      for (int level = 0; level < 4; level++) begin
        if (issue_fire & (act_index == 7'd0) & (act_level == 3'(level))) begin
          first_seq[level] <= seq;
        end
      end
    end
  end

  // Leaf entries are reserved at issue. The free count lags by one cycle and
  // never counts an entry twice, so it is at most the true free space.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_inflight <= 6'd0;
      leaf_free     <= 6'd0;
    end else begin
      leaf_inflight <= leaf_inflight + {4'd0, issued_leaves}
                     - {5'd0, leaf_valid[0]} - {5'd0, leaf_valid[1]};
      leaf_free     <= 6'(LEAF_SLOTS) - leaf_count - leaf_inflight - {4'd0, issued_leaves};
    end
  end

  // ---------------------------------------------------------------------------
  // History loader
  // ---------------------------------------------------------------------------

  // A finished bank first writes its node's 11 history words back and is then
  // loaded with the node after next. Tasks run in order, so a write-back
  // always lands before any later read of the same node.
  logic [1:0]  ld_phase;
  logic [2:0]  ld_count;
  logic [4:0]  ld_node;
  logic        pend_valid;
  logic        pend_bank;
  logic [4:0]  pend_node;
  logic [4:0]  pend_wb_node;
  logic        ld_accept;
  logic        ld_task_bank;
  logic [4:0]  ld_task_node;
  logic [4:0]  ld_task_wb_node;
  logic [7:0]  ld_addr0;
  logic [7:0]  ld_addr1;
  logic [31:0] hist_valid;
  logic        hl_back1;
  logic        hl_back1_bank;
  logic        hl_back1_last;
  logic [2:0]  hl_back1_index;
  logic [2:0]  hl_back2_index;

  assign ld_accept       = (ld_phase == LD_IDLE) & (pend_valid | switch_bank);
  assign ld_task_bank    = pend_valid ? pend_bank : act_bank;
  assign ld_task_node    = pend_valid ? pend_node : sb_next;
  assign ld_task_wb_node = pend_valid ? pend_wb_node : act_node;
  assign ld_done_zero    = (ld_phase == LD_ZERO);
  assign loader_idle     = (ld_phase == LD_IDLE) & ~pend_valid & ~hl_back1 & ~hl_back2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (start) begin
      pend_valid <= 1'b0;
    end else if (switch_bank & ~ld_accept) begin
      pend_valid <= 1'b1;
    end else if (ld_accept) begin
      pend_valid <= switch_bank & pend_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_bank & (pend_valid | ~ld_accept)) begin
      pend_bank    <= act_bank;
      pend_node    <= sb_next;
      pend_wb_node <= act_node;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_phase   <= LD_IDLE;
      ld_count   <= 3'd0;
      ld_bank    <= 1'b0;
      ld_node    <= 5'd1;
      ld_addr0   <= 8'd0;
      ld_addr1   <= 8'd0;
      hist_valid <= '0;
    end else if (start) begin
      ld_phase   <= LD_IDLE;
      ld_count   <= 3'd0;
      hist_valid <= '0;
    end else begin
      case (ld_phase)
        LD_IDLE: begin
          if (ld_accept) begin
            ld_phase   <= LD_WB;
            ld_count   <= 3'd0;
            ld_bank    <= ld_task_bank;
            ld_node    <= ld_task_node;
            ld_addr0   <= times6(ld_task_wb_node);
            ld_addr1   <= times5(ld_task_wb_node);
            hist_valid[ld_task_wb_node] <= 1'b1;
          end
        end
        LD_WB: begin
          if (ld_count == 3'd5) begin
            ld_phase <= hist_valid[ld_node] ? LD_READ : LD_ZERO;
            ld_count <= 3'd0;
            ld_addr0 <= times6(ld_node);
            ld_addr1 <= times5(ld_node);
          end else begin
            ld_count <= ld_count + 3'd1;
            ld_addr0 <= ld_addr0 + 8'd1;
            ld_addr1 <= ld_addr1 + 8'd1;
          end
        end
        LD_READ: begin
          if (ld_count == 3'd5) begin
            ld_phase <= LD_IDLE;
            ld_count <= 3'd0;
          end else begin
            ld_count <= ld_count + 3'd1;
            ld_addr0 <= ld_addr0 + 8'd1;
            ld_addr1 <= ld_addr1 + 8'd1;
          end
        end
        default: begin
          ld_phase <= LD_IDLE;
        end
      endcase
    end
  end

  // State bank ports
  assign state_write[0] = (ld_phase == LD_WB);
  assign state_write[1] = (ld_phase == LD_WB) & (ld_count != 3'd5);
  assign state_read[0]  = (ld_phase == LD_READ);
  assign state_read[1]  = (ld_phase == LD_READ) & (ld_count != 3'd5);
  assign state_addr     = {ld_addr1, ld_addr0};
  assign wb_bank        = ld_bank;
  assign wb_index       = ld_count;

  // History data return, two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hl_back1       <= 1'b0;
      hl_back1_bank  <= 1'b0;
      hl_back1_last  <= 1'b0;
      hl_back1_index <= 3'd0;
      hl_back2       <= 1'b0;
      hl_back2_bank  <= 1'b0;
      hl_back2_last  <= 1'b0;
      hl_back2_index <= 3'd0;
    end else begin
      hl_back1       <= (ld_phase == LD_READ) & ~start;
      hl_back1_bank  <= ld_bank;
      hl_back1_last  <= (ld_count == 3'd5);
      hl_back1_index <= ld_count;
      hl_back2       <= hl_back1 & ~start;
      hl_back2_bank  <= hl_back1_bank;
      hl_back2_last  <= hl_back1_last;
      hl_back2_index <= hl_back1_index;
    end
  end

  assign hist_load_bank = {hl_back2 & hl_back2_bank, hl_back2 & ~hl_back2_bank};
  assign hist_index     = hl_back2_index;
  assign hist_zero_bank = {start | (ld_done_zero & ld_bank), start | (ld_done_zero & ~ld_bank)};

  // ---------------------------------------------------------------------------
  // Level bank ports
  // ---------------------------------------------------------------------------

  // Result writes take a pair first, then the window read, then the input
  // ring write on pair A.
  logic ring_fire;

  assign ring_fire   = ring_wr_req & ~write_pair[0] & ~(rd_fire & ~rd_pair);
  assign ring_wr_gnt = ring_fire;

  for (genvar b = 0; b < 4; b++) begin : g_level_port
    logic result_write;
    logic window_read;
    logic ring_write;

    assign result_write = wr_valid[b%2] & (wr_pair == 1'(b / 2));
    assign window_read  = rd_fire & (rd_pair == 1'(b / 2));

    if (b < 2) begin : g_ring
      assign ring_write = ring_fire;
    end else begin : g_no_ring
      assign ring_write = 1'b0;
    end

    assign level_write[b] = result_write | ring_write;
    assign level_read[b]  = window_read;

    always_comb begin
      if (result_write) begin
        level_addr[8*b +: 8] = (b % 2 == 0) ? wr_addr0 : wr_addr1;
      end else if (window_read) begin
        level_addr[8*b +: 8] = rd_address;
      end else begin
        level_addr[8*b +: 8] = ring_wr_word;
      end
    end

    // Ring slot 2w is sample 2w of position 1, which lies in bank 1.
    if (b == 0) begin : g_data0
      assign level_wdata[32*b +: 32] = result_write ? wr_data0 : ring_wr_data[63:32];
    end else if (b == 1) begin : g_data1
      assign level_wdata[32*b +: 32] = result_write ? wr_data1 : ring_wr_data[31:0];
    end else if (b == 2) begin : g_data2
      assign level_wdata[32*b +: 32] = wr_data0;
    end else begin : g_data3
      assign level_wdata[32*b +: 32] = wr_data1;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_fire & write_pair[rd_pair]));
      assert (!(ring_fire & write_pair[0]));
      assert (ra_reserved <= 5'(RA_ENTRIES));
      assert (ra_landed <= ra_reserved);
      assert (!(pop & ~ra_ready));
      assert ({1'b0, leaf_count} + {1'b0, leaf_inflight} <= 7'(LEAF_SLOTS));
      assert (!(switch_bank & pend_valid & (ld_phase != LD_IDLE)));
      assert (!(switch_bank & (ld_done_zero | ld_done_read) & (ld_done_bank == act_bank)));
    end
  end

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Next split node in pre-order, zero after the last one
  function automatic logic [4:0] preorder_next(input int node, input logic [31:1] splits);
    int   position;
    logic found;
    preorder_next = 5'd0;
    found         = 1'b0;
    if (node < 16) begin
      if (splits[2*node]) begin
        preorder_next = 5'(2 * node);
        found         = 1'b1;
      end else if (splits[2*node+1]) begin
        preorder_next = 5'(2 * node + 1);
        found         = 1'b1;
      end
    end
    position = node;
    for (int level = 0; level < 5; level++) begin
      if (~found & (position > 1) & (position % 2 == 0)) begin
        if (splits[position+1]) begin
          preorder_next = 5'(position + 1);
          found         = 1'b1;
        end
      end
      position = position / 2;
    end
  endfunction

  function automatic logic [2:0] node_level(input logic [4:0] node);
    if (node[4]) begin
      return 3'd4;
    end else if (node[3]) begin
      return 3'd3;
    end else if (node[2]) begin
      return 3'd2;
    end else if (node[1]) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  function automatic logic [6:0] last_index(input logic [2:0] level);
    return 7'(7'd127 >> level);
  endfunction

  // First word of the stream of a position at levels 1 to 4
  function automatic logic [7:0] stream_base(input logic [5:0] position);
    if (position[4]) begin
      return position[0] ? 8'd248 : 8'd240;
    end else if (position[3]) begin
      return position[0] ? 8'd144 : 8'd128;
    end else if (position[2]) begin
      return position[0] ? 8'd208 : 8'd176;
    end
    return position[0] ? 8'd64 : 8'd0;
  endfunction

  function automatic logic [7:0] times6(input logic [4:0] node);
    logic [7:0] base;
    base = {3'd0, node} - 8'd1;
    return (base << 2) + (base << 1);
  endfunction

  function automatic logic [7:0] times5(input logic [4:0] node);
    logic [7:0] base;
    base = {3'd0, node} - 8'd1;
    return (base << 2) + base;
  endfunction

endmodule
