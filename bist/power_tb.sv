// -----------------------------------------------------------------------------
// power_tb.sv  Memory self-test run for its power window
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bude_chn_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real PCLK_NS       = 20.0;

  // First pclk edge at 5.3 ns, so that every pclk edge lies at least 0.3 ns
  // from a clk edge at the 6.25 ns period
  localparam real PCLK_PHASE_NS = 5.3;

  // Access limit of the APB slave, in pclk cycles
  localparam int  APB_LIMIT     = 8;

  // Bound from the starting write to DONE
  localparam int  DONE_CYCLES   = 17940;

  // The window opens 270 clk cycles after the start write has completed,
  // past the first element's 256 writes. Until the first read the read data
  // registers are unknown, and the activity of the nets behind them with
  // them. The write completes at most 26 cycles after the core performs it,
  // so the window closes at least 88 cycles before the last access.
  localparam int  WINDOW_LEAD   = 270;
  localparam int  WINDOW_CYCLES = 17536;

  localparam real POLL_NS       = 4000.0;

  localparam logic [7:0] ADDR_CTRL     = 8'h00;
  localparam logic [7:0] ADDR_STATUS   = 8'h04;
  localparam logic [7:0] ADDR_MBCTRL   = 8'h10;
  localparam logic [7:0] ADDR_MBSTATUS = 8'h14;
  localparam logic [7:0] ADDR_MBFORCE  = 8'h18;
  localparam logic [7:0] ADDR_MBFAIL   = 8'h1C;

  // MBSTATUS fields
  localparam int MB_BUSY = 0;
  localparam int MB_DONE = 1;
  localparam int MB_FAIL = 2;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [7:0]  apb_paddr   = 8'h00;
  logic [31:0] apb_pwdata  = 32'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [5:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic [3:0]  scan_out;

  bude_chn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (32'h0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  function automatic real period_plusarg();
    real period = 6.25;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real clk_period_ns = period_plusarg();

  initial begin
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_NS / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "bench stopped");
  endtask

  task automatic note(string message);
    $display("BENCH NOTE at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // Pins change 1 ns after a pclk edge. The slave's outputs are taken at the
  // falling edge before the rising one that samples them, since a read at the
  // rising edge itself races with the netlist's flops.
  realtime access_phase_ns;

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    logic ready;
    int   waited;
    @(posedge pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1.0;
    apb_penable     = 1'b1;
    access_phase_ns = $realtime;
    waited          = 0;
    do begin
      @(negedge pclk);
      ready  = apb_pready;
      rdata  = apb_prdata;
      slverr = apb_pslverr;
      @(posedge pclk);
      waited = waited + 1;
      if (ready !== 1'b1 && waited >= APB_LIMIT)
        fail($sformatf("APB %s of 0x%02h not complete within %0d pclk cycles",
                       write ? "write" : "read", address, APB_LIMIT));
    end while (ready !== 1'b1);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        slverr;
    apb_access(1'b1, address, data, unused, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%02h ended with pslverr %b", data, address, slverr));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, address, 32'h0, data, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("read of 0x%02h ended with pslverr %b", address, slverr));
    if ($isunknown(data))
      fail($sformatf("read of 0x%02h returned 0x%08h", address, data));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Stream ports
  // ---------------------------------------------------------------------------

  // The block is never enabled, so neither stream may move during the test
  bit streams_checked = 1'b0;

  always @(posedge clk) begin
    if (streams_checked && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b during the memory test", s_axis_tready, m_axis_tvalid));
  end

  // ---------------------------------------------------------------------------
  // Memory self-test
  // ---------------------------------------------------------------------------

  realtime     start_done_ns;
  realtime     window_start_ns;
  realtime     window_end_ns;
  realtime     done_deadline_ns;
  logic [31:0] status;
  logic [31:0] failure;
  int          polls;

  // A forced miscompare (+force=HEX) makes the run fail, which shows the
  // result checks at work
  logic [31:0] force_value = 32'h0;

  task automatic memory_test();
    // Idle block and forced compare
    void'($value$plusargs("force=%h", force_value));
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_MBSTATUS, 32'h0);
    reg_write(ADDR_MBFORCE, force_value);
    reg_expect(ADDR_MBFORCE, force_value);

    // Start
    reg_write(ADDR_MBCTRL, 32'h1);
    start_done_ns    = $realtime;
    done_deadline_ns = start_done_ns + DONE_CYCLES * clk_period_ns;
    streams_checked  = 1'b1;

    // Window, clear of the clk edges
    repeat (WINDOW_LEAD) @(posedge clk);
    #1.0;
    window_start_ns = $realtime;
    window_end_ns   = window_start_ns + WINDOW_CYCLES * clk_period_ns;
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    fork
      begin
        #(window_end_ns - $realtime);
        $display("FIGURE window_end_ns %0.3f", window_end_ns);
      end
    join_none

    // Test running through the window and at a read begun after it, so
    // that the window ends before DONE
    polls = 0;
    do begin
      #(POLL_NS < window_end_ns - $realtime ? POLL_NS : window_end_ns - $realtime);
      reg_read(ADDR_MBSTATUS, status);
      polls = polls + 1;
      if (status !== 32'h1)
        fail($sformatf("MBSTATUS 0x%08h up to the window's end, expected BUSY alone", status));
    end while (access_phase_ns < window_end_ns);

    // DONE within its bound
    while (status[MB_DONE] !== 1'b1) begin
      if (access_phase_ns > done_deadline_ns)
        fail($sformatf("no DONE %0d clk cycles after the start, MBSTATUS 0x%08h", DONE_CYCLES, status));
      #(POLL_NS);
      reg_read(ADDR_MBSTATUS, status);
      polls = polls + 1;
    end
    note($sformatf("DONE seen %0.1f us after the start, %0d polls", ($realtime - start_done_ns) / 1000.0, polls));

    // Result
    reg_read(ADDR_MBSTATUS, status);
    if (status[MB_BUSY] !== 1'b0 || status[MB_DONE] !== 1'b1 || status[MB_FAIL] !== 1'b0 || status[13:8] !== 6'h0)
      fail($sformatf("MBSTATUS 0x%08h at the end, expected DONE alone", status));
    reg_read(ADDR_MBFAIL, failure);
    if (failure !== 32'h0)
      fail($sformatf("MBFAIL 0x%08h on fault-free memories", failure));
    note($sformatf("MBSTATUS 0x%08h, MBFAIL 0x%08h", status, failure));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mbist";
    note($sformatf("test %s clk %0.3f ns pclk %0.1f ns", test_name, clk_period_ns, PCLK_NS));

    // Both resets, above their 80 ns minimum, released apart
    #200.0;
    presetn = 1'b1;
    #23.3;
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);

    case (test_name)
      "mbist": memory_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    streams_checked = 1'b0;
    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

  // Also ends a run whose APB access never completes
  initial begin
    #(3 * DONE_CYCLES * clk_period_ns + 10000.0);
    fail("run still going");
  end

endmodule
