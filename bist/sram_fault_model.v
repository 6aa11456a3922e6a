// -----------------------------------------------------------------------------
// sram_fault_model.v  SRAM macro models with one injected fault
// -----------------------------------------------------------------------------

// -----------------------------------------------------------------------------
// Level bank macro, 256 x 32
// -----------------------------------------------------------------------------

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  sram_fault_array #(
    .WIDTH (32)
  ) u_array (
    .clk            (A_CLK),
    .enable         (A_MEN),
    .write          (A_WEN),
    .read           (A_REN),
    .address        (A_ADDR),
    .data_in        (A_DIN),
    .mask           (A_BM),
    .test_clk       (A_BIST_CLK),
    .test_select    (A_BIST_EN),
    .test_enable    (A_BIST_MEN),
    .test_write     (A_BIST_WEN),
    .test_read      (A_BIST_REN),
    .test_address   (A_BIST_ADDR),
    .test_data_in   (A_BIST_DIN),
    .test_mask      (A_BIST_BM),
    .data_out       (A_DOUT)
  );

endmodule

// -----------------------------------------------------------------------------
// State bank macro, 256 x 64
// -----------------------------------------------------------------------------

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_fault_array #(
    .WIDTH (64)
  ) u_array (
    .clk            (A_CLK),
    .enable         (A_MEN),
    .write          (A_WEN),
    .read           (A_REN),
    .address        (A_ADDR),
    .data_in        (A_DIN),
    .mask           (A_BM),
    .test_clk       (A_BIST_CLK),
    .test_select    (A_BIST_EN),
    .test_enable    (A_BIST_MEN),
    .test_write     (A_BIST_WEN),
    .test_read      (A_BIST_REN),
    .test_address   (A_BIST_ADDR),
    .test_data_in   (A_BIST_DIN),
    .test_mask      (A_BIST_BM),
    .data_out       (A_DOUT)
  );

endmodule

// -----------------------------------------------------------------------------
// Array with input switch and fault
// -----------------------------------------------------------------------------

module sram_fault_array #(
  parameter WIDTH = 32
) (
  input              clk,
  input              enable,
  input              write,
  input              read,
  input  [7:0]       address,
  input  [WIDTH-1:0] data_in,
  input  [WIDTH-1:0] mask,
  input              test_clk,
  input              test_select,
  input              test_enable,
  input              test_write,
  input              test_read,
  input  [7:0]       test_address,
  input  [WIDTH-1:0] test_data_in,
  input  [WIDTH-1:0] test_mask,
  output [WIDTH-1:0] data_out
);

  localparam TEXT = 256;

  localparam NONE          = 0;
  localparam STUCK0        = 1;
  localparam STUCK1        = 2;
  localparam TRANSITION    = 3;
  localparam BIT_COUPLING  = 4;
  localparam WORD_COUPLING = 5;
  localparam DECODER       = 6;
  localparam BIT_STATE     = 7;

  // Input switch, the clock included
  wire             array_clk     = test_select ? test_clk     : clk;
  wire             array_enable  = test_select ? test_enable  : enable;
  wire             array_write   = test_select ? test_write   : write;
  wire             array_read    = test_select ? test_read    : read;
  wire [7:0]       array_address = test_select ? test_address : address;
  wire [WIDTH-1:0] array_data    = test_select ? test_data_in : data_in;
  wire [WIDTH-1:0] array_mask    = test_select ? test_mask    : mask;

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_data;

  assign data_out = read_data;

  // Fault settings
  integer          kind;
  integer          fault_address;
  integer          fault_bit;
  integer          aggressor_address;
  integer          aggressor_bit;
  integer          target_address;
  integer          aggressor_state;
  integer          forced_value;
  reg              on_rise;
  reg              on_fall;
  reg [8*TEXT-1:0] path;
  reg [8*TEXT-1:0] scope;
  reg [8*TEXT-1:0] kind_name;
  reg [8*TEXT-1:0] edge_name;

  // Nonzero characters of a right-aligned string
  function integer text_length(input [8*TEXT-1:0] text);
    integer k;
    begin
      text_length = 0;
      for (k = 0; k < TEXT; k = k + 1)
        if (text[8*k +: 8] != 8'd0)
          text_length = k + 1;
    end
  endfunction

  // Whether the parent of this instance ends in the scope, at a dot
  function in_scope(input [8*TEXT-1:0] instance_path, input [8*TEXT-1:0] wanted);
    integer parent;
    integer length;
    integer k;
    begin
      parent = 0;
      while (parent < TEXT && instance_path[8*parent +: 8] != ".")
        parent = parent + 1;
      parent = parent + 1;
      length = text_length(wanted);
      in_scope = length > 0 && parent + length <= TEXT;
      for (k = 0; k < length && in_scope; k = k + 1)
        if (parent + k >= TEXT || instance_path[8*(parent+k) +: 8] != wanted[8*k +: 8])
          in_scope = 0;
      if (in_scope && parent + length < TEXT)
        in_scope = instance_path[8*(parent+length) +: 8] == "." || instance_path[8*(parent+length) +: 8] == 8'd0;
    end
  endfunction

  function required(input found, input [8*TEXT-1:0] name);
    begin
      required = found;
      if (!found)
        $display("SRAM_FAULT_ERROR %m: +%0s missing", name);
    end
  endfunction

  // One fault, taken only by the array whose parent instance path ends in
  // +sram_fault_scope (for example u_level_bank0.u_macro):
  //
  //   +sram_fault=stuck0|stuck1         +sram_fault_addr=A +sram_fault_bit=B
  //   +sram_fault=transition            +sram_fault_addr=A +sram_fault_bit=B
  //                                     +sram_fault_edge=rise|fall|both
  //   +sram_fault=bit_coupling          +sram_fault_addr=A +sram_fault_bit=B
  //                                     +sram_fault_aggressor_bit=C
  //                                     +sram_fault_edge=rise|fall|both
  //   +sram_fault=bit_state_coupling    +sram_fault_addr=A +sram_fault_bit=B
  //                                     +sram_fault_aggressor_bit=C
  //                                     +sram_fault_state=S +sram_fault_value=V
  //   +sram_fault=word_coupling         +sram_fault_addr=A +sram_fault_bit=B
  //                                     +sram_fault_aggressor_addr=D
  //                                     +sram_fault_aggressor_bit=C
  //                                     +sram_fault_edge=rise|fall|both
  //   +sram_fault=decoder               +sram_fault_addr=A +sram_fault_target=T
  //
  // Inversion coupling flips the victim when a write changes the aggressor on
  // the given edge. State coupling holds the victim at V while the aggressor
  // holds S. In a decoder fault address A reaches word T, and word A is
  // reached by no address.
  initial begin
    kind              = NONE;
    fault_address     = -1;
    fault_bit         = -1;
    aggressor_address = -1;
    aggressor_bit     = -1;
    target_address    = -1;
    aggressor_state   = -1;
    forced_value      = -1;
    on_rise           = 1'b0;
    on_fall           = 1'b0;
    kind_name         = 0;
    scope             = 0;
    edge_name         = 0;
    $sformat(path, "%m");

    if ($value$plusargs("sram_fault=%s", kind_name) && $value$plusargs("sram_fault_scope=%s", scope)
        && in_scope(path, scope)) begin
      if (kind_name == "stuck0")
        kind = STUCK0;
      else if (kind_name == "stuck1")
        kind = STUCK1;
      else if (kind_name == "transition")
        kind = TRANSITION;
      else if (kind_name == "bit_coupling")
        kind = BIT_COUPLING;
      else if (kind_name == "word_coupling")
        kind = WORD_COUPLING;
      else if (kind_name == "decoder")
        kind = DECODER;
      else if (kind_name == "bit_state_coupling")
        kind = BIT_STATE;
      else
        $display("SRAM_FAULT_ERROR %m: unknown fault %0s", kind_name);

      if (kind != NONE && !required($value$plusargs("sram_fault_addr=%d", fault_address), "sram_fault_addr"))
        kind = NONE;
      if (kind != NONE && kind != DECODER && !required($value$plusargs("sram_fault_bit=%d", fault_bit), "sram_fault_bit"))
        kind = NONE;
      if ((kind == BIT_COUPLING || kind == WORD_COUPLING || kind == BIT_STATE)
          && !required($value$plusargs("sram_fault_aggressor_bit=%d", aggressor_bit), "sram_fault_aggressor_bit"))
        kind = NONE;
      if (kind == WORD_COUPLING
          && !required($value$plusargs("sram_fault_aggressor_addr=%d", aggressor_address), "sram_fault_aggressor_addr"))
        kind = NONE;
      if (kind == DECODER && !required($value$plusargs("sram_fault_target=%d", target_address), "sram_fault_target"))
        kind = NONE;
      if (kind == BIT_STATE && !required($value$plusargs("sram_fault_state=%d", aggressor_state), "sram_fault_state"))
        kind = NONE;
      if (kind == BIT_STATE && !required($value$plusargs("sram_fault_value=%d", forced_value), "sram_fault_value"))
        kind = NONE;

      if (kind == TRANSITION || kind == BIT_COUPLING || kind == WORD_COUPLING) begin
        if (!$value$plusargs("sram_fault_edge=%s", edge_name))
          edge_name = "both";
        on_rise = edge_name == "rise" || edge_name == "both";
        on_fall = edge_name == "fall" || edge_name == "both";
        if (!on_rise && !on_fall) begin
          $display("SRAM_FAULT_ERROR %m: unknown edge %0s", edge_name);
          kind = NONE;
        end
      end

      // Parameters out of range leave the fault out
      if (fault_address > 255 || aggressor_address > 255 || target_address > 255
          || fault_bit >= WIDTH || aggressor_bit >= WIDTH || aggressor_state > 1 || forced_value > 1) begin
        $display("SRAM_FAULT_ERROR %m: parameter out of range");
        kind = NONE;
      end
      if (((kind == BIT_COUPLING || kind == BIT_STATE) && aggressor_bit == fault_bit)
          || (kind == WORD_COUPLING && aggressor_address == fault_address)
          || (kind == DECODER && target_address == fault_address)) begin
        $display("SRAM_FAULT_ERROR %m: aggressor and victim are one");
        kind = NONE;
      end

      if (kind != NONE)
        $display("SRAM_FAULT_ARMED %m %0s addr=%0d bit=%0d aggressor_addr=%0d aggressor_bit=%0d target=%0d edge=%0s state=%0d value=%0d",
                 kind_name, fault_address, fault_bit, aggressor_address, aggressor_bit, target_address,
                 edge_name == 0 ? "none" : edge_name, aggressor_state, forced_value);
    end
  end

  // Word reached by an address
  function [7:0] word_of(input [7:0] word_address);
    begin
      if (kind == DECODER && word_address === fault_address[7:0])
        word_of = target_address[7:0];
      else
        word_of = word_address;
    end
  endfunction

  // A cell changes only from a known value: the first write over the
  // power-up X is never a transition, so it neither fails a transition fault
  // nor triggers a coupling fault.
  function changes(input old_bit, input new_bit);
    begin
      changes = (on_rise && old_bit === 1'b0 && new_bit === 1'b1) || (on_fall && old_bit === 1'b1 && new_bit === 1'b0);
    end
  endfunction

  // Value that a write leaves in the faulty word
  function [WIDTH-1:0] stored(input [7:0] word, input [WIDTH-1:0] old_value, input [WIDTH-1:0] new_value);
    begin
      stored = new_value;
      if (word === fault_address[7:0]) begin
        case (kind)
          STUCK0:       stored[fault_bit] = 1'b0;
          STUCK1:       stored[fault_bit] = 1'b1;
          TRANSITION:   if (changes(old_value[fault_bit], new_value[fault_bit])) stored[fault_bit] = old_value[fault_bit];
          BIT_COUPLING: if (changes(old_value[aggressor_bit], new_value[aggressor_bit])) stored[fault_bit] = ~new_value[fault_bit];
          BIT_STATE:    if (new_value[aggressor_bit] === aggressor_state[0]) stored[fault_bit] = forced_value[0];
          default:      ;
        endcase
      end
    end
  endfunction

  // Value that a read of a word returns
  function [WIDTH-1:0] sensed(input [7:0] word, input [WIDTH-1:0] value);
    begin
      sensed = value;
      if (word === fault_address[7:0] && kind == STUCK0)
        sensed[fault_bit] = 1'b0;
      if (word === fault_address[7:0] && kind == STUCK1)
        sensed[fault_bit] = 1'b1;
    end
  endfunction

  // Access
  reg [7:0]       word;
  reg [WIDTH-1:0] old_value;
  reg [WIDTH-1:0] new_value;

  always @(posedge array_clk) begin
    word = word_of(array_address);
    if (array_enable == 1'b1 && array_write == 1'b1) begin
      old_value    = memory[word];
      new_value    = stored(word, old_value, (old_value & ~array_mask) | (array_data & array_mask));
      memory[word] = new_value;
      if (kind == WORD_COUPLING && word === aggressor_address[7:0]
          && changes(old_value[aggressor_bit], new_value[aggressor_bit]))
        memory[fault_address][fault_bit] = ~memory[fault_address][fault_bit];
      if (array_read == 1'b1)
        read_data <= sensed(word, new_value);
    end
    else if (array_enable == 1'b1 && array_read == 1'b1) begin
      read_data <= sensed(word, memory[word]);
    end
  end

endmodule
