// Route lane with carrier select, NCO mixer and complex gain for seven routes a frame.
module dxb_slice_lane
  import dxb_pkg::*;
#(
  parameter int BANK_BITS = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic [BEATS*BEAT_BITS-1:0]     frame,
  // Remote bit 1 of the entry is unread with two lanes, since each lane
  // owns two banks.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0]          entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]                     entry_route,
  input  logic [6:0]                     lane_route,
  input  logic [SLOT_BITS-1:0]           frame_number,
  input  logic                           restart,
  output logic                           route_active,
  output logic [BANK_BITS-1:0]           route_bank,
  output logic [SLOT_BITS-1:0]           route_slot,
  output logic signed [PRODUCT_BITS-1:0] product_i,
  output logic signed [PRODUCT_BITS-1:0] product_q
);

  localparam int SAMPLE_PAIR_BITS = 2 * SAMPLE_BITS;
  localparam int GROUPS = 4;
  localparam int CONTROL_STAGES = 9;   // first select stage to the bank read
  localparam int GAIN_STAGES = 4;      // first select stage to the gain multiply
  localparam int PAD_STAGES = 3;

  logic                                       entry_clk;
  logic                                       entry_enable;
  logic [CARRIER_BITS-1:0]                    entry_carrier;
  logic [BANK_BITS-1:0]                       entry_bank;
  logic [FINE_DELAY_BITS-1:0]                 entry_delay;
  logic [FREQ_BITS-1:0]                       entry_frequency;
  logic [GAIN_BITS-1:0]                       entry_gain_i;
  logic [GAIN_BITS-1:0]                       entry_gain_q;
  logic [GROUPS-1:0][SAMPLE_PAIR_BITS-1:0]    candidate;
  logic [1:0]                                 group;
  logic signed [SAMPLE_BITS-1:0]              carrier_i;
  logic signed [SAMPLE_BITS-1:0]              carrier_q;
  logic signed [PHASOR_BITS-1:0]              cosine;
  logic signed [PHASOR_BITS-1:0]              sine;
  logic signed [MIX_BITS-1:0]                 mix_i;
  logic signed [MIX_BITS-1:0]                 mix_q;
  logic [GAIN_STAGES-1:0][GAIN_BITS-1:0]      gain_i;
  logic [GAIN_STAGES-1:0][GAIN_BITS-1:0]      gain_q;
  logic [CONTROL_STAGES-1:0]                  active;
  logic [CONTROL_STAGES-1:0][BANK_BITS-1:0]   bank;
  logic [CONTROL_STAGES-1:0][SLOT_BITS-1:0]   slot;
  logic signed [PRODUCT_BITS-1:0]             gained_i;
  logic signed [PRODUCT_BITS-1:0]             gained_q;
  logic [PAD_STAGES-1:0][PRODUCT_BITS-1:0]    pad_i;
  logic [PAD_STAGES-1:0][PRODUCT_BITS-1:0]    pad_q;

  // ENTRY REGISTER
  dxb_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (|entry_route),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_enable <= entry[0];
    entry_carrier <= entry[4:1];
    entry_bank <= entry[5 +: BANK_BITS];
    entry_delay <= entry[11:7];
    entry_frequency <= entry[36:12];
    entry_gain_i <= entry[52:37];
    entry_gain_q <= entry[68:53];
  end

  // CARRIER SELECT
  // Carrier c is bits [32c +: 32] of the frame. The first stage picks within
  // each group of four, the second picks the group.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      candidate[g] <= frame[(GROUPS * g + int'(entry_carrier[1:0])) * SAMPLE_PAIR_BITS +: SAMPLE_PAIR_BITS];
    end
    group <= entry_carrier[3:2];
  end

  always_ff @(posedge clk) begin
    carrier_i <= candidate[group][SAMPLE_BITS-1:0];
    carrier_q <= candidate[group][SAMPLE_PAIR_BITS-1:SAMPLE_BITS];
  end

  // NCO
  dxb_slice_nco u_nco (
    .clk       (clk),
    .scan_en   (scan_en),
    .route     (lane_route),
    .restart   (restart),
    .frequency (entry_frequency),
    .cosine    (cosine),
    .sine      (sine)
  );

  // MIXER
  dxb_slice_complex_multiply #(
    .A_BITS   (SAMPLE_BITS),
    .B_BITS   (PHASOR_BITS),
    .SHIFT    (15),
    .ROUND    (1'b0),
    .OUT_BITS (MIX_BITS)
  ) u_mixer (
    .clk   (clk),
    .a_i   (carrier_i),
    .a_q   (carrier_q),
    .b_i   (cosine),
    .b_q   (sine),
    .out_i (mix_i),
    .out_q (mix_q)
  );

  // GAIN
  always_ff @(posedge clk) begin
    gain_i <= {gain_i[GAIN_STAGES-2:0], entry_gain_i};
    gain_q <= {gain_q[GAIN_STAGES-2:0], entry_gain_q};
  end

  dxb_slice_complex_multiply #(
    .A_BITS   (MIX_BITS),
    .B_BITS   (GAIN_BITS),
    .SHIFT    (14),
    .ROUND    (1'b1),
    .OUT_BITS (PRODUCT_BITS)
  ) u_gain (
    .clk   (clk),
    .a_i   (mix_i),
    .a_q   (mix_q),
    .b_i   (gain_i[GAIN_STAGES-1]),
    .b_q   (gain_q[GAIN_STAGES-1]),
    .out_i (gained_i),
    .out_q (gained_q)
  );

  // ROUTE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else begin
      active <= {active[CONTROL_STAGES-2:0], (|lane_route) && entry_enable};
    end
  end

  always_ff @(posedge clk) begin
    bank <= {bank[CONTROL_STAGES-2:0], entry_bank};
    slot <= {slot[CONTROL_STAGES-2:0], frame_number + entry_delay};
  end

  assign route_active = active[CONTROL_STAGES-1];
  assign route_bank = bank[CONTROL_STAGES-1];
  assign route_slot = slot[CONTROL_STAGES-1];

  // PRODUCT DELAY
  // The products wait four cycles here so that the drain word leaves at edge
  // 20 after the commit. The frame buffer holds a frame for only eight cycles,
  // so the delay cannot go ahead of the carrier select. The last stage is zero
  // without an active route, which makes the adder write zero on clears.
  always_ff @(posedge clk) begin
    pad_i <= {pad_i[PAD_STAGES-2:0], gained_i};
    pad_q <= {pad_q[PAD_STAGES-2:0], gained_q};
  end

  always_ff @(posedge clk) begin
    product_i <= route_active ? pad_i[PAD_STAGES-1] : '0;
    product_q <= route_active ? pad_q[PAD_STAGES-1] : '0;
  end

endmodule
