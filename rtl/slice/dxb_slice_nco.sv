// NCO with one phase register per route position and a quarter-wave phasor table.
module dxb_slice_nco
  import dxb_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [6:0]                    route,      // one-hot, route in the entry register
  input  logic                          restart,
  input  logic [FREQ_BITS-1:0]          frequency,
  output logic signed [PHASOR_BITS-1:0] cosine,
  output logic signed [PHASOR_BITS-1:0] sine
);

  logic [6:0][PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0]      phase_now;
  logic [1:0]                 quadrant;
  logic [7:0]                 index;
  logic [14:0]                direct;
  logic [14:0]                mirror;
  logic [14:0]                cosine_size;
  logic [14:0]                sine_size;

  // PHASE
  always_comb begin
    phase_now = '0;
    for (int r = 0; r < 7; r++) begin
      if (route[r] && !restart) begin
        phase_now = phase_now | phase[r];
      end
    end
  end

  for (genvar r = 0; r < 7; r++) begin : g_phase
    logic                  phase_clk;
    logic [PHASE_BITS-1:0] phase_value;

    dxb_clock_gate u_gate (
      .clk       (clk),
      .enable    (route[r]),
      .scan_en   (scan_en),
      .gated_clk (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      phase_value <= phase_now + frequency;
    end

    assign phase[r] = phase_value;
  end

  always_ff @(posedge clk) begin
    quadrant <= phase_now[PHASE_BITS-1 -: 2];
    index <= phase_now[PHASE_BITS-3 -: 8];
  end

  // PHASOR
  dxb_sine_rom u_direct_rom (
    .index (index),
    .value (direct)
  );

  dxb_sine_rom u_mirror_rom (
    .index (~index),
    .value (mirror)
  );

  assign cosine_size = quadrant[0] ? direct : mirror;
  assign sine_size = quadrant[0] ? mirror : direct;

  always_ff @(posedge clk) begin
    cosine <= (quadrant[1] ^ quadrant[0]) ? -PHASOR_BITS'(cosine_size) : PHASOR_BITS'(cosine_size);
    sine <= quadrant[1] ? -PHASOR_BITS'(sine_size) : PHASOR_BITS'(sine_size);
  end

endmodule
