// Memory test of the long-reach delay memories, and the combined result of all levels.
module dxb_lr_bist
  import dxb_pkg::*;
  import dxb_lr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    bist_en,
  input  logic [DELAY_MEMS-1:0]   memory_error,
  input  logic [SLICES-1:0]       slice_done,
  input  logic [SLICES-1:0]       slice_fail,
  output logic                    run,
  output logic                    write,
  output logic                    read,
  output logic [LR_ADDR_BITS-1:0] addr,
  output logic [LR_WORD_BITS-1:0] wdata,
  output logic                    check,
  output logic [LR_WORD_BITS-1:0] expected,
  output logic                    bist_done,
  output logic                    bist_fail
);

  logic done;
  logic all_done;

  dxb_mbist_ctrl #(
    .ADDR_BITS (LR_ADDR_BITS),
    .DATA_BITS (LR_WORD_BITS)
  ) u_ctrl (
    .clk      (clk),
    .rst      (rst),
    .bist_en  (bist_en),
    .run      (run),
    .done     (done),
    .addr     (addr),
    .write    (write),
    .read     (read),
    .wdata    (wdata),
    .check    (check),
    .expected (expected)
  );

  // RESULT
  // The fail output is only shown with done, so that it never reports a
  // memory before every level has finished.
  assign all_done = done && (slice_done == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= all_done;
      bist_fail <= all_done && ((memory_error != '0) || (slice_fail != '0));
    end
  end

endmodule
