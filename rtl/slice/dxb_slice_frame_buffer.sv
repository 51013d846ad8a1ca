// Frame buffer that stages beats 0 to 6 and commits the frame with beat 7.
module dxb_slice_frame_buffer
  import dxb_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        beat_valid,
  input  logic [INDEX_BITS-1:0]       beat_index,
  input  logic [BEAT_BITS-1:0]        beat,
  input  logic                        commit,
  output logic [BEATS*BEAT_BITS-1:0]  frame
);

  logic [BEATS-2:0][BEAT_BITS-1:0] staged;
  logic                            frame_clk;

  // STAGING
  for (genvar k = 0; k < BEATS - 1; k++) begin : g_stage
    logic                 stage_clk;
    logic [BEAT_BITS-1:0] stage_beat;

    dxb_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && (beat_index == INDEX_BITS'(k))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_beat <= beat;
    end

    assign staged[k] = stage_beat;
  end

  // ACTIVE FRAME
  dxb_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= {beat, staged};
  end

endmodule
