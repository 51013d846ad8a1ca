// Frame schedule counted from the edge that takes the commit beat.
module dxb_slice_schedule
  import dxb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 commit,
  input  logic                 swap,
  output logic [6:0]           table_route,   // one-hot, table read presented this cycle
  output logic [6:0]           entry_route,   // one-hot, entry register loads at the next edge
  output logic [6:0]           lane_route,    // one-hot, route held in the entry register
  output logic                 drain,         // bank read of the drained slot presented this cycle
  output logic [SLOT_BITS-1:0] frame_number,
  output logic                 restart        // phases restart in this frame
);

  logic [18:1] after_commit;  // bit k is high in the cycle after edge k
  logic        first_frame;

  // FRAME TIMING
  always_ff @(posedge clk) begin
    if (rst) begin
      after_commit <= '0;
    end else begin
      after_commit <= {after_commit[17:1], commit};
    end
  end

  assign table_route = {after_commit[6:1], commit};
  assign entry_route = after_commit[7:1];
  assign lane_route = after_commit[8:2];
  assign drain = after_commit[18];

  // FRAME NUMBER AND PHASE RESTART
  // The count starts at all ones so that the first good frame after reset is
  // frame 0. That frame restarts the phases like a swap frame, so the phase
  // registers themselves need no reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number <= '1;
      first_frame <= 1'b1;
      restart <= 1'b0;
    end else if (commit) begin
      frame_number <= frame_number + SLOT_BITS'(1);
      first_frame <= 1'b0;
      restart <= swap || first_frame;
    end
  end

endmodule
