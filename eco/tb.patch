diff -ruN a/tb/bude_chn_tb.sv b/tb/bude_chn_tb.sv
--- a/tb/bude_chn_tb.sv	2026-12-24 09:21:32.617870685 +0000
+++ b/tb/bude_chn_tb.sv	2026-12-24 10:16:02.584941218 +0000
@@ -2,6 +2,11 @@
 // bude_chn_tb.sv  Self-checking top-level testbench
 // -----------------------------------------------------------------------------
 
+// Case folder, relative to the folder the bench runs in
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases/"
+`endif
+
 module bude_chn_tb;
 
   // ---------------------------------------------------------------------------
@@ -23,6 +28,7 @@
   localparam real NEVER_NS     = 1.0e15;
   localparam real RATE_LIMIT   = 4.0;
   localparam int  BLOCK_LIMIT  = 1009;
+  localparam int  SWEEP_LIMIT  = 1024;
 
   localparam int  IN_OFF       = 0;
   localparam int  IN_FULL      = 1;
@@ -38,6 +44,7 @@
   localparam int  REG_MASK     = 2;
   localparam int  REG_COEF     = 3;
   localparam int  REG_UNDEF    = 4;
+  localparam int  REG_SAT      = 5;
 
   localparam int  XFER_DONE    = 0;
   localparam int  XFER_ABORTED = 1;
@@ -46,6 +53,7 @@
   localparam logic [7:0] ADDR_CTRL   = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_MASK   = 8'h08;
+  localparam logic [7:0] ADDR_SAT    = 8'h0C;
 
   // ---------------------------------------------------------------------------
   // Ports
@@ -289,6 +297,7 @@
   logic [31:0] case_in    [CASE_SIZE];
   logic [39:0] case_out   [CASE_SIZE];
   logic [31:0] case_count [1];
+  logic [31:0] case_sat   [1 + CASE_SIZE / BLOCK];
   string       case_name    = "";
   int          case_blocks  = 0;
   bit          case_active  = 1'b0;
@@ -299,18 +308,30 @@
 
   task automatic load_case(string name);
     string base;
-    base = {"tests/cases/", name};
+    logic [31:0] clips;
+    base = {`CASES_DIR, name};
     case_count[0] = 32'h0;
+    for (int index = 0; index <= CASE_SIZE / BLOCK; index++)
+      case_sat[index] = 32'hFFFFFFFF;
     $readmemh({base, ".cfg.hex"}, case_cfg);
     $readmemh({base, ".in.hex"}, case_in);
     $readmemh({base, ".out.hex"}, case_out);
     $readmemh({base, ".count"}, case_count);
+    $readmemh({base, ".sat.hex"}, case_sat);
     case_name   = name;
     case_blocks = int'(case_count[0]);
     if (case_blocks < 1 || case_blocks * BLOCK > CASE_SIZE) begin
       fail($sformatf("reference case %s is missing or has %0d blocks", name, case_blocks));
       case_blocks = 0;
     end
+
+    // Clip words: the whole case, then one per block
+    clips = 32'h0;
+    for (int block = 0; block < case_blocks; block++)
+      clips = clips | case_sat[1 + block];
+    if (case_blocks > 0 && (clips[31] !== 1'b0 || case_sat[0] !== clips))
+      fail($sformatf("clip words of case %s are missing or disagree: %08h for the case, %08h over its blocks",
+                     name, case_sat[0], clips));
     cfg_mask = case_cfg[0];
     for (int index = 0; index < LEVELS * TAPS; index++)
       cfg_coef[index] = case_cfg[1 + index][15:0];
@@ -368,10 +389,13 @@
   int          ties       = 0;
   int          sat_high   = 0;
   int          sat_low    = 0;
+  logic [30:0] block_clip = 31'h0;
 
   logic [31:0] exp_value [SLOTS][64][BLOCK];
   int          exp_count [SLOTS][64];
   int          exp_block [SLOTS];
+  logic [30:0] exp_clip  [SLOTS];
+  logic [30:0] exp_cut   [SLOTS];
   int          exp_head     = 0;
   int          exp_tail     = 0;
   int          out_seen [64];
@@ -381,6 +405,18 @@
   real         done_ns    [DONE_SIZE];
   int          samples_accepted = 0;
   int          input_stalls     = 0;
+  longint      block_cycle      = 0;
+  longint      first_out_cycle  = 0;
+
+  // SAT bounds: the bits a read must show and the bits it may show
+  logic [30:0] sat_must       = 31'h0;
+  logic [30:0] sat_may        = 31'h0;
+  logic [30:0] sat_must_setup = 31'h0;
+  int          sat_head_setup = 0;
+  int          sat_reads      = 0;
+  int          sat_exact      = 0;
+  int          sat_clears     = 0;
+  int          sat_cut        = 0;
 
   initial begin
     int position;
@@ -449,9 +485,11 @@
     int     keep_q [HISTORY];
     longint sum;
     longint centre;
+    int     clipped;
 
-    level  = level_of(position);
-    length = BLOCK >> level;
+    level   = level_of(position);
+    length  = BLOCK >> level;
+    clipped = sat_high + sat_low;
 
     // Filter both components
     for (int m = 0; m < length / 2; m++) begin
@@ -474,6 +512,8 @@
       if (!run_split[2 * position + 1])
         exp_push(slot, 2 * position + 1, pack(high[0], high[1]));
     end
+    if (sat_high + sat_low != clipped)
+      block_clip[position - 1] = 1'b1;
 
     // History for the next block
     for (int j = 0; j < history_total; j++) begin
@@ -487,6 +527,7 @@
   endfunction
 
   function automatic void model_block(int slot);
+    block_clip = 31'h0;
     for (int tag = 0; tag < position_total; tag++)
       exp_count[slot][tag] = 0;
     for (int n = 0; n < block_total; n++) begin
@@ -530,6 +571,9 @@
       end
       seen[tag] = seen[tag] + 1;
     end
+    if ({1'b0, exp_clip[slot]} !== case_sat[1 + block])
+      fail($sformatf("case %s block %0d: bench model clips %08h, case file %08h",
+                     case_name, block, exp_clip[slot], case_sat[1 + block]));
   endfunction
 
   function automatic void accept_sample(logic [31:0] word);
@@ -547,6 +591,10 @@
     slot = exp_tail % SLOTS;
     model_block(slot);
     exp_block[slot] = run_blocks;
+    exp_clip[slot]  = block_clip;
+    exp_cut[slot]   = 31'h0;
+    sat_may         = sat_may | block_clip;
+    block_cycle     = cycle;
     if (case_active && run_blocks >= case_first && run_blocks - case_first < case_blocks)
       case_compare(slot, run_blocks - case_first);
     run_blocks = run_blocks + 1;
@@ -615,6 +663,9 @@
     busy_drop_ns = -NEVER_NS;
     either_valid = 1'b0;
     disable_keep = -1;
+    sat_must       = 31'h0;
+    sat_may        = 31'h0;
+    sat_must_setup = 31'h0;
   endfunction
 
   function automatic int decode(logic [7:0] address, output int level, output int tap);
@@ -628,6 +679,8 @@
       return REG_STATUS;
     if (word == 'h08)
       return REG_MASK;
+    if (word == 'h0C)
+      return REG_SAT;
     if (word >= 'h40 && word < 'hE0) begin
       level = (word - 'h40) / 32;
       tap   = ((word - 'h40) % 32) / 4;
@@ -654,6 +707,43 @@
       model_coef[level][tap] = data[15:0];
   endfunction
 
+  // A clear lands in one clk cycle between setup and apb_pready, so clips of
+  // the blocks pending at setup may fall on either side of it.
+  function automatic void sat_clear(logic [30:0] bits, bit certain);
+    logic [30:0] later;
+    int          first;
+    later = 31'h0;
+    first = sat_head_setup;
+    if (exp_tail - first > SLOTS)
+      first = exp_tail - SLOTS;
+    for (int index = first; index < exp_tail; index++) begin
+      later = later | exp_clip[index % SLOTS];
+      exp_cut[index % SLOTS] = exp_cut[index % SLOTS] | bits;
+    end
+    sat_must = sat_must & ~bits;
+    if (certain) begin
+      sat_may    = (sat_may & ~bits) | (later & bits);
+      sat_clears = sat_clears + 1;
+    end
+  endfunction
+
+  // Every clip recorded before setup must show, and nothing that no clip since
+  // the last clear explains. A bit once read stays until it is cleared.
+  function automatic void sat_read(string access, logic [31:0] rdata);
+    sat_reads = sat_reads + 1;
+    if ($isunknown(rdata) || rdata[31] !== 1'b0) begin
+      fail({access, ": SAT bit 31 set or unknown bits"});
+      return;
+    end
+    if ((sat_must_setup & ~rdata[30:0]) != 31'h0)
+      fail($sformatf("%s: SAT lost the clips %08h", access, sat_must_setup & ~rdata[30:0]));
+    if ((rdata[30:0] & ~sat_may) != 31'h0)
+      fail($sformatf("%s: SAT shows %08h, which no clip since the last clear explains", access, rdata[30:0] & ~sat_may));
+    if (sat_must_setup == sat_may)
+      sat_exact = sat_exact + 1;
+    sat_must = sat_must | (rdata[30:0] & sat_may);
+  endfunction
+
   // 1: BUSY must be set, 0: must be clear, 2: either
   function automatic int busy_expect(real setup_ns);
     if (either_valid && either_kind == REG_CTRL)
@@ -727,6 +817,8 @@
                      exp_block[slot], tag, index, exp_value[slot][tag][index], data));
     out_seen[tag] = index + 1;
     out_total     = out_total + 1;
+    if (out_total == 1)
+      first_out_cycle = cycle;
     if (last !== (out_total == BLOCK))
       fail($sformatf("block %0d: m_axis_tlast is %b on leaf sample %0d of 256",
                      exp_block[slot], last, out_total));
@@ -734,6 +826,7 @@
       return;
 
     // Block complete
+    sat_must = sat_must | (exp_clip[slot] & ~exp_cut[slot]);
     if (blocks_done < DONE_SIZE) begin
       done_cycle[blocks_done] = cycle;
       done_ns[blocks_done]    = $realtime;
@@ -933,6 +1026,15 @@
       either_tap   = tap;
       either_old   = model_read(kind, level, tap);
       either_new   = (kind == REG_MASK) ? {1'b0, wdata[30:0]} : {16'h0, wdata[15:0]};
+    end else if (kind == REG_SAT) begin
+      sat_cut = sat_cut + 1;
+      if (sat_must == sat_may && !model_enable && exp_head == exp_tail) begin
+        either_valid = 1'b1;
+        either_kind  = REG_SAT;
+        either_old   = {1'b0, sat_must};
+        either_new   = {1'b0, sat_must & ~wdata[30:0]};
+      end
+      sat_clear(wdata[30:0], 1'b0);
     end
   endfunction
 
@@ -988,6 +1090,24 @@
           busy_drop_ns = -NEVER_NS;
         return;
       end
+      if (kind == REG_SAT) begin
+        if (either_matches(REG_SAT, 0, 0)) begin
+          if (rdata === either_old)
+            kept_old = kept_old + 1;
+          else if (rdata === either_new)
+            took_new = took_new + 1;
+          if (rdata !== either_old && rdata !== either_new)
+            fail($sformatf("%s: a SAT write cut by presetn cleared part of its bits (before %08h, all cleared %08h)",
+                           access, either_old, either_new));
+          else begin
+            sat_must = rdata[30:0];
+            sat_may  = rdata[30:0];
+          end
+          either_valid = 1'b0;
+        end
+        sat_read(access, rdata);
+        return;
+      end
       if (either_matches(kind, level, tap)) begin
         if (rdata === either_old)
           kept_old = kept_old + 1;
@@ -1011,6 +1131,14 @@
     end
 
     // Writes
+    if (kind == REG_SAT) begin
+      if (either_matches(REG_SAT, 0, 0))
+        either_valid = 1'b0;
+      if (slverr)
+        fail({access, ": SAT write answered with apb_pslverr"});
+      sat_clear(wdata[30:0], !slverr);
+      return;
+    end
     if (kind == REG_STATUS || kind == REG_UNDEF) begin
       if (!slverr)
         fail({access, ": not answered with apb_pslverr"});
@@ -1097,6 +1225,8 @@
     enabling = write && kind == REG_CTRL && wdata[0] && !model_enable;
     if (enabling)
       prepare_enable();
+    sat_must_setup = sat_must;
+    sat_head_setup = exp_head;
     apb_raw(write, address, wdata, rdata, slverr, status);
     last_rdata  = rdata;
     last_slverr = slverr;
@@ -1129,7 +1259,9 @@
 
   function automatic logic [7:0] random_address();
     int choice;
-    choice = random_below(8);
+    choice = random_below(9);
+    if (choice == 8)
+      return ADDR_SAT | 8'(random_below(4));
     if (choice == 0)
       return ADDR_CTRL | 8'(random_below(4));
     if (choice == 1)
@@ -1335,10 +1467,32 @@
     reg_read(ADDR_CTRL);
     reg_read(ADDR_STATUS);
     reg_read(ADDR_MASK);
+    reg_read(ADDR_SAT);
     for (int index = 0; index < LEVELS * tap_total; index++)
       reg_read(coef_address(index / TAPS, index % TAPS));
   endtask
 
+  task automatic start_case(string name, int input_mode);
+    load_case(name);
+    write_config();
+    case_active = 1'b1;
+    case_first  = 0;
+    enable_block();
+    stim_add_case(0, case_blocks);
+    in_mode = input_mode;
+  endtask
+
+  task automatic sat_expect(logic [31:0] expected);
+    reg_read(ADDR_SAT);
+    if (last_status != XFER_DONE || last_slverr || last_rdata !== expected)
+      fail($sformatf("SAT read %08h with apb_pslverr %b, expected %08h", last_rdata, last_slverr, expected));
+  endtask
+
+  task automatic sat_clear_all();
+    reg_write(ADDR_SAT, 32'hFFFFFFFF);
+    sat_expect(32'h0);
+  endtask
+
   function automatic void window_figures(int first, int last);
     if (last >= DONE_SIZE || blocks_done <= last) begin
       fail("measurement window has not completed");
@@ -1349,6 +1503,98 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // SAT clear meeting a clip
+  // ---------------------------------------------------------------------------
+
+  longint race_latency = -1;
+
+  // Block 0 of clip_edges makes node 1 clip in one result only. Every trial
+  // starts from a core reset in test mode, where the APB logic runs on clk, so
+  // an access set up a given number of cycles after the block's last sample
+  // is performed in the same clk cycle of the block in every trial.
+  task automatic race_trial(int delay, bit write, output bit seen);
+    core_reset_pulse(RESET_MIN_NS);
+    after_core_reset(1'b0);
+    reg_write(ADDR_MASK, cfg_mask);
+    for (int index = 0; index < LEVELS * TAPS; index++)
+      if (cfg_coef[index] != 16'h0)
+        reg_write(coef_address(index / TAPS, index % TAPS), {16'h0, cfg_coef[index]});
+    case_active = 1'b1;
+    case_first  = 0;
+    enable_block();
+    stim_add_case(0, 1);
+    in_mode = IN_FULL;
+    for (int waited = 0; waited < 2000 && run_blocks < 1; waited++)
+      settle();
+    if (run_blocks < 1) begin
+      fail("race trial block was not accepted");
+      seen = 1'b0;
+      return;
+    end
+
+    // Access
+    while (cycle < block_cycle + delay)
+      settle();
+    reg_xfer(write, ADDR_SAT, 32'h1);
+    seen = last_rdata[0];
+    wait_drain(3000, 1'b0);
+    if (write) begin
+      reg_read(ADDR_SAT);
+      seen = last_rdata[0];
+    end
+
+    // The first leaf sample must leave at the same cycle of the block in every trial
+    if (race_latency < 0)
+      race_latency = first_out_cycle - block_cycle;
+    else if (first_out_cycle - block_cycle != race_latency)
+      fail($sformatf("race trial at %0d cycles: first leaf sample after %0d cycles, earlier trials %0d",
+                     delay, first_out_cycle - block_cycle, race_latency));
+  endtask
+
+  task automatic sat_race();
+    int low;
+    int high;
+    int middle;
+    bit seen;
+    bit kept;
+    bit cleared;
+    note("SAT clear meeting a clip in one cycle");
+    load_case("clip_edges");
+    low  = 0;
+    high = SWEEP_LIMIT;
+    race_trial(low, 1'b0, seen);
+    if (seen)
+      fail("SAT showed the clip of a block in the cycle its last sample was accepted");
+    race_trial(high, 1'b0, seen);
+    if (!seen)
+      fail($sformatf("SAT did not show the clip %0d cycles after the block's last sample", high));
+
+    // First read that sees the clip
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      race_trial(middle, 1'b0, seen);
+      if (seen)
+        high = middle;
+      else
+        low = middle;
+    end
+
+    // A read set up at low misses the clip and one set up a cycle later sees
+    // it, so the clip sets the bit in the cycle in which an access set up at
+    // low is performed. A clear in that cycle must leave the bit set, and a
+    // clear one cycle later must clear it.
+    race_trial(low, 1'b1, kept);
+    race_trial(high, 1'b1, cleared);
+    note($sformatf("node 1 clip first read %0d cycles after the last sample, clear then %s, a cycle later %s",
+                   high, kept ? "kept it" : "lost it", cleared ? "kept it" : "cleared it"));
+    if (!kept)
+      fail("a SAT clear in the cycle in which node 1 clipped lost the clip");
+    if (cleared)
+      fail("a SAT clear one cycle after node 1 clipped left the bit set");
+    disable_block();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Tests
   // ---------------------------------------------------------------------------
 
@@ -1421,18 +1667,60 @@
   endtask
 
   task automatic test_masks();
-    string names [7];
-    names = '{"split_root", "split_two", "chain_high", "chain_low", "chain_cross", "pass_through", "ignored_bits"};
+    string names [9];
+    names = '{"split_root", "split_two", "chain_high", "chain_low", "chain_cross", "pass_through", "ignored_bits",
+              "clip_even", "clip_odd"};
     foreach (names[index]) begin
       note({"mask case ", names[index]});
       run_case(names[index], IN_FULL, 0);
       disable_block();
+      sat_expect(case_sat[0]);
+      sat_clear_all();
     end
   endtask
 
+  // One block at a time, with SAT read and cleared after each
+  task automatic sat_by_block(string name);
+    note({"SAT after each block of ", name});
+    load_case(name);
+    write_config();
+    case_active = 1'b1;
+    case_first  = 0;
+    enable_block();
+    in_mode = IN_FULL;
+    for (int block = 0; block < case_blocks; block++) begin
+      stim_add_case(block, 1);
+      wait_drain(3000, 1'b0);
+      sat_expect(case_sat[1 + block]);
+      sat_clear_all();
+    end
+    disable_block();
+  endtask
+
   task automatic test_extremes();
-    run_case("extremes", IN_FULL, 0);
+    int          reads;
+    int          changes;
+    logic [31:0] previous;
+    logic [31:0] last_word;
+
+    // SAT reads while every node clips
+    note("SAT reads during clipping traffic");
+    start_case("extremes", IN_FULL);
+    changes  = 0;
+    previous = 32'h0;
+    for (reads = 0; reads < 3000 && !(in_next >= stim_count && exp_head == exp_tail); reads++) begin
+      reg_read(ADDR_SAT);
+      if (last_rdata !== previous)
+        changes = changes + 1;
+      previous = last_rdata;
+    end
+    note($sformatf("%0d SAT reads during traffic, %0d changes of value", reads, changes));
+    if (changes < 2)
+      fail("SAT reads during traffic saw fewer than two values");
+    wait_drain(2000, 1'b0);
     disable_block();
+    sat_expect(case_sat[0]);
+    sat_clear_all();
 
     // Both saturation limits and exact ties at every level
     case_active = 1'b0;
@@ -1454,9 +1742,39 @@
     wait_drain(8000, 1'b0);
     out_mode = OUT_READY;
     disable_block();
+    reg_read(ADDR_SAT);
+    sat_clear_all();
     note($sformatf("model ties %0d, saturations high %0d low %0d", ties, sat_high, sat_low));
     if (ties == 0 || sat_high == 0 || sat_low == 0)
       fail("extremes did not reach ties and both saturation limits");
+
+    // Clip limits, and two nodes clipping in consecutive results
+    sat_by_block("clip_edges");
+    sat_by_block("clip_pair");
+
+    // Back-to-back clears while the first blocks clip. The last block starts
+    // after the last clear, so all of its clips must show.
+    note("SAT clears during clipping traffic");
+    start_case("clip_odd", IN_FULL);
+    wait (presetn === 1'b1);
+    @(posedge pclk);
+    while (run_blocks < case_blocks - 1) begin
+      if (chance(50))
+        reg_xfer(1'b1, ADDR_SAT, 32'hFFFFFFFF);
+      else if (chance(50)) begin
+        reg_xfer(1'b0, ADDR_SAT, 32'h0);
+        reg_xfer(1'b1, ADDR_SAT, last_rdata);
+      end else
+        reg_xfer(1'b1, ADDR_SAT, 32'h1 << random_below(31));
+    end
+    wait_drain(6000, 1'b0);
+    last_word = case_sat[case_blocks];
+    reg_read(ADDR_SAT);
+    if ((last_rdata & last_word) !== last_word)
+      fail($sformatf("SAT %08h after the clears lacks clips %08h of the last block", last_rdata, last_word));
+    disable_block();
+    sat_clear_all();
+    note($sformatf("SAT clears %0d", sat_clears));
   endtask
 
   task automatic random_config();
@@ -1519,6 +1837,8 @@
       wait_drain(blocks * 3000 + 2000, 1'b1);
       out_mode = OUT_READY;
       disable_block();
+      reg_read(ADDR_SAT);
+      sat_clear_all();
       if (random_below(2) == 0)
         check_registers();
     end
@@ -1589,6 +1909,8 @@
   endtask
 
   task automatic test_config();
+    logic [31:0] clips;
+
     // Register map
     check_registers();
     reg_read(8'h0C);
@@ -1642,6 +1964,8 @@
     in_mode = IN_OFF;
     settle();
     stim_skip();
+    reg_write(ADDR_SAT, 32'h7FFFFFFF);
+    reg_read(ADDR_SAT);
     reg_write(ADDR_MASK, 32'h00000007);
     reg_write(coef_address(1, 2), 32'h00000001);
     reg_write(ADDR_CTRL, 32'h1);
@@ -1701,6 +2025,37 @@
     reg_read(ADDR_STATUS);
     reg_read(ADDR_CTRL);
     stim_skip();
+
+    // SAT clears one bit at a time, with enable and disable between
+    note("SAT write one to clear");
+    start_case("clip_odd", IN_FULL);
+    wait_drain(8000, 1'b0);
+    clips = case_sat[0];
+    sat_expect(clips);
+    reg_write(ADDR_SAT, 32'h0);
+    sat_expect(clips);
+    reg_write(ADDR_SAT, ~clips);
+    sat_expect(clips);
+    for (int index = 0; index < 31; index++) begin
+      if (clips[index]) begin
+        if (clips != (32'h1 << index)) begin
+          reg_write(ADDR_SAT, 32'h1 << index);
+          clips[index] = 1'b0;
+          sat_expect(clips);
+        end
+        if (model_enable)
+          reg_write(ADDR_CTRL, 32'h0);
+        else
+          enable_block();
+        sat_expect(clips);
+      end
+    end
+    reg_write(ADDR_SAT, clips);
+    sat_expect(32'h0);
+    if (model_enable)
+      reg_write(ADDR_CTRL, 32'h0);
+    wait_busy_clear();
+    stim_skip();
   endtask
 
   task automatic start_traffic(bit quick);
@@ -1781,6 +2136,7 @@
     start_traffic(1'b1);
     wait_drain(9000, 1'b1);
     disable_block();
+    sat_race();
 
     // Back to functional mode through both resets
     note("functional mode again");
@@ -1803,6 +2159,33 @@
     reg_read(ADDR_CTRL);
     after_core_reset(1'b1);
 
+    // rst_n alone while nodes clip clears SAT, and clips are recorded again after enable
+    note("rst_n alone during clipping traffic");
+    start_case("clip_even", IN_RANDOM);
+    in_valid_pct  = 80;
+    out_mode      = OUT_RANDOM;
+    out_ready_pct = 70;
+    for (int waited = 0; waited < 6000 && sat_must == 31'h0; waited++)
+      settle();
+    reg_read(ADDR_SAT);
+    if (last_rdata === 32'h0)
+      fail("no clip recorded before the core reset");
+    wait_cycles(random_below(400));
+    core_reset_later(0.0, RESET_MIN_NS + real'(random_below(100)));
+    after_core_reset(1'b0);
+    sat_expect(32'h0);
+    write_config();
+    enable_block();
+    sat_expect(32'h0);
+    case_active = 1'b1;
+    case_first  = 0;
+    stim_add_case(0, case_blocks);
+    in_mode = IN_FULL;
+    wait_drain(8000, 1'b0);
+    disable_block();
+    sat_expect(case_sat[0]);
+    sat_clear_all();
+
     // Restart from zero histories
     load_case("depth_three");
     write_config();
@@ -1887,6 +2270,12 @@
     logic [31:0] data;
     real         offset;
 
+    // Every node clips, so that SAT holds bits through the steps below
+    start_case("extremes", IN_FULL);
+    wait_drain(8000, 1'b0);
+    disable_block();
+    sat_expect(case_sat[0]);
+
     // Writes in flight at presetn, with the block disabled
     note("presetn in each cycle of an APB write");
     for (int step = 0; step < 28; step++) begin
@@ -1899,11 +2288,19 @@
         address = coef_address(random_below(LEVELS), random_below(TAPS));
       if (step % 4 == 3)
         address = ADDR_CTRL;
+      if (step % 4 == 1)
+        address = ADDR_SAT;
       #(real'(random_below(40)) * 0.5);
       @(posedge pclk);
       offset = real'(step % 7) * PCLK_NS + 1.5 + real'(random_below(170)) * 0.1;
       apb_reset_later(offset, step % 3 == 0 ? RESET_MIN_NS : RESET_MIN_NS + real'(random_below(60)));
-      reg_xfer(1'b1, address, (address == ADDR_CTRL) ? 32'h1 : random_test());
+      if (address == ADDR_CTRL)
+        data = 32'h1;
+      else if (address == ADDR_SAT)
+        data = random_test() & random_test();
+      else
+        data = random_test();
+      reg_xfer(1'b1, address, data);
       wait (apb_reset_busy == 1'b0);
       @(posedge pclk);
       reg_xfer(1'b0, address, 32'h0);
@@ -1940,6 +2337,30 @@
     wait_drain(9000, 1'b1);
     check_registers();
     disable_block();
+
+    // presetn while nodes clip: SAT keeps its bits and goes on recording
+    note("presetn during clipping traffic");
+    sat_clear_all();
+    start_case("clip_odd", IN_RANDOM);
+    in_valid_pct  = 70;
+    out_mode      = OUT_RANDOM;
+    out_ready_pct = 60;
+    for (int step = 0; step < 8; step++) begin
+      wait_cycles(50 + random_below(300));
+      @(posedge pclk);
+      apb_reset_later(real'(random_below(120)) + 0.3, RESET_MIN_NS + real'(random_below(40)));
+      reg_xfer(1'b0, ADDR_SAT, 32'h0);
+      wait (apb_reset_busy == 1'b0);
+      @(posedge pclk);
+      reg_xfer(1'b0, ADDR_SAT, 32'h0);
+      if (last_status != XFER_DONE || last_slverr)
+        fail("first SAT read after presetn was not served normally");
+    end
+    wait_drain(9000, 1'b0);
+    out_mode = OUT_READY;
+    disable_block();
+    sat_expect(case_sat[0]);
+    sat_clear_all();
     note($sformatf("writes cut by presetn: %0d, old value kept %0d, new value taken %0d", aborted_writes, kept_old, took_new));
     if (aborted_writes == 0)
       fail("no write was cut by presetn");
@@ -1962,13 +2383,13 @@
       "workload":     watchdog_ns = 120000.0;
       "partial":      watchdog_ns = 80000.0;
       "idle":         watchdog_ns = 80000.0;
-      "masks":        watchdog_ns = 200000.0;
+      "masks":        watchdog_ns = 300000.0;
       "random":       watchdog_ns = 300000.0;
       "backpressure": watchdog_ns = 200000.0;
-      "extremes":     watchdog_ns = 120000.0;
-      "config":       watchdog_ns = 250000.0;
-      "resets":       watchdog_ns = 400000.0;
-      "apbreset":     watchdog_ns = 300000.0;
+      "extremes":     watchdog_ns = 250000.0;
+      "config":       watchdog_ns = 300000.0;
+      "resets":       watchdog_ns = 600000.0;
+      "apbreset":     watchdog_ns = 450000.0;
       default:        watchdog_ns = 1000.0;
     endcase
     fork
@@ -2000,6 +2421,7 @@
     if (exp_head != exp_tail)
       fail("blocks left without output at the end");
     note($sformatf("%0d samples in, %0d blocks out", samples_accepted, blocks_done));
+    note($sformatf("SAT reads %0d, %0d of them with exact bounds, SAT writes cut by presetn %0d", sat_reads, sat_exact, sat_cut));
     if (error_count == 0)
       $display("BENCH PASS");
     else
