// Complex multiply over two register stages, scaled by an arithmetic right shift.
module dxb_slice_complex_multiply #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter int SHIFT = 15,
  parameter bit ROUND = 1'b0,
  parameter int OUT_BITS = 17
) (
  input  logic                       clk,
  input  logic signed [A_BITS-1:0]   a_i,
  input  logic signed [A_BITS-1:0]   a_q,
  input  logic signed [B_BITS-1:0]   b_i,
  input  logic signed [B_BITS-1:0]   b_q,
  output logic signed [OUT_BITS-1:0] out_i,
  output logic signed [OUT_BITS-1:0] out_q
);

  localparam int LOW_BITS = 8;
  localparam int PARTIAL_BITS = A_BITS + LOW_BITS;
  localparam int SUM_BITS = SHIFT + OUT_BITS;
  localparam logic signed [SUM_BITS-1:0] ROUNDING = ROUND ? SUM_BITS'(1) <<< (SHIFT - 1) : '0;

  logic signed [PARTIAL_BITS-1:0] a_i_wide;
  logic signed [PARTIAL_BITS-1:0] a_q_wide;
  logic signed [PARTIAL_BITS-1:0] b_i_high;
  logic signed [PARTIAL_BITS-1:0] b_i_low;
  logic signed [PARTIAL_BITS-1:0] b_q_high;
  logic signed [PARTIAL_BITS-1:0] b_q_low;
  logic signed [PARTIAL_BITS-1:0] ii_high;   // a_i * b_i
  logic signed [PARTIAL_BITS-1:0] ii_low;
  logic signed [PARTIAL_BITS-1:0] qq_high;   // a_q * b_q
  logic signed [PARTIAL_BITS-1:0] qq_low;
  logic signed [PARTIAL_BITS-1:0] iq_high;   // a_i * b_q
  logic signed [PARTIAL_BITS-1:0] iq_low;
  logic signed [PARTIAL_BITS-1:0] qi_high;   // a_q * b_i
  logic signed [PARTIAL_BITS-1:0] qi_low;
  logic signed [SUM_BITS-1:0]     sum_i;
  logic signed [SUM_BITS-1:0]     sum_q;

  // OPERAND SPLIT
  // Each b is a signed high byte and an unsigned low byte, so every partial
  // product is an A_BITS by 8 multiply that fits the first stage.
  assign a_i_wide = PARTIAL_BITS'(a_i);
  assign a_q_wide = PARTIAL_BITS'(a_q);
  assign b_i_high = PARTIAL_BITS'($signed(b_i[B_BITS-1:LOW_BITS]));
  assign b_i_low = PARTIAL_BITS'($signed({1'b0, b_i[LOW_BITS-1:0]}));
  assign b_q_high = PARTIAL_BITS'($signed(b_q[B_BITS-1:LOW_BITS]));
  assign b_q_low = PARTIAL_BITS'($signed({1'b0, b_q[LOW_BITS-1:0]}));

  // FIRST STAGE
  always_ff @(posedge clk) begin
    ii_high <= a_i_wide * b_i_high;
    ii_low <= a_i_wide * b_i_low;
    qq_high <= a_q_wide * b_q_high;
    qq_low <= a_q_wide * b_q_low;
    iq_high <= a_i_wide * b_q_high;
    iq_low <= a_i_wide * b_q_low;
    qi_high <= a_q_wide * b_i_high;
    qi_low <= a_q_wide * b_i_low;
  end

  // SECOND STAGE
  assign sum_i = (SUM_BITS'(ii_high) <<< LOW_BITS) + SUM_BITS'(ii_low)
               - (SUM_BITS'(qq_high) <<< LOW_BITS) - SUM_BITS'(qq_low) + ROUNDING;
  assign sum_q = (SUM_BITS'(iq_high) <<< LOW_BITS) + SUM_BITS'(iq_low)
               + (SUM_BITS'(qi_high) <<< LOW_BITS) + SUM_BITS'(qi_low) + ROUNDING;

  always_ff @(posedge clk) begin
    out_i <= OUT_BITS'(sum_i >>> SHIFT);
    out_q <= OUT_BITS'(sum_q >>> SHIFT);
  end

endmodule
