// -----------------------------------------------------------------------------
// bude_chn_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------

module bude_chn_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  BLOCK        = 256;
  localparam int  HISTORY      = 22;
  localparam int  TAPS         = 6;
  localparam int  LEVELS       = 5;
  localparam int  SLOTS        = 8;
  localparam int  STIM_SIZE    = 16384;
  localparam int  CASE_SIZE    = 4096;
  localparam int  DONE_SIZE    = 256;
  localparam int  ERROR_LIMIT  = 12;
  localparam int  APB_LIMIT    = 8;
  localparam real PCLK_NS      = 20.0;
  localparam real RESET_MIN_NS = 80.0;
  localparam real NEVER_NS     = 1.0e15;
  localparam real RATE_LIMIT   = 4.0;
  localparam int  BLOCK_LIMIT  = 1009;

  localparam int  IN_OFF       = 0;
  localparam int  IN_FULL      = 1;
  localparam int  IN_RATE      = 2;
  localparam int  IN_RANDOM    = 3;

  localparam int  OUT_READY    = 0;
  localparam int  OUT_STALL    = 1;
  localparam int  OUT_RANDOM   = 2;

  localparam int  REG_CTRL     = 0;
  localparam int  REG_STATUS   = 1;
  localparam int  REG_MASK     = 2;
  localparam int  REG_COEF     = 3;
  localparam int  REG_UNDEF    = 4;

  localparam int  XFER_DONE    = 0;
  localparam int  XFER_ABORTED = 1;
  localparam int  XFER_TIMEOUT = 2;

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_MASK   = 8'h08;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        pclk;
  logic        rst_n         = 1'b1;
  logic        presetn       = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata  = 32'h0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic [5:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [7:0]  apb_paddr     = 8'h0;
  logic [31:0] apb_pwdata    = 32'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = 4'h0;
  logic [3:0]  scan_out;

  bude_chn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real clk_period_ns = 7.27;
  real clk_half_ns   = 3.635;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      clk_half_ns = clk_period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // In test mode the APB logic runs on clk, so pclk follows clk there and the
  // APB pins stay synchronous to the clock that samples them.
  logic pclk_free     = 1'b0;
  bit   pclk_from_clk = 1'b0;

  initial begin
    forever #(PCLK_NS / 2.0) pclk_free = ~pclk_free;
  end

  assign pclk = pclk_from_clk ? clk : pclk_free;

  // ---------------------------------------------------------------------------
  // Run state and reporting
  // ---------------------------------------------------------------------------

  string  test_name    = "throughput";
  int     seed         = 1;
  int     error_count  = 0;
  real    watchdog_ns  = 400000.0;
  bit     checks_on    = 1'b0;
  longint cycle        = 0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Separate generators for the test thread and the two stream drivers keep
  // each sequence independent of the order of processes at one clock edge.
  logic [31:0] rng_test = 32'h1234_5679;
  logic [31:0] rng_in   = 32'h2345_6781;
  logic [31:0] rng_out  = 32'h3456_7813;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] random_test();
    rng_test = xorshift(rng_test);
    return rng_test;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_test() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int random_sample(int bits);
    int value;
    value = int'($signed(random_test()));
    return value >>> (32 - bits);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [31:0] stim [STIM_SIZE];
  int          stim_count     = 0;
  int          in_next        = 0;
  int          in_mode        = IN_OFF;
  int          in_valid_pct   = 100;
  int          in_rate_count  = 0;
  int          out_mode       = OUT_READY;
  int          out_ready_pct  = 100;
  bit          probe_on       = 1'b0;

  function automatic logic [31:0] pack(int i_value, int q_value);
    logic [15:0] i_bits;
    logic [15:0] q_bits;
    i_bits = i_value[15:0];
    q_bits = q_value[15:0];
    return {q_bits, i_bits};
  endfunction

  function automatic void stim_push(logic [31:0] word);
    if (stim_count >= STIM_SIZE) begin
      fail("stimulus buffer full");
      return;
    end
    stim[stim_count] = word;
    stim_count = stim_count + 1;
  endfunction

  function automatic void stim_skip();
    in_next = stim_count;
  endfunction

  // Input stream driver
  always @(posedge clk) begin
    logic take;
    logic offer;
    take  = s_axis_tvalid & s_axis_tready;
    offer = 1'b0;
    if (take === 1'b1)
      in_next = in_next + 1;
    in_rate_count = (in_rate_count + 1) % 4;
    if (in_mode != IN_OFF && in_next < stim_count) begin
      if (s_axis_tvalid && take !== 1'b1)
        offer = 1'b1;
      else if (in_mode == IN_FULL)
        offer = 1'b1;
      else if (in_mode == IN_RATE)
        offer = in_rate_count == 0;
      else begin
        rng_in = xorshift(rng_in);
        offer  = (rng_in % 100) < in_valid_pct;
      end
    end
    s_axis_tvalid <= offer;
    if (offer)
      s_axis_tdata <= stim[in_next];
    else if (in_mode == IN_RANDOM) begin
      rng_in = xorshift(rng_in);
      s_axis_tdata <= rng_in;
    end
  end

  // Output ready driver
  always @(posedge clk) begin
    if (out_mode == OUT_READY)
      m_axis_tready <= 1'b1;
    else if (out_mode == OUT_STALL)
      m_axis_tready <= 1'b0;
    else begin
      rng_out = xorshift(rng_out);
      m_axis_tready <= (rng_out % 100) < out_ready_pct;
    end
  end

  // s_axis_tready must not follow s_axis_tvalid within a cycle
  always @(negedge clk) begin
    logic held_valid;
    logic ready_before;
    if (probe_on && checks_on && rst_n && (cycle % 8) == 3) begin
      held_valid    = s_axis_tvalid;
      ready_before  = s_axis_tready;
      s_axis_tvalid = ~held_valid;
      #0.01;
      if (s_axis_tready !== ready_before)
        fail("s_axis_tready changed with s_axis_tvalid inside one cycle");
      s_axis_tvalid = held_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference cases
  // ---------------------------------------------------------------------------

  logic [31:0] case_cfg   [31];
  logic [31:0] case_in    [CASE_SIZE];
  logic [39:0] case_out   [CASE_SIZE];
  logic [31:0] case_count [1];
  string       case_name    = "";
  int          case_blocks  = 0;
  bit          case_active  = 1'b0;
  int          case_first   = 0;

  logic [31:0] cfg_mask = 32'h0;
  logic [15:0] cfg_coef [LEVELS * TAPS];

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    case_count[0] = 32'h0;
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    $readmemh({base, ".count"}, case_count);
    case_name   = name;
    case_blocks = int'(case_count[0]);
    if (case_blocks < 1 || case_blocks * BLOCK > CASE_SIZE) begin
      fail($sformatf("reference case %s is missing or has %0d blocks", name, case_blocks));
      case_blocks = 0;
    end
    cfg_mask = case_cfg[0];
    for (int index = 0; index < LEVELS * TAPS; index++)
      cfg_coef[index] = case_cfg[1 + index][15:0];
  endtask

  function automatic void stim_add_case(int first_block, int blocks);
    for (int index = first_block * BLOCK; index < (first_block + blocks) * BLOCK; index++)
      stim_push(case_in[index]);
  endfunction

  function automatic void stim_add_random(int count, int bits);
    for (int index = 0; index < count; index++)
      stim_push(pack(random_sample(bits), random_sample(bits)));
  endfunction

  // Full-scale values, alternation and odd values
  function automatic void stim_add_extreme(int count);
    int edge_values [6];
    edge_values = '{-32768, 32767, -32767, 1, -1, 0};
    for (int index = 0; index < count; index++) begin
      if (index < BLOCK)
        stim_push(pack((index & 1) ? 32767 : -32768, -32768));
      else if (index < 2 * BLOCK)
        stim_push(pack(edge_values[random_below(6)], (random_sample(16) | 1)));
      else
        stim_push(pack(random_sample(16), random_sample(16)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard model
  // ---------------------------------------------------------------------------

  // Register file as seen through APB
  logic        model_enable = 1'b0;
  logic [30:0] model_mask   = 31'h0;
  logic [15:0] model_coef [LEVELS][TAPS];

  int          preorder [31];
  int          node_total     = 31;
  int          position_total = 64;
  int          tap_total      = TAPS;
  int          history_total  = HISTORY;
  int          block_total    = BLOCK;
  logic [30:0] run_mask  = 31'h0;
  int          run_coef  [LEVELS][TAPS];
  bit          run_split [64];
  int          hist_i    [32][HISTORY];
  int          hist_q    [32][HISTORY];
  int          stream_i  [64][BLOCK];
  int          stream_q  [64][BLOCK];
  logic [31:0] in_block  [BLOCK];
  int          in_count   = 0;
  int          run_blocks = 0;
  int          ties       = 0;
  int          sat_high   = 0;
  int          sat_low    = 0;

  logic [31:0] exp_value [SLOTS][64][BLOCK];
  int          exp_count [SLOTS][64];
  int          exp_block [SLOTS];
  int          exp_head     = 0;
  int          exp_tail     = 0;
  int          out_seen [64];
  int          out_total    = 0;
  int          blocks_done  = 0;
  longint      done_cycle [DONE_SIZE];
  real         done_ns    [DONE_SIZE];
  int          samples_accepted = 0;
  int          input_stalls     = 0;

  initial begin
    int position;
    position = 1;
    for (int index = 0; index < 31; index++) begin
      preorder[index] = position;
      if (position < 16)
        position = 2 * position;
      else begin
        while (position & 1)
          position = position >> 1;
        position = position + 1;
      end
    end
  end

  function automatic int level_of(int position);
    int level;
    level = 0;
    while ((position >> (level + 1)) != 0)
      level = level + 1;
    return level;
  endfunction

  function automatic int signed16(logic [15:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int round_saturate(longint value);
    longint quotient;
    longint remainder;
    quotient  = value >>> 15;
    remainder = value & 64'sh7FFF;
    if (remainder == 64'sh4000)
      ties = ties + 1;
    if (remainder > 64'sh4000 || (remainder == 64'sh4000 && quotient[0]))
      quotient = quotient + 1;
    if (quotient > 32767) begin
      sat_high = sat_high + 1;
      return 32767;
    end
    if (quotient < -32768) begin
      sat_low = sat_low + 1;
      return -32768;
    end
    return int'(quotient);
  endfunction

  function automatic int node_input(int position, int index, bit part);
    if (index < 0)
      return part ? hist_q[position][HISTORY + index] : hist_i[position][HISTORY + index];
    return part ? stream_q[position][index] : stream_i[position][index];
  endfunction

  function automatic void exp_push(int slot, int tag, logic [31:0] word);
    exp_value[slot][tag][exp_count[slot][tag]] = word;
    exp_count[slot][tag] = exp_count[slot][tag] + 1;
  endfunction

  function automatic void model_node(int position, int slot);
    int     level;
    int     length;
    int     low  [2];
    int     high [2];
    int     keep_i [HISTORY];
    int     keep_q [HISTORY];
    longint sum;
    longint centre;

    level  = level_of(position);
    length = BLOCK >> level;

    // Filter both components
    for (int m = 0; m < length / 2; m++) begin
      for (int part = 0; part < 2; part++) begin
        sum = 0;
        for (int k = 0; k < tap_total; k++)
          sum = sum + longint'(run_coef[level][k])
                    * longint'(node_input(position, 2 * m - 2 * k, part[0])
                               + node_input(position, 2 * m - 22 + 2 * k, part[0]));
        centre     = longint'(node_input(position, 2 * m - 11, part[0])) * 16384;
        low[part]  = round_saturate(sum + centre);
        high[part] = round_saturate(sum - centre);
      end
      stream_i[2 * position][m]     = low[0];
      stream_q[2 * position][m]     = low[1];
      stream_i[2 * position + 1][m] = high[0];
      stream_q[2 * position + 1][m] = high[1];
      if (!run_split[2 * position])
        exp_push(slot, 2 * position, pack(low[0], low[1]));
      if (!run_split[2 * position + 1])
        exp_push(slot, 2 * position + 1, pack(high[0], high[1]));
    end

    // History for the next block
    for (int j = 0; j < history_total; j++) begin
      keep_i[j] = node_input(position, length - HISTORY + j, 1'b0);
      keep_q[j] = node_input(position, length - HISTORY + j, 1'b1);
    end
    for (int j = 0; j < history_total; j++) begin
      hist_i[position][j] = keep_i[j];
      hist_q[position][j] = keep_q[j];
    end
  endfunction

  function automatic void model_block(int slot);
    for (int tag = 0; tag < position_total; tag++)
      exp_count[slot][tag] = 0;
    for (int n = 0; n < block_total; n++) begin
      stream_i[1][n] = signed16(in_block[n][15:0]);
      stream_q[1][n] = signed16(in_block[n][31:16]);
    end
    if (!run_split[1]) begin
      for (int n = 0; n < block_total; n++)
        exp_push(slot, 1, in_block[n]);
      return;
    end
    for (int index = 0; index < node_total; index++)
      if (run_split[preorder[index]])
        model_node(preorder[index], slot);
  endfunction

  // The model and the reference case must agree on every tag stream
  function automatic void case_compare(int slot, int block);
    int          seen [64];
    int          line;
    int          tag;
    logic [39:0] word;
    bit          differs;
    differs = 1'b0;
    for (int index = 0; index < position_total; index++)
      seen[index] = 0;
    for (int index = 0; index < block_total; index++) begin
      line = block * BLOCK + index;
      word = case_out[line];
      tag  = int'(word[37:32]);
      if (word[38] !== (index == BLOCK - 1))
        differs = 1'b1;
      else if (seen[tag] >= exp_count[slot][tag])
        differs = 1'b1;
      else if (exp_value[slot][tag][seen[tag]] !== word[31:0])
        differs = 1'b1;
      if (differs) begin
        fail($sformatf("case %s block %0d line %0d (tag %0d, %010h): bench model or accepted input differs",
                       case_name, block, line, tag, word));
        return;
      end
      seen[tag] = seen[tag] + 1;
    end
  endfunction

  function automatic void accept_sample(logic [31:0] word);
    int slot;
    samples_accepted = samples_accepted + 1;
    in_block[in_count] = word;
    in_count = in_count + 1;
    if (in_count < BLOCK)
      return;
    in_count = 0;
    if (exp_tail - exp_head >= SLOTS) begin
      fail("more complete blocks pending than the bench holds");
      return;
    end
    slot = exp_tail % SLOTS;
    model_block(slot);
    exp_block[slot] = run_blocks;
    if (case_active && run_blocks >= case_first && run_blocks - case_first < case_blocks)
      case_compare(slot, run_blocks - case_first);
    run_blocks = run_blocks + 1;
    exp_tail   = exp_tail + 1;
  endfunction

  function automatic void sb_start_run();
    run_mask = model_mask;
    for (int level = 0; level < LEVELS; level++)
      for (int k = 0; k < tap_total; k++)
        run_coef[level][k] = signed16(model_coef[level][k]);
    for (int position = 0; position < position_total; position++)
      run_split[position] = 1'b0;
    for (int position = 1; position < position_total / 2; position++)
      run_split[position] = run_mask[position - 1] && (position == 1 || run_split[position >> 1]);
    for (int position = 0; position < position_total / 2; position++)
      for (int j = 0; j < history_total; j++) begin
        hist_i[position][j] = 0;
        hist_q[position][j] = 0;
      end
    in_count   = 0;
    run_blocks = 0;
  endfunction

  function automatic void sb_flush();
    exp_head  = exp_tail;
    in_count  = 0;
    out_total = 0;
    for (int tag = 0; tag < position_total; tag++)
      out_seen[tag] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Register model and busy prediction
  // ---------------------------------------------------------------------------

  bit          busy_hold    = 1'b0;
  real         busy_drop_ns = -NEVER_NS;
  bit          ready_allowed   = 1'b0;
  real         ready_forbid_ns = 0.0;
  int          disable_keep    = -1;

  bit          either_valid = 1'b0;
  int          either_kind  = 0;
  int          either_level = 0;
  int          either_tap   = 0;
  logic [31:0] either_old   = 32'h0;
  logic [31:0] either_new   = 32'h0;

  real         core_fall_ns = -NEVER_NS;
  real         core_rise_ns = -NEVER_NS;

  int          reset_errors   = 0;
  int          reset_served   = 0;
  int          aborted_writes = 0;
  int          kept_old       = 0;
  int          took_new       = 0;

  function automatic void model_reset();
    model_enable = 1'b0;
    model_mask   = 31'h0;
    for (int level = 0; level < LEVELS; level++)
      for (int k = 0; k < tap_total; k++)
        model_coef[level][k] = 16'h0;
    busy_hold    = 1'b0;
    busy_drop_ns = -NEVER_NS;
    either_valid = 1'b0;
    disable_keep = -1;
  endfunction

  function automatic int decode(logic [7:0] address, output int level, output int tap);
    int word;
    word  = int'({address[7:2], 2'b00});
    level = 0;
    tap   = 0;
    if (word == 'h00)
      return REG_CTRL;
    if (word == 'h04)
      return REG_STATUS;
    if (word == 'h08)
      return REG_MASK;
    if (word >= 'h40 && word < 'hE0) begin
      level = (word - 'h40) / 32;
      tap   = ((word - 'h40) % 32) / 4;
      if (tap < TAPS)
        return REG_COEF;
    end
    return REG_UNDEF;
  endfunction

  function automatic logic [31:0] model_read(int kind, int level, int tap);
    if (kind == REG_CTRL)
      return {31'h0, model_enable};
    if (kind == REG_MASK)
      return {1'b0, model_mask};
    if (kind == REG_COEF)
      return {16'h0, model_coef[level][tap]};
    return 32'h0;
  endfunction

  function automatic void model_write(int kind, int level, int tap, logic [31:0] data);
    if (kind == REG_MASK)
      model_mask = data[30:0];
    else if (kind == REG_COEF)
      model_coef[level][tap] = data[15:0];
  endfunction

  // 1: BUSY must be set, 0: must be clear, 2: either
  function automatic int busy_expect(real setup_ns);
    if (either_valid && either_kind == REG_CTRL)
      return 2;
    if (model_enable || busy_hold)
      return 1;
    if (setup_ns >= busy_drop_ns + 16.0 * clk_period_ns + 2.0)
      return 0;
    return 2;
  endfunction

  function automatic void forbid_ready(real from_ns);
    ready_allowed   = 1'b0;
    ready_forbid_ns = from_ns + clk_period_ns + 0.01;
  endfunction

  function automatic void prepare_enable();
    sb_start_run();
    ready_allowed = 1'b1;
  endfunction

  function automatic void enable_done();
    model_enable = 1'b1;
    busy_hold    = 1'b1;
  endfunction

  function automatic void disable_done(real done_ns_value);
    int pending;
    int kept;
    pending      = exp_tail - exp_head;
    if (pending > 0 || in_count > 0)
      note($sformatf("disabled with %0d complete blocks pending (%0d of 256 outputs of the oldest out) and %0d samples of the next",
                     pending, out_total, in_count));
    model_enable = 1'b0;
    in_count     = 0;
    kept         = (disable_keep < 0 || disable_keep > pending) ? pending : disable_keep;
    if (kept == 0 && out_total > 0)
      kept = 1;
    exp_tail     = exp_head + kept;
    disable_keep = -1;
    if (kept == 0) begin
      busy_hold    = 1'b0;
      busy_drop_ns = done_ns_value;
    end
    forbid_ready(done_ns_value);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream monitor
  // ---------------------------------------------------------------------------

  bit          stall_pending  = 1'b0;
  logic [38:0] stall_word     = 39'h0;
  bit          orphan_told    = 1'b0;
  bit          ready_expected = 1'b0;

  function automatic void check_output(logic [31:0] data, logic [5:0] tag, logic last);
    int slot;
    int index;
    if (exp_head == exp_tail) begin
      fail($sformatf("m_axis transfer (tag %0d, %08h) with no complete input block", tag, data));
      return;
    end
    slot  = exp_head % SLOTS;
    index = out_seen[tag];
    if (index >= exp_count[slot][tag])
      fail($sformatf("block %0d: unexpected sample %0d of tag %0d (%08h), the block has %0d of that tag",
                     exp_block[slot], index, tag, data, exp_count[slot][tag]));
    else if (exp_value[slot][tag][index] !== data)
      fail($sformatf("block %0d tag %0d sample %0d: expected %08h, seen %08h",
                     exp_block[slot], tag, index, exp_value[slot][tag][index], data));
    out_seen[tag] = index + 1;
    out_total     = out_total + 1;
    if (last !== (out_total == BLOCK))
      fail($sformatf("block %0d: m_axis_tlast is %b on leaf sample %0d of 256",
                     exp_block[slot], last, out_total));
    if (out_total < BLOCK)
      return;

    // Block complete
    if (blocks_done < DONE_SIZE) begin
      done_cycle[blocks_done] = cycle;
      done_ns[blocks_done]    = $realtime;
    end
    blocks_done = blocks_done + 1;
    exp_head    = exp_head + 1;
    out_total   = 0;
    for (int position = 0; position < position_total; position++)
      out_seen[position] = 0;
    if (busy_hold && !model_enable && exp_head == exp_tail) begin
      busy_hold    = 1'b0;
      busy_drop_ns = $realtime;
    end
  endfunction

  function automatic void monitor_streams();
    logic [38:0] word;

    // Core reset
    if (rst_n !== 1'b1) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low during core reset");
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not low during core reset");
      stall_pending = 1'b0;
      return;
    end
    if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) begin
      fail($sformatf("unknown stream handshake: m_axis_tvalid %b s_axis_tready %b", m_axis_tvalid, s_axis_tready));
      return;
    end

    // Input
    if (s_axis_tready && !ready_allowed && $realtime > ready_forbid_ns)
      fail("s_axis_tready high while the block is not enabled");
    if (ready_expected && !s_axis_tready) begin
      fail("s_axis_tready low while the block is enabled with an empty input");
      ready_expected = 1'b0;
    end
    if (s_axis_tvalid && s_axis_tready)
      accept_sample(s_axis_tdata);
    if (s_axis_tvalid && !s_axis_tready)
      input_stalls = input_stalls + 1;

    // Output
    word = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (stall_pending && (m_axis_tvalid !== 1'b1 || word !== stall_word))
      fail($sformatf("m_axis changed while stalled: held %010h, now valid %b %010h", stall_word, m_axis_tvalid, word));
    if (m_axis_tvalid) begin
      if ($isunknown(word))
        fail($sformatf("unknown m_axis payload %010h", word));
      else if (m_axis_tready)
        check_output(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      else if (exp_head == exp_tail && !orphan_told) begin
        fail("m_axis_tvalid high with no complete input block");
        orphan_told = 1'b1;
      end
    end
    stall_pending = m_axis_tvalid && !m_axis_tready;
    stall_word    = word;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checks_on)
      monitor_streams();
  end

  // Handshake rules
  output_held: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable({m_axis_tdata, m_axis_tuser, m_axis_tlast}));

  ready_in_access: assert property (@(posedge pclk) disable iff (!checks_on || !presetn)
    apb_pready |-> apb_psel && apb_penable);

  // ---------------------------------------------------------------------------
  // APB monitor
  // ---------------------------------------------------------------------------

  always @(posedge pclk) begin
    if (checks_on) begin
      if (presetn !== 1'b1) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
          fail($sformatf("APB outputs not low during presetn: pready %b pslverr %b prdata %08h",
                         apb_pready, apb_pslverr, apb_prdata));
      end else if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("unknown APB response: pready %b pslverr %b", apb_pready, apb_pslverr));
      end else if (apb_pready) begin
        if (!(apb_psel && apb_penable))
          fail("apb_pready high outside an access phase");
        if ($isunknown(apb_prdata))
          fail("unknown apb_prdata with apb_pready");
      end else if (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
        fail($sformatf("apb_pslverr %b or apb_prdata %08h not zero without apb_pready", apb_pslverr, apb_prdata));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB driver
  // ---------------------------------------------------------------------------

  function automatic string direction(bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  bit  apb_aborted  = 1'b0;
  real apb_setup_ns = 0.0;
  real apb_done_ns  = 0.0;
  real pclk_edge_ns = -1.0;

  always @(posedge pclk)
    pclk_edge_ns = $realtime;

  // Pins change 1 ns after a pclk edge: a resumed task's nonblocking update is
  // not reliably ordered after the other processes of that edge. A
  // back-to-back access starts at the same moment the previous one ends.
  task automatic apb_raw(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit slverr, output int status);
    int waited;
    int limit;
    rdata  = 32'h0;
    slverr = 1'b0;
    status = XFER_DONE;
    if ($realtime == pclk_edge_ns)
      #1.0;
    apb_setup_ns = $realtime;
    if (presetn !== 1'b1) begin
      status = XFER_ABORTED;
      return;
    end
    apb_aborted  = 1'b0;
    apb_psel     = 1'b1;
    apb_penable  = 1'b0;
    apb_pwrite   = write;
    apb_paddr    = address;
    apb_pwdata   = wdata;
    @(posedge pclk);
    #1.0;
    if (apb_aborted) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      status = XFER_ABORTED;
      return;
    end
    apb_penable = 1'b1;
    waited = 0;

    // In test mode pclk follows clk, so the limit of eight pclk cycles is
    // kept as a time.
    limit = APB_LIMIT;
    if (pclk_from_clk)
      limit = int'($ceil(real'(APB_LIMIT) * PCLK_NS / clk_period_ns));
    forever begin
      @(posedge pclk);
      if (apb_aborted) begin
        #1.0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        status = XFER_ABORTED;
        return;
      end
      waited = waited + 1;
      if (apb_pready === 1'b1)
        break;
      if (waited == limit)
        fail($sformatf("APB %s of 0x%02h not complete within %0d pclk cycles",
                       direction(write), address, limit));
      if (waited > 64) begin
        #1.0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        status = XFER_TIMEOUT;
        return;
      end
    end
    rdata       = apb_prdata;
    slverr      = apb_pslverr;
    apb_done_ns = $realtime;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic void note_aborted_write(int kind, int level, int tap, logic [31:0] wdata, bit enabling);
    if (enabling) begin
      either_valid = 1'b1;
      either_kind  = REG_CTRL;
      either_old   = 32'h0;
      either_new   = 32'h1;
    end else if ((kind == REG_MASK || kind == REG_COEF) && busy_expect(apb_setup_ns) == 0) begin
      either_valid = 1'b1;
      either_kind  = kind;
      either_level = level;
      either_tap   = tap;
      either_old   = model_read(kind, level, tap);
      either_new   = (kind == REG_MASK) ? {1'b0, wdata[30:0]} : {16'h0, wdata[15:0]};
    end
  endfunction

  function automatic bit either_matches(int kind, int level, int tap);
    if (!either_valid || either_kind != kind)
      return 1'b0;
    return kind != REG_COEF || (either_level == level && either_tap == tap);
  endfunction

  function automatic void check_outcome(bit write, int kind, int level, int tap, logic [7:0] address,
                                        logic [31:0] wdata, logic [31:0] rdata, bit slverr, bit enabling);
    string access;
    int    busy;
    access = $sformatf("%s of 0x%02h (data %08h)", direction(write), address, write ? wdata : rdata);

    // The slave sees a core reset from two pclk edges after each rst_n edge,
    // and its registered answer arrives one edge later.
    if (apb_done_ns > core_fall_ns + 3.0 * PCLK_NS + 1.0 && apb_done_ns <= core_rise_ns && !slverr)
      fail({access, ": ended without apb_pslverr during core reset"});
    if (apb_done_ns > core_fall_ns - 0.5 && apb_done_ns < core_rise_ns + 3.0 * PCLK_NS + 1.0) begin
      if (slverr) begin
        reset_errors = reset_errors + 1;
        if (!write && rdata !== 32'h0)
          fail({access, ": nonzero data with apb_pslverr"});
        if (enabling)
          forbid_ready(apb_done_ns);
        return;
      end
      reset_served = reset_served + 1;
      if (apb_setup_ns < core_fall_ns)
        return;
    end

    // Reads
    if (!write) begin
      if (slverr !== (kind == REG_UNDEF)) begin
        fail($sformatf("%s: apb_pslverr %b (setup at %0.1f ns, last rst_n low from %0.1f to %0.1f ns)",
                       access, slverr, apb_setup_ns, core_fall_ns, core_rise_ns));
        return;
      end
      if (slverr) begin
        if (rdata !== 32'h0)
          fail({access, ": nonzero data with apb_pslverr"});
        return;
      end
      if (kind == REG_STATUS) begin
        busy = busy_expect(apb_setup_ns);
        if (rdata[31:1] !== 31'h0)
          fail({access, ": reserved STATUS bits set"});
        else if (busy != 2 && rdata[0] !== busy[0])
          fail($sformatf("%s: STATUS.BUSY %b, expected %0d", access, rdata[0], busy));
        else if (busy == 2 && rdata[0] === 1'b0 && !busy_hold)
          busy_drop_ns = -NEVER_NS;
        return;
      end
      if (either_matches(kind, level, tap)) begin
        if (rdata === either_old)
          kept_old = kept_old + 1;
        else if (rdata === either_new)
          took_new = took_new + 1;
        if (rdata !== either_old && rdata !== either_new)
          fail($sformatf("%s: neither the old %08h nor the new %08h", access, either_old, either_new));
        else if (kind == REG_CTRL) begin
          if (rdata[0])
            enable_done();
          else
            forbid_ready(apb_done_ns);
        end else
          model_write(kind, level, tap, rdata);
        either_valid = 1'b0;
        return;
      end
      if (rdata !== model_read(kind, level, tap))
        fail($sformatf("%s: expected %08h", access, model_read(kind, level, tap)));
      return;
    end

    // Writes
    if (kind == REG_STATUS || kind == REG_UNDEF) begin
      if (!slverr)
        fail({access, ": not answered with apb_pslverr"});
      return;
    end
    if (kind == REG_CTRL) begin
      if (!wdata[0]) begin
        if (slverr)
          fail({access, ": disable answered with apb_pslverr"});
        if (model_enable)
          disable_done(apb_done_ns);
        return;
      end
      if (model_enable) begin
        if (slverr)
          fail({access, ": enable while enabled answered with apb_pslverr"});
        return;
      end
      busy = busy_expect(apb_setup_ns);
      if (busy == 1 && !slverr)
        fail({access, ": enable while STATUS.BUSY is set was not refused"});
      if (busy == 0 && slverr)
        fail({access, ": enable while idle was refused"});
      if (either_matches(REG_CTRL, 0, 0))
        either_valid = 1'b0;
      if (!slverr)
        enable_done();
      else
        forbid_ready(apb_done_ns);
      return;
    end
    if (model_enable) begin
      if (!slverr)
        fail({access, ": configuration write while enabled was not refused"});
      return;
    end
    busy = busy_expect(apb_setup_ns);
    if (busy == 1 && !slverr)
      fail({access, ": configuration write while STATUS.BUSY is set was not refused"});
    if (busy == 0 && slverr)
      fail({access, ": configuration write while idle was refused"});
    if (!slverr) begin
      model_write(kind, level, tap, wdata);
      if (either_matches(kind, level, tap))
        either_valid = 1'b0;
    end
  endfunction

  logic [31:0] last_rdata  = 32'h0;
  bit          last_slverr = 1'b0;
  int          last_status = XFER_DONE;

  // One agent performs every access, so that its checks exist only once
  bit          xfer_pending = 1'b0;
  bit          xfer_write   = 1'b0;
  logic [7:0]  xfer_address = 8'h0;
  logic [31:0] xfer_wdata   = 32'h0;

  task automatic reg_xfer(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    xfer_write   = write;
    xfer_address = address;
    xfer_wdata   = wdata;
    xfer_pending = 1'b1;
    wait (xfer_pending == 1'b0);
  endtask

  initial begin
    forever begin
      wait (xfer_pending == 1'b1);
      apb_serve(xfer_write, xfer_address, xfer_wdata);
      xfer_pending = 1'b0;
    end
  end

  task automatic apb_serve(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    int          kind;
    int          level;
    int          tap;
    bit          enabling;
    logic [31:0] rdata;
    bit          slverr;
    int          status;
    kind     = decode(address, level, tap);
    enabling = write && kind == REG_CTRL && wdata[0] && !model_enable;
    if (enabling)
      prepare_enable();
    apb_raw(write, address, wdata, rdata, slverr, status);
    last_rdata  = rdata;
    last_slverr = slverr;
    last_status = status;
    if (status == XFER_ABORTED) begin
      aborted_writes = aborted_writes + write;
      if (write)
        note_aborted_write(kind, level, tap, wdata, enabling);
      return;
    end
    if (status == XFER_DONE)
      check_outcome(write, kind, level, tap, address, wdata, rdata, slverr, enabling);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    wait (presetn === 1'b1);
    @(posedge pclk);
    reg_xfer(1'b1, address, data);
  endtask

  task automatic reg_read(logic [7:0] address);
    wait (presetn === 1'b1);
    @(posedge pclk);
    reg_xfer(1'b0, address, 32'h0);
  endtask

  function automatic logic [7:0] coef_address(int level, int tap);
    return 8'(32'h40 + 32'h20 * level + 4 * tap);
  endfunction

  function automatic logic [7:0] random_address();
    int choice;
    choice = random_below(8);
    if (choice == 0)
      return ADDR_CTRL | 8'(random_below(4));
    if (choice == 1)
      return ADDR_STATUS;
    if (choice == 2)
      return ADDR_MASK;
    if (choice <= 5)
      return coef_address(random_below(LEVELS), random_below(TAPS));
    return 8'(random_test());
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Keeps reset edges clear of clock edges, where the outcome would be a race
  function automatic bit near_edge(real t);
    real phase_clk;
    real phase_pclk;
    phase_clk  = t - clk_half_ns - clk_period_ns * $floor((t - clk_half_ns) / clk_period_ns);
    phase_pclk = t - PCLK_NS / 2.0 - PCLK_NS * $floor((t - PCLK_NS / 2.0) / PCLK_NS);
    return phase_clk < 0.15 || phase_clk > clk_period_ns - 0.15 || phase_pclk < 0.15 || phase_pclk > PCLK_NS - 0.15;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #0.1;
  endtask

  bit core_reset_busy = 1'b0;
  bit apb_reset_busy  = 1'b0;

  function automatic void note_core_fall();
    core_fall_ns = $realtime;
    core_rise_ns = NEVER_NS;
    model_reset();
    sb_flush();
    forbid_ready($realtime - clk_period_ns);
    stall_pending = 1'b0;
  endfunction

  task automatic core_reset_pulse(real length_ns);
    core_reset_busy = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    note_core_fall();
    #0.5;
    if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0)
      fail("m_axis_tvalid or s_axis_tready not low at once when rst_n falls");
    #(length_ns - 0.5);
    clear_of_edges();
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    core_reset_busy = 1'b0;
  endtask

  task automatic core_reset_later(real delay_ns, real length_ns);
    core_reset_busy = 1'b1;
    fork
      begin
        #(delay_ns);
        core_reset_pulse(length_ns);
      end
    join_none
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_reset_busy = 1'b1;
    clear_of_edges();
    presetn     = 1'b0;
    apb_aborted = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #0.5;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
      fail("APB outputs not low at once when presetn falls");
    #(length_ns - 0.5);
    clear_of_edges();
    presetn = 1'b1;
    apb_reset_busy = 1'b0;
  endtask

  task automatic apb_reset_later(real delay_ns, real length_ns);
    apb_reset_busy = 1'b1;
    fork
      begin
        #(delay_ns);
        apb_reset_pulse(length_ns);
      end
    join_none
  endtask

  task automatic power_on_reset();
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    note_core_fall();

    // From a random start a reset net may already be low, so that its flops
    // clear only at the first clock edges. Outputs are judged from then on.
    #(100.0);
    checks_on = 1'b1;
    #(100.0);
    presetn = 1'b1;
    #(23.3);
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    repeat (6) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic settle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic write_config();
    reg_write(ADDR_MASK, cfg_mask);
    for (int index = 0; index < LEVELS * tap_total; index++)
      reg_write(coef_address(index / TAPS, index % TAPS), (random_test() & 32'hFFFF0000) | 32'(cfg_coef[index]));
  endtask

  task automatic enable_block();
    reg_write(ADDR_CTRL, 32'h1);
    if (!model_enable)
      fail("enable was refused");
  endtask

  task automatic wait_busy_clear();
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(ADDR_STATUS);
      if (last_status == XFER_DONE && !last_slverr && last_rdata[0] === 1'b0)
        return;
    end
    fail("STATUS.BUSY did not clear");
  endtask

  task automatic disable_block();
    in_mode = IN_OFF;
    reg_write(ADDR_CTRL, 32'h0);
    wait_busy_clear();
    settle();
    stim_skip();
  endtask

  // Polling writes never clear ENABLE, so that the traffic runs on
  task automatic poll_register();
    logic [7:0]  address;
    logic [31:0] data;
    int          level;
    int          tap;
    address = random_address();
    data    = random_test();
    if (decode(address, level, tap) == REG_CTRL)
      data[0] = 1'b1;
    if (chance(25))
      reg_write(address, data);
    else
      reg_read(address);
  endtask

  task automatic wait_drain(int limit_cycles, bit poll);
    int waited;
    waited = 0;
    while (!(in_next >= stim_count && exp_head == exp_tail)) begin
      if (poll && chance(30)) begin
        poll_register();
        waited = waited + 4;
      end else begin
        settle();
        waited = waited + 1;
      end
      if (waited > limit_cycles) begin
        fail($sformatf("traffic did not drain: %0d of %0d samples sent, %0d blocks pending, %0d of 256 outputs of the oldest",
                       in_next, stim_count, exp_tail - exp_head, out_total));
        return;
      end
    end
  endtask

  task automatic run_case(string name, int input_mode, int extra_blocks);
    load_case(name);
    write_config();
    case_active = 1'b1;
    case_first  = 0;
    enable_block();
    stim_add_case(0, case_blocks);
    if (extra_blocks > 0)
      stim_add_case(0, extra_blocks);
    in_mode = input_mode;
    wait_drain((case_blocks + extra_blocks) * 1500 + 2000, 1'b0);
  endtask

  task automatic check_registers();
    reg_read(ADDR_CTRL);
    reg_read(ADDR_STATUS);
    reg_read(ADDR_MASK);
    for (int index = 0; index < LEVELS * tap_total; index++)
      reg_read(coef_address(index / TAPS, index % TAPS));
  endtask

  function automatic void window_figures(int first, int last);
    if (last >= DONE_SIZE || blocks_done <= last) begin
      fail("measurement window has not completed");
      return;
    end
    $display("FIGURE window_start_ns %0.1f", done_ns[first]);
    $display("FIGURE window_end_ns %0.1f", done_ns[last]);
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_throughput();
    int     base;
    real    rate;
    longint period;
    base = blocks_done;
    run_case("full_tree", IN_FULL, 5);
    if (blocks_done - base < 13) begin
      fail("throughput run ended before 13 blocks");
      return;
    end
    rate = real'(done_cycle[base + 11] - done_cycle[base + 3]) / (8.0 * BLOCK);
    $display("FIGURE cycles_per_sample %0.3f", rate);
    if (rate > RATE_LIMIT)
      fail($sformatf("%0.3f cycles per sample with the full tree, limit %0.1f", rate, RATE_LIMIT));

    // Block period in steady state
    // Input on every cycle and m_axis_tready high make the gap between the
    // tlast transfers of consecutive blocks equal to one block's processing.
    for (int block = base + 1; block < base + 13; block++) begin
      period = done_cycle[block] - done_cycle[block - 1];
      note($sformatf("block %0d took %0d cycles", block - base, period));
      if (block > base + 3 && block <= base + 11 && period > BLOCK_LIMIT)
        fail($sformatf("block %0d took %0d cycles with the full tree, limit %0d", block - base, period, BLOCK_LIMIT));
    end
    disable_block();
  endtask

  task automatic test_workload();
    int base;
    base = blocks_done;
    run_case("full_tree", IN_RATE, 0);
    window_figures(base + 1, base + 7);
    disable_block();
  endtask

  task automatic test_partial();
    int base;
    base = blocks_done;
    run_case("depth_three", IN_RATE, 2);
    window_figures(base + 1, base + 5);
    disable_block();
  endtask

  task automatic test_idle();
    load_case("full_tree");
    write_config();
    case_active = 1'b1;
    case_first  = 0;
    enable_block();
    wait_cycles(20);
    ready_expected = 1'b1;
    wait_cycles(480);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    ready_expected = 1'b0;
    if (samples_accepted != 0 || blocks_done != 0)
      fail("idle run moved data");
    reg_read(ADDR_STATUS);
    reg_read(ADDR_CTRL);

    // The idle block still works from zero histories
    stim_add_case(0, 3);
    in_mode = IN_FULL;
    wait_drain(6000, 1'b0);
    disable_block();
  endtask

  task automatic test_masks();
    string names [7];
    names = '{"split_root", "split_two", "chain_high", "chain_low", "chain_cross", "pass_through", "ignored_bits"};
    foreach (names[index]) begin
      note({"mask case ", names[index]});
      run_case(names[index], IN_FULL, 0);
      disable_block();
    end
  endtask

  task automatic test_extremes();
    run_case("extremes", IN_FULL, 0);
    disable_block();

    // Both saturation limits and exact ties at every level
    case_active = 1'b0;
    cfg_mask    = 32'h0000808B;
    for (int k = 0; k < TAPS; k++) begin
      cfg_coef[0 * TAPS + k] = 16'h7FFF;
      cfg_coef[1 * TAPS + k] = 16'h8000;
      cfg_coef[2 * TAPS + k] = (k & 1) ? 16'h4000 : 16'hC000;
      cfg_coef[3 * TAPS + k] = 16'h8000 >> k;
      cfg_coef[4 * TAPS + k] = (k == 5) ? 16'h7FFF : 16'h0001;
    end
    write_config();
    enable_block();
    stim_add_extreme(3 * BLOCK);
    in_mode  = IN_RANDOM;
    in_valid_pct = 70;
    out_mode = OUT_RANDOM;
    out_ready_pct = 60;
    wait_drain(8000, 1'b0);
    out_mode = OUT_READY;
    disable_block();
    note($sformatf("model ties %0d, saturations high %0d low %0d", ties, sat_high, sat_low));
    if (ties == 0 || sat_high == 0 || sat_low == 0)
      fail("extremes did not reach ties and both saturation limits");
  endtask

  task automatic random_config();
    int          style;
    int          position;
    logic [31:0] mask;
    logic [31:0] word;
    style = random_below(6);
    case (style)
      0: cfg_mask = 32'h7FFFFFFF;
      1: cfg_mask = (random_test() & 32'h7FFFFFFF) | 32'h1;
      2: cfg_mask = ((random_test() | random_test()) & 32'h7FFFFFFF) | 32'h1;
      3: cfg_mask = (random_below(2) == 0) ? 32'h0 : (random_test() & 32'h7FFFFFFE);
      4: begin
        cfg_mask = 32'h0;
        position = 1;
        repeat (1 + random_below(5)) begin
          cfg_mask = cfg_mask | (32'h1 << (position - 1));
          position = 2 * position + random_below(2);
        end
      end
      default: cfg_mask = (random_test() & 32'h7FFFFFFF) | 32'h7F;
    endcase
    style = random_below(4);
    if (style == 2) begin
      mask = cfg_mask;
      load_case("full_tree");
      cfg_mask = mask;
    end
    for (int index = 0; index < LEVELS * TAPS; index++) begin
      word = random_test();
      if (style == 0)
        cfg_coef[index] = word[15:0];
      else if (style == 1)
        cfg_coef[index] = 16'(random_sample(13));
      else if (style == 3)
        cfg_coef[index] = (random_below(2) == 0) ? 16'h8000 : 16'h7FFF;
    end
  endtask

  task automatic test_random();
    int episodes;
    int blocks;
    int bits;
    probe_on = 1'b1;
    episodes = 4 + random_below(2);
    for (int episode = 0; episode < episodes; episode++) begin
      random_config();
      note($sformatf("random episode %0d mask %08h", episode, cfg_mask));
      write_config();
      case_active = 1'b0;
      enable_block();
      blocks = 3;
      bits   = (random_below(3) == 0) ? 16 : 9 + random_below(7);
      stim_add_random(blocks * BLOCK + random_below(200), bits);
      in_mode       = IN_RANDOM;
      in_valid_pct  = 30 + random_below(71);
      out_mode      = (random_below(4) == 0) ? OUT_READY : OUT_RANDOM;
      out_ready_pct = 20 + random_below(81);
      wait_drain(blocks * 3000 + 2000, 1'b1);
      out_mode = OUT_READY;
      disable_block();
      if (random_below(2) == 0)
        check_registers();
    end
    probe_on = 1'b0;
  endtask

  task automatic stall_phase(int cycles, int bound);
    int accepted;
    int stalls;
    accepted = samples_accepted;
    out_mode = OUT_STALL;
    wait_cycles(cycles - 300);
    stalls = input_stalls;
    wait_cycles(300);
    if (input_stalls - stalls < 300)
      fail("s_axis_tready did not stay low while m_axis was held");
    if (samples_accepted - accepted > bound)
      fail($sformatf("%0d samples accepted while m_axis was held", samples_accepted - accepted));
    out_mode = OUT_READY;
  endtask

  task automatic test_backpressure();
    // Single split node
    load_case("split_root");
    write_config();
    case_active = 1'b1;
    case_first  = 0;
    enable_block();
    stim_add_case(0, case_blocks);
    in_mode = IN_FULL;
    stall_phase(2000, 3 * BLOCK);
    wait_cycles(150);
    stall_phase(1500, 3 * BLOCK);
    wait_drain(6000, 1'b0);
    disable_block();

    // One leaf child per job fills the leaf buffer one sample at a time
    load_case("chain_high");
    write_config();
    enable_block();
    stim_add_case(0, case_blocks);
    in_mode = IN_FULL;
    stall_phase(1500, 3 * BLOCK);
    wait_cycles(60);
    stall_phase(1000, 3 * BLOCK);

    // A nearly full leaf buffer at every pointer position
    out_mode      = OUT_RANDOM;
    out_ready_pct = 15;
    wait_drain(12000, 1'b0);
    out_mode = OUT_READY;
    disable_block();

    // Full tree
    load_case("full_tree");
    write_config();
    enable_block();
    stim_add_case(0, 4);
    in_mode = IN_FULL;
    stall_phase(3000, 3 * BLOCK);
    wait_cycles(400);
    stall_phase(1200, 3 * BLOCK);
    out_mode      = OUT_RANDOM;
    out_ready_pct = 25;
    wait_drain(12000, 1'b0);
    out_mode = OUT_READY;
    disable_block();
  endtask

  task automatic test_config();
    // Register map
    check_registers();
    reg_read(8'h0C);
    reg_read(8'h3C);
    reg_read(8'h58);
    reg_read(8'hD8);
    reg_read(8'hFC);
    reg_write(8'h10, 32'hFFFFFFFF);
    reg_write(8'hDC, 32'hFFFFFFFF);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_write(ADDR_MASK, 32'hFFFFFFFF);
    reg_read(ADDR_MASK);
    reg_write(coef_address(4, 5), 32'hFFFF8001);
    reg_read(coef_address(4, 5));
    reg_write(ADDR_MASK | 8'h3, 32'h12345678);
    reg_read(ADDR_MASK | 8'h1);
    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
    reg_read(ADDR_CTRL);
    check_registers();

    // Back-to-back accesses
    wait (presetn === 1'b1);
    @(posedge pclk);
    reg_xfer(1'b1, coef_address(2, 3), 32'h00001357);
    reg_xfer(1'b0, coef_address(2, 3), 32'h0);
    reg_xfer(1'b0, 8'h20, 32'h0);
    reg_xfer(1'b0, ADDR_MASK, 32'h0);

    // Refused writes while enabled
    load_case("full_tree");
    write_config();
    case_active = 1'b1;
    case_first  = 0;
    enable_block();
    reg_write(ADDR_MASK, 32'h00000007);
    reg_write(coef_address(0, 0), 32'h00000001);
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS);
    check_registers();

    // Disable in mid-block: the block in flight finishes
    note("disable in mid-block");
    stim_add_case(0, 3);
    in_mode = IN_RATE;
    while (run_blocks < 1)
      settle();
    wait_cycles(600);
    out_mode     = OUT_STALL;
    disable_keep = 1;
    reg_write(ADDR_CTRL, 32'h0);
    in_mode = IN_OFF;
    settle();
    stim_skip();
    reg_write(ADDR_MASK, 32'h00000007);
    reg_write(coef_address(1, 2), 32'h00000001);
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS);
    reg_read(ADDR_CTRL);
    reg_read(ADDR_MASK);
    wait_cycles(200);
    out_mode = OUT_READY;
    wait_drain(3000, 1'b0);
    wait_busy_clear();
    stim_skip();
    wait_cycles(2000);

    // Complete block waiting when disabled
    note("disable with a complete block waiting");
    out_mode = OUT_STALL;
    enable_block();
    stim_add_case(0, 2);
    in_mode = IN_FULL;
    for (int waited = 0; waited < 4000 && run_blocks < 2; waited++)
      settle();
    if (run_blocks < 2)
      fail("second block was not accepted while m_axis was held");
    wait_cycles(200);
    disable_keep = 1;
    reg_write(ADDR_CTRL, 32'h0);
    reg_read(ADDR_STATUS);
    out_mode = OUT_READY;
    wait_drain(3000, 1'b0);
    wait_busy_clear();
    wait_cycles(3000);

    // Enable again: histories from zero and the block count from the next sample
    note("enable again after disable");
    enable_block();
    stim_add_case(0, 1);
    stim_add_random(100, 16);
    in_mode = IN_FULL;
    wait_drain(3000, 1'b0);
    reg_write(ADDR_CTRL, 32'h0);
    wait_cycles(17);
    reg_read(ADDR_STATUS);
    reg_write(ADDR_CTRL, 32'h0);
    stim_skip();

    // A partial block is discarded
    note("enable after a discarded partial block");
    enable_block();
    stim_add_case(0, 3);
    in_mode = IN_FULL;
    wait_drain(5000, 1'b0);

    // Disable while idle
    wait_cycles(100);
    reg_write(ADDR_CTRL, 32'h0);
    wait_cycles(17);
    reg_read(ADDR_STATUS);
    reg_read(ADDR_CTRL);
    stim_skip();
  endtask

  task automatic start_traffic(bit quick);
    if (quick)
      load_case("depth_three");
    else
      load_case("full_tree");
    write_config();
    case_active = 1'b1;
    case_first  = 0;
    enable_block();
    stim_add_case(0, quick ? 4 : 3);
    in_mode       = IN_RANDOM;
    in_valid_pct  = 50 + random_below(51);
    out_mode      = OUT_RANDOM;
    out_ready_pct = 40 + random_below(61);
  endtask

  task automatic after_core_reset(bit full_check);
    wait (core_reset_busy == 1'b0);
    @(posedge pclk);
    reg_xfer(1'b0, ADDR_CTRL, 32'h0);
    if (full_check)
      check_registers();
    else begin
      reg_read(ADDR_MASK);
      reg_read(ADDR_STATUS);
    end
    in_mode  = IN_OFF;
    out_mode = OUT_READY;
    settle();
    stim_skip();
    case_active = 1'b0;
  endtask

  task automatic enter_both_resets();
    clear_of_edges();
    rst_n       = 1'b0;
    presetn     = 1'b0;
    apb_aborted = 1'b1;
    note_core_fall();
    #(RESET_MIN_NS);
  endtask

  task automatic leave_both_resets();
    #(RESET_MIN_NS);
    clear_of_edges();
    presetn      = 1'b1;
    rst_n        = 1'b1;
    core_rise_ns = $realtime;
  endtask

  task automatic test_mode_phase();
    logic [31:0] data;

    // Enter test mode with both resets low
    note("test mode with scan_en low");
    enter_both_resets();
    test_mode     = 1'b1;
    pclk_from_clk = 1'b1;
    leave_both_resets();
    wait_cycles(12);

    // Register accesses on clk
    reg_read(ADDR_MASK);
    data = random_test() | 32'h1;
    reg_write(ADDR_MASK, data);
    reg_read(ADDR_MASK);
    if (last_status != XFER_DONE || last_slverr || last_rdata !== {1'b0, data[30:0]})
      fail($sformatf("MASK read back in test mode: %08h, written %08h", last_rdata, data));
    reg_write(coef_address(3, 2), random_test());
    reg_read(coef_address(3, 2));
    reg_read(ADDR_STATUS);
    reg_read(8'h30);
    reg_write(ADDR_STATUS, 32'h1);

    // Traffic in test mode
    start_traffic(1'b1);
    wait_drain(9000, 1'b1);
    disable_block();

    // Back to functional mode through both resets
    note("functional mode again");
    enter_both_resets();
    test_mode     = 1'b0;
    pclk_from_clk = 1'b0;
    leave_both_resets();
    after_core_reset(1'b1);
  endtask

  task automatic test_resets();
    real length;

    // rst_n alone in mid-traffic, with an access during it
    note("rst_n alone in mid-traffic");
    start_traffic(1'b0);
    wait_cycles(1500 + random_below(1500));
    core_reset_later(0.0, 200.0);
    #(60.0);
    reg_read(ADDR_CTRL);
    after_core_reset(1'b1);

    // Restart from zero histories
    load_case("depth_three");
    write_config();
    enable_block();
    wait_cycles(20);
    ready_expected = 1'b1;
    wait_cycles(100);
    ready_expected = 1'b0;
    disable_block();
    start_traffic(1'b1);
    wait_drain(9000, 1'b0);
    in_mode = IN_OFF;

    // Minimum length alone, from mid-traffic
    note("rst_n at its minimum length");
    stim_skip();
    stim_add_case(0, 4);
    case_active = 1'b0;
    in_mode = IN_RANDOM;
    wait_cycles(200 + random_below(900));
    core_reset_pulse(RESET_MIN_NS);
    after_core_reset(1'b0);

    // Both resets together, released in either order
    for (int order = 0; order < 3; order++) begin
      note($sformatf("both resets, release order %0d", order));
      start_traffic(1'b1);
      wait_cycles(300 + random_below(1200));
      fork
        core_reset_pulse(order == 1 ? RESET_MIN_NS + 30.0 : RESET_MIN_NS);
        apb_reset_pulse(order == 2 ? RESET_MIN_NS + 30.0 : RESET_MIN_NS);
      join
      after_core_reset(order == 0);
    end

    // rst_n in each phase of an APB access
    note("rst_n in each phase of an APB access");
    for (int step = 0; step < 24; step++) begin
      reg_write(ADDR_MASK, random_test());
      reg_write(coef_address(step % LEVELS, step % TAPS), random_test());
      @(posedge pclk);
      length = RESET_MIN_NS + real'(random_below(40));
      core_reset_later(real'(step / 2) * 10.0 + 0.37 + real'(random_below(50)) * 0.1, length);
      @(posedge pclk);
      @(posedge pclk);
      if (step % 2 == 0)
        reg_xfer(1'b1, ADDR_MASK, random_test());
      else
        reg_xfer(1'b0, coef_address(step % LEVELS, step % TAPS), 32'h0);
      after_core_reset(1'b0);
    end

    // From a random state, at a random cycle
    for (int trial = 0; trial < 2; trial++) begin
      note($sformatf("rst_n from a random state, trial %0d", trial));
      start_traffic(1'b1);
      wait_cycles(100 + random_below(2500));
      core_reset_later(0.0, RESET_MIN_NS + real'(random_below(200)));
      for (int access = 0; access < 4; access++) begin
        @(posedge pclk);
        reg_xfer(1'b0, random_address(), 32'h0);
      end
      after_core_reset(trial == 1);
    end

    test_mode_phase();

    // Traffic after all of it
    start_traffic(1'b1);
    wait_drain(9000, 1'b0);
    disable_block();
    note($sformatf("accesses near core resets: %0d answered with apb_pslverr, %0d served", reset_errors, reset_served));
    if (reset_errors == 0)
      fail("no access met a core reset");
  endtask

  task automatic test_apbreset();
    int          target;
    int          level;
    int          tap;
    logic [7:0]  address;
    logic [31:0] data;
    real         offset;

    // Writes in flight at presetn, with the block disabled
    note("presetn in each cycle of an APB write");
    for (int step = 0; step < 28; step++) begin
      repeat (random_below(4))
        reg_read(random_address());
      target = random_below(3);
      if (target == 0)
        address = ADDR_MASK;
      else
        address = coef_address(random_below(LEVELS), random_below(TAPS));
      if (step % 4 == 3)
        address = ADDR_CTRL;
      #(real'(random_below(40)) * 0.5);
      @(posedge pclk);
      offset = real'(step % 7) * PCLK_NS + 1.5 + real'(random_below(170)) * 0.1;
      apb_reset_later(offset, step % 3 == 0 ? RESET_MIN_NS : RESET_MIN_NS + real'(random_below(60)));
      reg_xfer(1'b1, address, (address == ADDR_CTRL) ? 32'h1 : random_test());
      wait (apb_reset_busy == 1'b0);
      @(posedge pclk);
      reg_xfer(1'b0, address, 32'h0);
      if (last_status != XFER_DONE || last_slverr)
        fail("first access after presetn was not served normally");

      // No other register may have changed
      check_registers();
      if (model_enable) begin
        reg_write(ADDR_CTRL, 32'h0);
        wait_busy_clear();
      end
    end

    // presetn leaves the core running
    note("presetn during traffic");
    start_traffic(1'b1);
    for (int step = 0; step < 12; step++) begin
      wait_cycles(50 + random_below(300));
      @(posedge pclk);
      offset = real'(random_below(120)) + 0.3;
      apb_reset_later(offset, RESET_MIN_NS + real'(random_below(2) * random_below(100)));
      address = random_address();
      data    = random_test();
      if (decode(address, level, tap) == REG_CTRL)
        data[0] = 1'b1;
      reg_xfer(random_below(2) == 0, address, data);
      wait (apb_reset_busy == 1'b0);
      @(posedge pclk);
      reg_xfer(1'b0, ADDR_CTRL, 32'h0);
      if (last_status != XFER_DONE || last_slverr || last_rdata !== 32'h1)
        fail("first access after presetn during traffic was not served normally");
    end
    wait_drain(9000, 1'b1);
    check_registers();
    disable_block();
    note($sformatf("writes cut by presetn: %0d, old value kept %0d, new value taken %0d", aborted_writes, kept_old, took_new));
    if (aborted_writes == 0)
      fail("no write was cut by presetn");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_test = xorshift(32'h1234_5679 ^ (seed * 32'h9E37_79B9));
    rng_in   = xorshift(32'h2345_6781 ^ (seed * 32'h85EB_CA6B));
    rng_out  = xorshift(32'h3456_7813 ^ (seed * 32'hC2B2_AE35));
    model_reset();

    case (test_name)
      "throughput":   watchdog_ns = 160000.0;
      "workload":     watchdog_ns = 120000.0;
      "partial":      watchdog_ns = 80000.0;
      "idle":         watchdog_ns = 80000.0;
      "masks":        watchdog_ns = 200000.0;
      "random":       watchdog_ns = 300000.0;
      "backpressure": watchdog_ns = 200000.0;
      "extremes":     watchdog_ns = 120000.0;
      "config":       watchdog_ns = 250000.0;
      "resets":       watchdog_ns = 400000.0;
      "apbreset":     watchdog_ns = 300000.0;
      default:        watchdog_ns = 1000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL at %0.3f ns: watchdog in test %s", $realtime, test_name);
        $finish;
      end
    join_none

    power_on_reset();
    note($sformatf("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns));
    case (test_name)
      "throughput":   test_throughput();
      "workload":     test_workload();
      "partial":      test_partial();
      "idle":         test_idle();
      "masks":        test_masks();
      "random":       test_random();
      "backpressure": test_backpressure();
      "extremes":     test_extremes();
      "config":       test_config();
      "resets":       test_resets();
      "apbreset":     test_apbreset();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_cycles(50);
    if (exp_head != exp_tail)
      fail("blocks left without output at the end");
    note($sformatf("%0d samples in, %0d blocks out", samples_accepted, blocks_done));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors in test %s", error_count, test_name);
    $finish;
  end

endmodule
