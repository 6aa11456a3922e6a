// -----------------------------------------------------------------------------
// mbist_fault_tb.sv  Memory self-test run with result line
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_fault_tb;

  localparam real CLK_PERIOD  = 6.25;
  localparam real PCLK_PERIOD = 20.0;

  // Twice the specification's 17,940 clk cycles from start to DONE
  localparam real WATCHDOG_NS = 2.0 * 17940 * CLK_PERIOD;
  localparam real POLL_NS     = 1000.0;

  localparam logic [7:0] MBCTRL   = 8'h10;
  localparam logic [7:0] MBSTATUS = 8'h14;
  localparam logic [7:0] MBFAIL   = 8'h1C;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [5:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic [3:0]  scan_out;

  bude_chn u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (32'd0),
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
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Read data of every macro
  // ---------------------------------------------------------------------------

  // The bench sums the macros' read data through their pins, so that the run
  // with the PDK's models and the run with the fault model can be compared
  // word for word. A read counts when the selected side's enable and read
  // are high and write is low at the selected clock's rising edge.
  logic [31:0] read_sum   [6];
  int          read_count [6];

  initial begin
    for (int m = 0; m < 6; m++) begin
      read_sum[m]   = 32'd0;
      read_count[m] = 0;
    end
  end

  // Running sum over both halves of the word
  function automatic logic [31:0] summed(input logic [31:0] sum, input logic [63:0] data);
    return (sum * 32'd1000003 + data[31:0]) * 32'd1000003 + data[63:32];
  endfunction

`define READ_SUM(number, macro) \
  wire read_clock_``number = macro.A_BIST_EN ? macro.A_BIST_CLK : macro.A_CLK; \
  wire read_taken_``number = macro.A_BIST_EN ? (macro.A_BIST_MEN & macro.A_BIST_REN & ~macro.A_BIST_WEN) \
                                             : (macro.A_MEN & macro.A_REN & ~macro.A_WEN); \
  always @(posedge read_clock_``number) begin \
    if (read_taken_``number === 1'b1) begin \
      #1; \
      read_sum[number]   = summed(read_sum[number], 64'(macro.A_DOUT)); \
      read_count[number] = read_count[number] + 1; \
    end \
  end

  `READ_SUM(0, u_dut.u_level_bank0.u_macro)
  `READ_SUM(1, u_dut.u_level_bank1.u_macro)
  `READ_SUM(2, u_dut.u_level_bank2.u_macro)
  `READ_SUM(3, u_dut.u_level_bank3.u_macro)
  `READ_SUM(4, u_dut.u_state_bank0.u_macro)
  `READ_SUM(5, u_dut.u_state_bank1.u_macro)

`undef READ_SUM

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      $fatal(1, "MBIST_ERROR read of 0x%02x ended with pslverr %b", address, error);
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  // Also ends a run whose APB access never completes
  initial begin
    #(WATCHDOG_NS + 10000.0);
    $fatal(1, "MBIST_TIMEOUT run still going at %0.1f us", $realtime / 1000.0);
  end

  logic [31:0] status;
  logic [31:0] failure;
  logic [31:0] unused;
  logic        error;
  realtime     started;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 8'd0;
    apb_pwdata  = 32'd0;

    // Both resets at more than their minimum length
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200.3;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    // Start
    apb_access(1'b1, MBCTRL, 32'd1, unused, error);
    if (error !== 1'b0)
      $fatal(1, "MBIST_ERROR start refused, pslverr %b", error);
    started = $realtime;

    // DONE, polled
    status = 32'd0;
    while (status[1] !== 1'b1) begin
      if ($realtime - started > WATCHDOG_NS)
        $fatal(1, "MBIST_TIMEOUT no DONE %0.1f us after start, MBSTATUS 0x%08x", WATCHDOG_NS / 1000.0, status);
      #(POLL_NS);
      apb_read(MBSTATUS, status);
    end

    // Result
    apb_read(MBSTATUS, status);
    apb_read(MBFAIL, failure);
    $display("MBIST_RESULT status=0x%08x fail=0x%08x", status, failure);
    $display("MBIST_READS counts=%0d,%0d,%0d,%0d,%0d,%0d sums=%08x,%08x,%08x,%08x,%08x,%08x",
             read_count[0], read_count[1], read_count[2], read_count[3], read_count[4], read_count[5],
             read_sum[0], read_sum[1], read_sum[2], read_sum[3], read_sum[4], read_sum[5]);
    $finish;
  end

endmodule
