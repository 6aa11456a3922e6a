// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real CLK_NS       = 40.0;
  localparam real PCLK_NS      = 20.0;
  localparam int  CHAINS       = 4;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  EXTRA        = 512;
  localparam int  RESET_CYCLES = 5;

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
  logic        m_axis_tready = 1'b0;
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
  // Chain lengths
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int longest = 0;

  // One line a chain: index and length, in chain order
  task automatic read_lengths();
    string path;
    int    handle;
    int    index;
    int    value;
    if (!$value$plusargs("scan_lengths=%s", path))
      $fatal(1, "scan_shift: no +scan_lengths=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan_shift: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d\n", index, value) != 2 || index != chain)
        $fatal(1, "scan_shift: line %0d of %s is not 'chain length'", chain + 1, path);
      if (value < 1 || value > MAX_LENGTH)
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, value);
      length[chain] = value;
      if (value > longest) longest = value;
    end
    $fclose(handle);
  endtask

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Each chain gets its own sequence, longer than the longest chain: a run of
  // ones, a run of zeros, walking ones and zeros, then a 16-bit LFSR. The LFSR
  // part makes any shift of the sequence differ from itself, so a chain one
  // register short or long fails.
  logic pattern [CHAINS][MAX_LENGTH + EXTRA];
  int   bits = 0;

  task automatic make_patterns();
    logic [15:0] lfsr;
    bits = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        if (bit_index < 8)
          pattern[chain][bit_index] = 1'b1;
        else if (bit_index < 16)
          pattern[chain][bit_index] = 1'b0;
        else if (bit_index < 48)
          pattern[chain][bit_index] = (bit_index % 8 == chain);
        else if (bit_index < 80)
          pattern[chain][bit_index] = (bit_index % 8 != chain);
        else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge. What is driven at falling edge j is captured
  // by the first register at the next rising edge and reaches scan_out of a
  // chain of L registers at falling edge j + L.
  logic seen [CHAINS][2 * (MAX_LENGTH + EXTRA)];
  int   cycles = 0;

  task automatic shift();
    cycles = longest + bits;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < bits) ? pattern[chain][cycle] : 1'b0;
      end
    end
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if (bit_index + delay >= cycles || seen[chain][bit_index + delay] !== pattern[chain][bit_index])
        count++;
    end
    return count;
  endfunction

  // On a failure, the delay with the fewest mismatches hints at the fault
  task automatic closest_delay(input int chain, output int best, output int fewest);
    int count;
    best = 0;
    fewest = bits + 1;
    for (int delay = 1; delay < cycles - bits / 2; delay++) begin
      count = mismatches(chain, delay);
      if (count < fewest) begin
        fewest = count;
        best = delay;
      end
    end
  endtask

  int failed = 0;

  task automatic judge(int chain);
    int wrong   = mismatches(chain, length[chain]);
    int unknown = 0;
    int first   = -1;
    int best;
    int fewest;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if ($isunknown(seen[chain][bit_index + length[chain]])) unknown++;
      if (first < 0 && seen[chain][bit_index + length[chain]] !== pattern[chain][bit_index]) first = bit_index;
    end
    if (wrong == 0) begin
      $display("SCAN chain %0d PASS: %0d bits out after exactly %0d shifts", chain, bits, length[chain]);
    end else begin
      failed++;
      closest_delay(chain, best, fewest);
      $display("SCAN chain %0d FAIL: %0d of %0d bits wrong (%0d unknown, first at bit %0d) after %0d shifts; fewest wrong, %0d, after %0d shifts",
               chain, wrong, bits, unknown, first, length[chain], fewest, best);
      $error("scan_shift: chain %0d does not shift its pattern through", chain);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Test mode is entered with both resets low. In test mode the reset pins
  // act on the registers directly, so both are held high while shifting.
  initial begin
    $timeformat(-9, 2, " ns", 10);
    read_lengths();
    make_patterns();

    #(CLK_NS / 4.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    @(negedge clk);

    shift();
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);

    if (failed == 0)
      $display("SCAN PASS: %0d of %0d chains shifted %0d bits in %0d cycles", CHAINS, CHAINS, bits, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    $finish;
  end

endmodule
