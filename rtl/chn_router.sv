// -----------------------------------------------------------------------------
// chn_router.sv  Leaf buffer and output stream register
// -----------------------------------------------------------------------------

module chn_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [1:0]  leaf_valid,
  input  logic [63:0] leaf_data,
  input  logic [11:0] leaf_tag,
  input  logic [1:0]  leaf_last,
  output logic [5:0]  leaf_count,
  output logic        router_empty,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [5:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int ENTRIES = 32;
  localparam int WIDTH   = 39;

  logic [WIDTH-1:0] entry_in0;
  logic [WIDTH-1:0] entry_in1;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] even_in;
  logic [WIDTH-1:0] odd_in;
  logic [WIDTH-1:0] head;
  logic [1:0]       arrivals;
  logic [4:0]       write_ptr;
  logic [4:0]       second_ptr;
  logic [4:0]       read_ptr;
  logic             stored;
  logic             load;
  logic             departure;
  logic             output_clk;

  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_clk;
  logic [WIDTH-1:0]   entry [ENTRIES];

  // Incoming entries
  // A lone entry 1 is moved to the first position. Even and odd buffer
  // entries then take fixed inputs, because two arrivals always land on
  // neighbouring entries.
  assign entry_in0 = {leaf_last[0], leaf_tag[5:0], leaf_data[31:0]};
  assign entry_in1 = {leaf_last[1], leaf_tag[11:6], leaf_data[63:32]};
  assign first     = leaf_valid[0] ? entry_in0 : entry_in1;
  assign even_in   = write_ptr[0] ? entry_in1 : first;
  assign odd_in    = write_ptr[0] ? first : entry_in1;
  assign arrivals  = {1'b0, leaf_valid[0]} + {1'b0, leaf_valid[1]};

  // Buffer entries
  assign second_ptr = write_ptr + 5'd1;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    assign entry_write[index] = ((arrivals != 2'd0) & (write_ptr == 5'(index)))
                              | ((arrivals == 2'd2) & (second_ptr == 5'(index)));

    chn_clkgate u_gate (
      .clk     (clk),
      .enable  (entry_write[index]),
      .test_en (test_en),
      .gclk    (entry_clk[index])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= (index % 2 == 0) ? even_in : odd_in;
    end

    assign entry[index] = value;
  end

  // Buffer pointers
  // The credits keep at most 32 entries in the block, one of them in the
  // output register whenever the buffer holds any, so the pointers never
  // wrap onto each other.
  assign stored = (write_ptr != read_ptr);
  assign load   = stored & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr  <= 5'd0;
    end else begin
      write_ptr <= write_ptr + {3'd0, arrivals};
      read_ptr  <= read_ptr + {4'd0, load};
    end
  end

  // Output register
  // The gate also opens during reset, so that the outputs take their reset
  // value at a clock edge even when a random start sees no reset edge.
  assign head = entry[read_ptr];

  chn_clkgate u_output_gate (
    .clk     (clk),
    .enable  (load | ~rst_n),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 6'd0;
      m_axis_tdata <= 32'd0;
    end else begin
      m_axis_tlast <= head[38];
      m_axis_tuser <= head[37:32];
      m_axis_tdata <= head[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= stored | (m_axis_tvalid & ~m_axis_tready);
    end
  end

  // Occupancy
  assign departure = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_count <= 6'd0;
    end else begin
      leaf_count <= leaf_count + {4'd0, arrivals} - {5'd0, departure};
    end
  end

  assign router_empty = (leaf_count == 6'd0);

endmodule
