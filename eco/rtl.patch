diff -ruN a/rtl/bude_chn.sv b/rtl/bude_chn.sv
--- a/rtl/bude_chn.sv
+++ b/rtl/bude_chn.sv
@@ -91,6 +91,8 @@
   logic [31:0]  rsp_rdata;
   logic         rsp_err;
   logic         engine_busy;
+  logic         sat_valid;
+  logic [4:0]   sat_node;
   logic         cfg_enable;
   logic [30:0]  cfg_mask;
   logic [479:0] cfg_coef;
@@ -128,6 +130,8 @@
     .rsp_rdata   (rsp_rdata),
     .rsp_err     (rsp_err),
     .engine_busy (engine_busy),
+    .sat_valid   (sat_valid),
+    .sat_node    (sat_node),
     .cfg_enable  (cfg_enable),
     .cfg_mask    (cfg_mask),
     .cfg_coef    (cfg_coef)
@@ -419,7 +423,9 @@
     .leaf_valid   (leaf_valid),
     .leaf_data    (leaf_data),
     .leaf_tag     (leaf_tag),
-    .leaf_last    (leaf_last)
+    .leaf_last    (leaf_last),
+    .sat_valid    (sat_valid),
+    .sat_node     (sat_node)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/chn_regs.sv b/rtl/chn_regs.sv
--- a/rtl/chn_regs.sv
+++ b/rtl/chn_regs.sv
@@ -14,6 +14,8 @@
   output logic [31:0]  rsp_rdata,
   output logic         rsp_err,
   input  logic         engine_busy,
+  input  logic         sat_valid,
+  input  logic [4:0]   sat_node,
   output logic         cfg_enable,
   output logic [30:0]  cfg_mask,
   output logic [479:0] cfg_coef
@@ -31,6 +33,7 @@
   logic        is_ctrl;
   logic        is_status;
   logic        is_mask;
+  logic        is_sat;
   logic        is_coef;
   logic        defined;
   logic        locked;
@@ -43,6 +46,11 @@
   logic [30:0] read_data;
   logic        response_clk;
   logic        mask_clk;
+  logic        sat_write;
+  logic [30:0] sat_set;
+  logic [30:0] sat_clear;
+  logic        sat_clk;
+  logic [30:0] sat;
 
   logic [COEF_WORDS-1:0] coef_hit;
   logic [COEF_WORDS-1:0] coef_clk;
@@ -95,8 +103,9 @@
   assign is_ctrl   = (word_addr == 6'd0);
   assign is_status = (word_addr == 6'd1);
   assign is_mask   = (word_addr == 6'd2);
+  assign is_sat    = (word_addr == 6'd3);
   assign is_coef   = |coef_hit;
-  assign defined   = is_ctrl | is_status | is_mask | is_coef;
+  assign defined   = is_ctrl | is_status | is_mask | is_sat | is_coef;
 
   // Write outcomes
   assign locked       = cfg_enable | engine_busy;
@@ -105,6 +114,7 @@
   assign enable_clear = ctrl_write & ~wdata[0];
   assign mask_write   = pending & write & is_mask & ~locked;
   assign coef_write   = pending & write & ~locked;
+  assign sat_write    = pending & write & is_sat;
 
   assign write_err = ~defined
                    | is_status
@@ -123,6 +133,9 @@
     if (is_mask) begin
       read_data[30:0] = cfg_mask;
     end
+    if (is_sat) begin
+      read_data[30:0] = sat;
+    end
     for (int word = 0; word < COEF_WORDS; word++) begin
       if (coef_hit[word]) begin
         read_data[15:0] = coef[word];
@@ -177,6 +190,29 @@
     end
   end
 
+  // SAT
+  // A clip that meets a clearing write in the same cycle keeps its bit set.
+  for (genvar bit_index = 0; bit_index < 31; bit_index++) begin : g_sat_set
+    assign sat_set[bit_index] = sat_valid & (sat_node == 5'(bit_index + 1));
+  end
+
+  assign sat_clear = sat_write ? wdata : 31'd0;
+
+  chn_clkgate u_sat_gate (
+    .clk     (clk),
+    .enable  (sat_valid | sat_write | ~rst_n),
+    .test_en (test_en),
+    .gclk    (sat_clk)
+  );
+
+  always_ff @(posedge sat_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat <= 31'd0;
+    end else begin
+      sat <= (sat & ~sat_clear) | sat_set;
+    end
+  end
+
   // COEF words
   for (genvar word = 0; word < COEF_WORDS; word++) begin : g_coef
     chn_clkgate u_gate (
diff -ruN a/rtl/chn_rndsat.sv b/rtl/chn_rndsat.sv
--- a/rtl/chn_rndsat.sv
+++ b/rtl/chn_rndsat.sv
@@ -35,7 +35,11 @@
   output logic [1:0]           leaf_valid,
   output logic [63:0]          leaf_data,
   output logic [11:0]          leaf_tag,
-  output logic [1:0]           leaf_last
+  output logic [1:0]           leaf_last,
+
+  // Clip report
+  output logic                 sat_valid,
+  output logic [4:0]           sat_node
 );
 
   localparam int PAIRS   = LANES / 2;
@@ -82,6 +86,8 @@
   logic [2:0]           child_level;
   logic [7:0]           low_addr;
   logic [7:0]           high_addr;
+  logic                 clip;
+  logic                 sat_clk;
 
   logic [JOB-1:0]       job_entry [ENTRIES];
 
@@ -252,6 +258,32 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Clip report
+  // ---------------------------------------------------------------------------
+
+  assign clip = clips(sum_low_i)
+              | clips(sum_low_q)
+              | clips(sum_high_i)
+              | clips(sum_high_q);
+
+  chn_clkgate u_sat_gate (
+    .clk     (clk),
+    .enable  (sum_valid | sat_valid),
+    .test_en (test_en),
+    .gclk    (sat_clk)
+  );
+
+  always_ff @(posedge sat_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_valid <= 1'b0;
+      sat_node  <= 5'd0;
+    end else begin
+      sat_valid <= sum_valid & clip;
+      sat_node  <= node;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Functions
   // ---------------------------------------------------------------------------
 
@@ -269,6 +301,14 @@
     return rounded[15:0];
   endfunction
 
+  function automatic logic clips(input logic [22:0] sum);
+    logic [21:0] rounded;
+    logic        up;
+    up      = sum[1] & (sum[0] | sum[2]);
+    rounded = {sum[22], sum[22:2]} + {21'd0, up};
+    return rounded[21] ? (rounded[20:15] != 6'h3F) : (rounded[20:15] != 6'd0);
+  endfunction
+
   function automatic logic [2:0] node_level(input logic [4:0] position);
     if (position[4]) begin
       return 3'd4;
