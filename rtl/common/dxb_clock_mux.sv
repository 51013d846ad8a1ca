// Root clock select between the functional and the scan clock.
module dxb_clock_mux (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_select;

  // The kit has no clock mux, so the select is built from two instantiated
  // cells, which synthesis keeps and the constraints can name.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_core),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
