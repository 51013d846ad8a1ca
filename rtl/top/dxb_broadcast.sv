// Carrier beat pipeline to the four slices.
module dxb_broadcast
  import dxb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                beat_valid,
  input  logic [INDEX_BITS-1:0]               beat_index,
  input  logic [BEAT_BITS-1:0]                beat_data,
  input  logic                                swap_armed,
  output logic [SLICES-1:0]                   car_valid,
  output logic [SLICES-1:0][INDEX_BITS-1:0]   car_index,
  output logic [SLICES-1:0][BEAT_BITS-1:0]    car_beat,
  output logic [SLICES-1:0]                   car_swap
);

  // Four shared stages pad the latency where the stream is narrowest. The
  // drain of a frame then lands late enough for every delay memory to take
  // its write and both reads within eight cycles.
  localparam int STAGES = 4;

  logic [STAGES-1:0]                  stage_valid;
  logic [STAGES-1:0][INDEX_BITS-1:0]  stage_index;
  logic [STAGES-1:0][BEAT_BITS-1:0]   stage_beat;
  logic [STAGES-1:0]                  stage_swap;

  // SHARED STAGES
  // The swap flag joins at the first stage, before the decoder moves on to
  // the frame's own packet.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_swap <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], beat_valid};
      stage_swap <= {stage_swap[STAGES-2:0], swap_armed && beat_valid && (beat_index == INDEX_BITS'(BEATS - 1))};
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {stage_index[STAGES-2:0], beat_index};
    stage_beat <= {stage_beat[STAGES-2:0], beat_data};
  end

  // SLICE COPIES
  always_ff @(posedge clk) begin
    if (rst) begin
      car_valid <= '0;
      car_swap <= '0;
    end else begin
      car_valid <= {SLICES{stage_valid[STAGES-1]}};
      car_swap <= {SLICES{stage_swap[STAGES-1]}};
    end
  end

  always_ff @(posedge clk) begin
    car_index <= {SLICES{stage_index[STAGES-1]}};
    car_beat <= {SLICES{stage_beat[STAGES-1]}};
  end

endmodule
