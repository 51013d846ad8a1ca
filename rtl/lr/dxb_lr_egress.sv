// Composite beats of the long-reach top, with their status bytes and the port register for m_axis_cmp_*.
module dxb_lr_egress
  import dxb_pkg::*;
  import dxb_lr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    bist_en,
  input  logic [WAVE_STEPS-1:0]                   wave,
  input  logic [DELAY_MEMS-1:0][LR_HALF_BITS-1:0] read_data,
  input  logic [DELAY_MEMS-1:0]                   read_zero,
  input  logic                                    record_page,
  input  logic                                    record_accepted,
  input  logic [2:0]                              record_reason,
  input  logic [4:0]                              record_pending,
  input  logic [7:0]                              record_errors,
  input  logic                                    record_mute_write,
  input  logic [REMOTES-1:0]                      record_mute_mask,
  output logic                                    record_advance,
  output logic                                    m_axis_cmp_tvalid,
  output logic [71:0]                             m_axis_cmp_tdata,
  output logic                                    m_axis_cmp_tlast
);

  // Memory k reads its even remote at wave step k + 6 and its odd remote at
  // k + 7. The even word is taken at step k + 8, the beat at k + 9, and the
  // port at k + 10.
  localparam int HOLD_STEP = 8;
  localparam int BEAT_STEP = 9;
  localparam int PORT_STEP = 10;

  logic [LR_HALF_BITS-1:0]      hold;        // even remote of the current beat
  logic [2*LR_HALF_BITS-1:0]    beat;
  logic [LR_HALF_BITS-1:0]      even_next;
  logic [LR_HALF_BITS-1:0]      odd_next;
  logic                         status_clk;
  logic [7:0]                   frame_number;
  logic [7:0]                   accepted_count;
  logic [7:0]                   rejected_count;
  logic                         page;
  logic                         accepted;
  logic [2:0]                   reason;
  logic [4:0]                   pending;
  logic [7:0]                   errors;
  logic [BEATS-1:0]             port_step;
  logic                         port_valid;
  logic [7:0]                   status_byte;
  logic                         mute_clk;
  logic                         mask_clk;
  logic [REMOTES-1:0]           mute_next;  // the mask after every write taken so far
  logic [REMOTES-1:0]           mute;       // the mask of the frame being sent
  logic                         mute_even;
  logic                         mute_odd;

  // BEAT ASSEMBLY
  // A flagged read asks for a sample from before frame 0, and is sent as
  // zero.
  always_comb begin
    even_next = '0;
    odd_next = '0;
    for (int k = 0; k < DELAY_MEMS; k++) begin
      even_next = even_next | ({LR_HALF_BITS{wave[HOLD_STEP+k] && !read_zero[k]}} & read_data[k]);
      odd_next = odd_next | ({LR_HALF_BITS{wave[BEAT_STEP+k] && !read_zero[k]}} & read_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    hold <= even_next;
    beat <= {odd_next, hold};
  end

  // STATUS
  // The record is taken once the frame before has left. The frame number
  // starts one below zero because it counts up as each frame is taken.
  assign record_advance = wave[BEAT_STEP];

  dxb_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (rst || record_advance),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      frame_number <= '1;
      accepted_count <= '0;
      rejected_count <= '0;
    end else begin
      frame_number <= frame_number + 8'd1;
      accepted_count <= accepted_count + 8'(record_accepted);
      rejected_count <= rejected_count + 8'(record_reason != 3'd0);
    end
  end

  always_ff @(posedge status_clk) begin
    page <= record_page;
    accepted <= record_accepted;
    reason <= record_reason;
    pending <= record_pending;
    errors <= record_errors;
  end

  // MUTE
  // A mute write accepted in frame n rides with frame n's record and is
  // taken with it. The frame being sent keeps the mask from before, and the
  // new mask is the one taken with the next record, for output frame n + 1.
  dxb_clock_gate u_mute_gate (
    .clk       (clk),
    .enable    (rst || (record_advance && record_mute_write)),
    .scan_en   (scan_en),
    .gated_clk (mute_clk)
  );

  always_ff @(posedge mute_clk) begin
    mute_next <= rst ? '0 : record_mute_mask;
  end

  // The mask in use has a gate of its own with the status registers' enable,
  // so that their gate keeps the load it had before the mute was added.
  dxb_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (rst || record_advance),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mute <= rst ? '0 : mute_next;
  end

  // PORT REGISTER
  assign port_step = wave[PORT_STEP +: BEATS];
  assign port_valid = (port_step != '0) && !bist_en;

  always_comb begin
    case (1'b1)
      port_step[0]: status_byte = frame_number;
      port_step[1]: status_byte = {1'b0, reason, reason != 3'd0, accepted, pending != 5'd0, page};
      port_step[2]: status_byte = accepted_count;
      port_step[3]: status_byte = rejected_count;
      port_step[4]: status_byte = errors;
      port_step[5]: status_byte = {3'b000, pending};
      port_step[6]: status_byte = mute[7:0];
      port_step[7]: status_byte = mute[15:8];
      default: status_byte = '0;
    endcase
  end

  // Beat k carries remote 2k in its low half and remote 2k + 1 in its high
  // half. A muted remote's half is zero.
  always_comb begin
    mute_even = 1'b0;
    mute_odd = 1'b0;
    for (int k = 0; k < BEATS; k++) begin
      mute_even = mute_even | (port_step[k] & mute[2*k]);
      mute_odd = mute_odd | (port_step[k] & mute[2*k+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_cmp_tvalid <= 1'b0;
      m_axis_cmp_tlast <= 1'b0;
      m_axis_cmp_tdata <= '0;
    end else begin
      m_axis_cmp_tvalid <= port_valid;
      m_axis_cmp_tlast <= port_valid && port_step[BEATS-1];
      m_axis_cmp_tdata <= port_valid ? {status_byte,
                                        mute_odd ? '0 : beat[2*LR_HALF_BITS-1:LR_HALF_BITS],
                                        mute_even ? '0 : beat[LR_HALF_BITS-1:0]} : '0;
    end
  end

endmodule
