// -----------------------------------------------------------------------------
// chn_apb.sv  APB slave and request side of the core handshake
// -----------------------------------------------------------------------------

module chn_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  logic        ack_sync;
  logic        open_transfer;
  logic        access;
  logic        raise;
  logic        complete;
  logic        refuse;
  logic        done;
  logic        refused;
  logic [31:0] rsp_rdata_held;
  logic        rsp_err_held;

  // Acknowledge synchronizer
  chn_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // Transfer decisions
  // A request is raised from the setup phase on, but only once the previous
  // acknowledge has been seen low, and never while the core is in reset.
  assign open_transfer = apb_psel & ~apb_pready;
  assign access        = open_transfer & apb_penable;
  assign raise         = open_transfer & ~req & ~ack_sync & ~core_in_reset;
  assign complete      = req & ack_sync & ~core_in_reset;
  assign refuse        = access & core_in_reset;

  // Handshake and answer state
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req     <= 1'b0;
      done    <= 1'b0;
      refused <= 1'b0;
    end else begin
      req     <= raise | (req & ~ack_sync & ~core_in_reset);
      done    <= complete;
      refused <= refuse;
    end
  end

  // Held request fields
  // No reset, so that an APB reset never presents new fields under a request
  // that the core may still be capturing.
  always_ff @(posedge pclk) begin
    if (raise) begin
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // Response capture
  always_ff @(posedge pclk) begin
    if (complete) begin
      rsp_rdata_held <= rsp_rdata;
      rsp_err_held   <= rsp_err;
    end
  end

  // APB answer
  assign apb_pready  = done | refused;
  assign apb_pslverr = refused | (done & rsp_err_held);
  assign apb_prdata  = done ? rsp_rdata_held : 32'd0;

endmodule
