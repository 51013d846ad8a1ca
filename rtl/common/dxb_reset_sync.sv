// Reset synchronizer, bypassed in test mode.
module dxb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_qn;   // high in reset, low one edge after release
  logic second_qn;  // low in reset, high two edges after release

  // The cell has only an inverted output, so the first flop is forced by
  // RESETN and the second by SETN. Both then leave reset with the right
  // polarity and the chain needs no inverter.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  assign rst_n_sync = test_mode ? rst_n : second_qn;

endmodule
