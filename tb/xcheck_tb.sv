// -----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state reset check of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real CLK_NS      = 7.27;
  localparam real PCLK_NS     = 20.0;
  localparam real RESET_NS    = 200.0;
  localparam int  SETTLE      = 8;
  localparam int  CYCLES      = 600;
  localparam int  APB_LIMIT   = 16;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = '0;

  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [31:0] m_axis_tdata;
  logic [5:0]  m_axis_tuser;
  logic        m_axis_tlast;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  bude_chn dut (.*);

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int samples = 0;
  int errors = 0;
  int unknown[string];
  bit checking = 1'b0;

  // The first unknown value of each output is printed, the rest are counted
  task automatic report_unknown(string name, logic [31:0] value);
    errors++;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      $error("xcheck: %s is %0b at %t", name, value, $realtime);
    end
    unknown[name]++;
  endtask

  // Sampled mid-cycle, away from the edges of the zero-delay netlist.
  // m_axis_tdata and m_axis_tuser may hold x while m_axis_tvalid is low, and
  // apb_prdata is checked in the access below, so they are left out here.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast))  report_unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(scan_out))      report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(apb_pready))  report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // ---------------------------------------------------------------------------
  // APB read
  // ---------------------------------------------------------------------------

  task automatic read_ctrl();
    int waits = 0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_paddr   <= 8'h00;
    apb_pwrite  <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(negedge pclk);
      if ($isunknown(apb_prdata)) report_unknown("apb_prdata", apb_prdata);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_LIMIT);
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("xcheck: read of CTRL not ended after %0d pclk cycles", APB_LIMIT);
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
      errors++;
      $error("xcheck: read of CTRL gave %h with pslverr %b, expected 0 and 0", apb_prdata, apb_pslverr);
    end else begin
      $display("xcheck: read of CTRL gave %h with pslverr %b in %0d pclk cycles", apb_prdata, apb_pslverr, waits);
    end
    @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The resets are held past their 80 ns minimum and let go apart from the
  // clock edges, as asynchronous inputs are
  initial begin
    $timeformat(-9, 2, " ns", 10);
    #(RESET_NS);
    #1.3 rst_n = 1'b1;
    #4.1 presetn = 1'b1;

    repeat (SETTLE) @(posedge pclk);
    checking = 1'b1;
    repeat (CYCLES) @(posedge clk);
    read_ctrl();
    repeat (SETTLE) @(posedge clk);
    checking = 1'b0;

    foreach (unknown[name])
      $display("xcheck: %s unknown in %0d samples", name, unknown[name]);
    if (errors == 0 && samples > 0)
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", samples);
    else
      $display("XCHECK FAIL: %0d unknown or wrong of %0d samples", errors, samples);
    $finish;
  end

endmodule
