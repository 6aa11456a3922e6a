// -----------------------------------------------------------------------------
// bude_chn.sv  Tree channelizer top level
// -----------------------------------------------------------------------------

module bude_chn #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [5:0]  m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int PAIRS      = LANES / 2;
  localparam int RA_ENTRIES = 8;
  localparam int DESC_BITS  = 15;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;

  chn_clkmux u_pclk_mux (
    .func_clk  (pclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  chn_rstsync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  chn_rstsync u_apb_reset (
    .clk       (apb_clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  chn_rstsync u_core_reset_pclk (
    .clk       (apb_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_pclk_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Register interface
  // ---------------------------------------------------------------------------

  logic         req;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic         hold_write;
  logic         ack;
  logic [31:0]  rsp_rdata;
  logic         rsp_err;
  logic         engine_busy;
  logic         cfg_enable;
  logic [30:0]  cfg_mask;
  logic [479:0] cfg_coef;

  chn_apb u_apb (
    .pclk          (apb_clk),
    .presetn       (apb_rst_n),
    .core_in_reset (~core_rst_pclk_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .hold_write    (hold_write),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_err       (rsp_err)
  );

  chn_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .req         (req),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .hold_write  (hold_write),
    .ack         (ack),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err),
    .engine_busy (engine_busy),
    .cfg_enable  (cfg_enable),
    .cfg_mask    (cfg_mask),
    .cfg_coef    (cfg_coef)
  );

  // ---------------------------------------------------------------------------
  // Input stream
  // ---------------------------------------------------------------------------

  logic        in_run;
  logic        in_flush;
  logic        ring_wr_req;
  logic [7:0]  ring_wr_word;
  logic [63:0] ring_wr_data;
  logic        ring_wr_gnt;
  logic        ring_free;
  logic        block_ready;

  chn_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tready (s_axis_tready),
    .in_run        (in_run),
    .in_flush      (in_flush),
    .ring_wr_req   (ring_wr_req),
    .ring_wr_word  (ring_wr_word),
    .ring_wr_data  (ring_wr_data),
    .ring_wr_gnt   (ring_wr_gnt),
    .ring_free     (ring_free),
    .block_ready   (block_ready)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [3:0]   level_read;
  logic [3:0]   level_write;
  logic [31:0]  level_addr;
  logic [127:0] level_wdata;
  logic [127:0] level_rdata;
  logic [1:0]   state_read;
  logic [1:0]   state_write;
  logic [15:0]  state_addr;
  logic [127:0] state_wdata;
  logic [127:0] state_rdata;

  chn_sram_256x32 u_level_bank0 (
    .clk     (clk),
    .test_en (scan_en),
    .read    (level_read[0]),
    .write   (level_write[0]),
    .addr    (level_addr[0 +: 8]),
    .wdata   (level_wdata[0 +: 32]),
    .rdata   (level_rdata[0 +: 32])
  );

  chn_sram_256x32 u_level_bank1 (
    .clk     (clk),
    .test_en (scan_en),
    .read    (level_read[1]),
    .write   (level_write[1]),
    .addr    (level_addr[8 +: 8]),
    .wdata   (level_wdata[32 +: 32]),
    .rdata   (level_rdata[32 +: 32])
  );

  chn_sram_256x32 u_level_bank2 (
    .clk     (clk),
    .test_en (scan_en),
    .read    (level_read[2]),
    .write   (level_write[2]),
    .addr    (level_addr[16 +: 8]),
    .wdata   (level_wdata[64 +: 32]),
    .rdata   (level_rdata[64 +: 32])
  );

  chn_sram_256x32 u_level_bank3 (
    .clk     (clk),
    .test_en (scan_en),
    .read    (level_read[3]),
    .write   (level_write[3]),
    .addr    (level_addr[24 +: 8]),
    .wdata   (level_wdata[96 +: 32]),
    .rdata   (level_rdata[96 +: 32])
  );

  chn_sram_256x64 u_state_bank0 (
    .clk     (clk),
    .test_en (scan_en),
    .read    (state_read[0]),
    .write   (state_write[0]),
    .addr    (state_addr[0 +: 8]),
    .wdata   (state_wdata[0 +: 64]),
    .rdata   (state_rdata[0 +: 64])
  );

  chn_sram_256x64 u_state_bank1 (
    .clk     (clk),
    .test_en (scan_en),
    .read    (state_read[1]),
    .write   (state_write[1]),
    .addr    (state_addr[8 +: 8]),
    .wdata   (state_wdata[64 +: 64]),
    .rdata   (state_rdata[64 +: 64])
  );

  // ---------------------------------------------------------------------------
  // Node engine
  // ---------------------------------------------------------------------------

  logic                 job_written;
  logic [1:0]           wr_valid;
  logic                 wr_pair;
  logic [7:0]           wr_addr0;
  logic [7:0]           wr_addr1;
  logic [31:0]          wr_data0;
  logic [31:0]          wr_data1;
  logic                 ra_write;
  logic [RA_ENTRIES-1:0] ra_write_sel;
  logic                 ra_pair;
  logic                 ra_swap;
  logic [RA_ENTRIES-1:0] ra_head_sel;
  logic                 ra_bypass;
  logic [63:0]          ra_head;
  logic [1:0]           shift_bank;
  logic [1:0]           hist_load_bank;
  logic [2:0]           hist_index;
  logic [1:0]           hist_zero_bank;
  logic                 wb_bank;
  logic [2:0]           wb_index;
  logic                 bcast_load;
  logic                 bcast_bank;
  logic [2:0]           bcast_level;
  logic [DESC_BITS-1:0] bcast_desc_in;
  logic [6*17-1:0]      bcast_operand_i;
  logic [6*17-1:0]      bcast_operand_q;
  logic [6*16-1:0]      bcast_coef;
  logic [31:0]          bcast_centre;
  logic [DESC_BITS-1:0] bcast_desc;
  logic [PAIRS-1:0]     lane_capture;
  logic [PAIRS-1:0]     pair_done;
  logic [LANES*36-1:0]  lane_acc;
  logic                 pass_valid;
  logic                 pass_last;
  logic [1:0]           leaf_valid;
  logic [63:0]          leaf_data;
  logic [11:0]          leaf_tag;
  logic [1:0]           leaf_last;
  logic [5:0]           leaf_count;
  logic                 router_empty;

  chn_sched #(
    .LANES      (LANES),
    .RA_ENTRIES (RA_ENTRIES),
    .DESC_BITS  (DESC_BITS)
  ) u_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_mask       (cfg_mask),
    .engine_busy    (engine_busy),
    .in_run         (in_run),
    .in_flush       (in_flush),
    .ring_wr_req    (ring_wr_req),
    .ring_wr_word   (ring_wr_word),
    .ring_wr_data   (ring_wr_data),
    .ring_wr_gnt    (ring_wr_gnt),
    .ring_free      (ring_free),
    .block_ready    (block_ready),
    .leaf_count     (leaf_count),
    .router_empty   (router_empty),
    .leaf_valid     (leaf_valid),
    .level_read     (level_read),
    .level_write    (level_write),
    .level_addr     (level_addr),
    .level_wdata    (level_wdata),
    .state_read     (state_read),
    .state_write    (state_write),
    .state_addr     (state_addr),
    .job_written    (job_written),
    .wr_valid       (wr_valid),
    .wr_pair        (wr_pair),
    .wr_addr0       (wr_addr0),
    .wr_addr1       (wr_addr1),
    .wr_data0       (wr_data0),
    .wr_data1       (wr_data1),
    .ra_write       (ra_write),
    .ra_write_sel   (ra_write_sel),
    .ra_pair        (ra_pair),
    .ra_swap        (ra_swap),
    .ra_head_sel    (ra_head_sel),
    .ra_bypass      (ra_bypass),
    .shift_bank     (shift_bank),
    .hist_load_bank (hist_load_bank),
    .hist_index     (hist_index),
    .hist_zero_bank (hist_zero_bank),
    .wb_bank        (wb_bank),
    .wb_index       (wb_index),
    .bcast_load     (bcast_load),
    .bcast_bank     (bcast_bank),
    .bcast_level    (bcast_level),
    .bcast_desc     (bcast_desc_in),
    .lane_capture   (lane_capture),
    .pass_valid     (pass_valid),
    .pass_last      (pass_last)
  );

  chn_window #(
    .RA_ENTRIES (RA_ENTRIES),
    .DESC_BITS  (DESC_BITS)
  ) u_window (
    .clk             (clk),
    .test_en         (scan_en),
    .cfg_coef        (cfg_coef),
    .level_rdata     (level_rdata),
    .ra_write        (ra_write),
    .ra_write_sel    (ra_write_sel),
    .ra_pair         (ra_pair),
    .ra_swap         (ra_swap),
    .ra_head_sel     (ra_head_sel),
    .ra_bypass       (ra_bypass),
    .ra_head         (ra_head),
    .shift_bank      (shift_bank),
    .state_rdata     (state_rdata),
    .hist_load_bank  (hist_load_bank),
    .hist_index      (hist_index),
    .hist_zero_bank  (hist_zero_bank),
    .wb_bank         (wb_bank),
    .wb_index        (wb_index),
    .wb_word0        (state_wdata[0 +: 64]),
    .wb_word1        (state_wdata[64 +: 64]),
    .bcast_load      (bcast_load),
    .bcast_bank      (bcast_bank),
    .bcast_level     (bcast_level),
    .bcast_desc_in   (bcast_desc_in),
    .bcast_operand_i (bcast_operand_i),
    .bcast_operand_q (bcast_operand_q),
    .bcast_coef      (bcast_coef),
    .bcast_centre    (bcast_centre),
    .bcast_desc      (bcast_desc)
  );

  // Lane 2j takes the I operands of pair j and lane 2j+1 the Q operands
  for (genvar i = 0; i < LANES; i++) begin : u_lane
    logic lane_done;

    chn_lane u_mac (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .test_en (scan_en),
      .capture (lane_capture[i/2]),
      .operand ((i % 2 == 0) ? bcast_operand_i : bcast_operand_q),
      .coef    (bcast_coef),
      .acc     (lane_acc[36*i +: 36]),
      .done    (lane_done)
    );

    if (i % 2 == 0) begin : g_even
      assign pair_done[i/2] = lane_done;
    end
  end

  chn_rndsat #(
    .LANES     (LANES),
    .DESC_BITS (DESC_BITS)
  ) u_rndsat (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .job_start    (lane_capture != '0),
    .bcast_centre (bcast_centre),
    .bcast_desc   (bcast_desc),
    .lane_acc     (lane_acc),
    .pair_done    (pair_done),
    .pass_valid   (pass_valid),
    .pass_data    (ra_head),
    .pass_last    (pass_last),
    .job_written  (job_written),
    .wr_valid     (wr_valid),
    .wr_pair      (wr_pair),
    .wr_addr0     (wr_addr0),
    .wr_addr1     (wr_addr1),
    .wr_data0     (wr_data0),
    .wr_data1     (wr_data1),
    .leaf_valid   (leaf_valid),
    .leaf_data    (leaf_data),
    .leaf_tag     (leaf_tag),
    .leaf_last    (leaf_last)
  );

  // ---------------------------------------------------------------------------
  // Leaf output
  // ---------------------------------------------------------------------------

  chn_router u_router (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .leaf_valid    (leaf_valid),
    .leaf_data     (leaf_data),
    .leaf_tag      (leaf_tag),
    .leaf_last     (leaf_last),
    .leaf_count    (leaf_count),
    .router_empty  (router_empty),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
