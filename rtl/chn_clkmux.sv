// -----------------------------------------------------------------------------
// chn_clkmux.sv  Test clock mux for the APB domain
// -----------------------------------------------------------------------------

module chn_clkmux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // The select is static: test_mode changes only while both resets are low.
  sg13g2_mux2_1 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
