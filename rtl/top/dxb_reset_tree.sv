// Registered reset tree from the synchronizer to the top and the slices.
module dxb_reset_tree (
  input  logic       clk,
  input  logic       rst_n_sync,
  output logic       rst,
  output logic [3:0] slice_rst_n
);

  logic rst_root;

  always_ff @(posedge clk) begin
    rst_root <= !rst_n_sync;
  end

  // One copy for the top's own registers and one beside each slice
  always_ff @(posedge clk) begin
    rst <= rst_root;
    slice_rst_n <= {4{!rst_root}};
  end

endmodule
