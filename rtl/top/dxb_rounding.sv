// Saturation of the drained sums and one holding register per delay memory.
module dxb_rounding
  import dxb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [SLICES-1:0]                      drn_valid,
  input  logic [SLICES-1:0]                      drn_pair,
  input  logic [SLICES-1:0][DRAIN_BITS-1:0]      drn_data,
  output logic [DELAY_MEMS-1:0][DELAY_DATA_BITS-1:0] round_data
);

  logic [SLICES-1:0][DELAY_DATA_BITS-1:0] saturated;
  logic [DELAY_MEMS-1:0]                  pair_clk;

  function automatic logic [SAMPLE_BITS-1:0] saturate(input logic [ACC_BITS-1:0] sum);
    if (sum[ACC_BITS-1:SAMPLE_BITS-1] == '0 || sum[ACC_BITS-1:SAMPLE_BITS-1] == '1) begin
      return sum[SAMPLE_BITS-1:0];
    end else if (sum[ACC_BITS-1]) begin
      return {1'b1, {(SAMPLE_BITS-1){1'b0}}};
    end else begin
      return {1'b0, {(SAMPLE_BITS-1){1'b1}}};
    end
  endfunction

  // SATURATION
  // A drained half holds I in [22:0] and Q in [45:23], the lower half for
  // the even remote. The memory word keeps the output beat's layout.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar h = 0; h < 2; h++) begin : g_remote
      assign saturated[s][32*h +: SAMPLE_BITS] = saturate(drn_data[s][46*h +: ACC_BITS]);
      assign saturated[s][32*h+SAMPLE_BITS +: SAMPLE_BITS] = saturate(drn_data[s][46*h+ACC_BITS +: ACC_BITS]);
    end
  end

  // PAIR REGISTERS
  // Each pair is held until the next frame's drain, so that its memory can
  // take the write late in that window.
  for (genvar k = 0; k < DELAY_MEMS; k++) begin : g_pair
    dxb_clock_gate u_gate (
      .clk       (clk),
      .enable    (drn_valid[k/2] && (drn_pair[k/2] == 1'(k % 2))),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[k])
    );

    logic [DELAY_DATA_BITS-1:0] pair;

    always_ff @(posedge pair_clk[k]) begin
      pair <= saturated[k/2];
    end

    assign round_data[k] = pair;
  end

endmodule
