// Configuration packet decoder, swap timing and route-table writes of the long-reach top.
module dxb_lr_decoder
  import dxb_pkg::*;
  import dxb_lr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        beat_valid,
  input  logic [INDEX_BITS-1:0]       beat_index,
  input  logic [CONTROL_BITS-1:0]     beat_control,
  input  logic [7:0]                  error_count,
  output logic                        swap_armed,
  output logic [SLICES-1:0]           cfg_valid,
  output logic [1:0]                  cfg_mem,
  output logic [PAGE_ADDR_BITS-1:0]   cfg_addr,
  output logic [TABLE_DATA_BITS-1:0]  cfg_data,
  output logic                        record_valid,
  output logic                        record_page,
  output logic                        record_accepted,
  output logic [2:0]                  record_reason,
  output logic [4:0]                  record_pending,
  output logic [7:0]                  record_errors,
  output logic                        record_delay_write,
  output logic [3:0]                  record_delay_remote,
  output logic [LR_DELAY_BITS-1:0]    record_delay_value,
  output logic                        record_mute_write,
  output logic [REMOTES-LR_DELAY_BITS-1:0] record_mask_high
);

  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_ROUTE = 4'd1;
  localparam logic [3:0] OP_DELAY = 4'd2;
  localparam logic [3:0] OP_SWAP = 4'd3;
  localparam logic [3:0] OP_MUTE = 4'd4;
  localparam logic [3:0] OP_LOCK = 4'd5;
  localparam logic [4:0] SWAP_SPACING = 5'd31;  // frames between swaps, less one

  logic [BEATS-1:0][CONTROL_BITS-1:0] packet;
  logic [BEATS-1:0]                   byte_clk;
  logic [63:0]                        word;
  logic                               commit;
  logic [57:4]                        fields;
  logic                               decision_clk;
  logic [3:0]                         opcode;
  logic [5:0]                         check;
  logic                               fine_delay_over;
  logic [2:0]                         reason;
  logic                               decided;
  logic                               route_write;
  logic                               swap_request;
  logic [3:0]                         step;       // decision pulse, one cycle later per bit
  logic                               page;
  logic [4:0]                         pending;    // frames still to reject, from the next one
  logic [4:0]                         since_swap; // frames since the last swap, held at 31
  logic [4:0]                         since_now;
  logic                               locked;
  logic                               locked_write;
  logic                               lock_write;

  // PACKET ASSEMBLY
  for (genvar k = 0; k < BEATS; k++) begin : g_byte
    dxb_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && (beat_index == INDEX_BITS'(k))),
      .scan_en   (scan_en),
      .gated_clk (byte_clk[k])
    );

    logic [CONTROL_BITS-1:0] control;

    always_ff @(posedge byte_clk[k]) begin
      control <= beat_control;
    end

    assign packet[k] = control;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
    end else begin
      commit <= beat_valid && (beat_index == INDEX_BITS'(BEATS - 1));
    end
  end

  // The count must be taken with the last beat, before a later beat adds
  // to it.
  always_ff @(posedge byte_clk[BEATS-1]) begin
    record_errors <= error_count;
  end

  // CHECK
  assign word = packet;
  assign opcode = word[3:0];
  assign check = word[5:0] ^ word[11:6] ^ word[17:12] ^ word[23:18] ^ word[29:24]
               ^ word[35:30] ^ word[41:36] ^ word[47:42] ^ word[53:48] ^ {2'b00, word[57:54]};

  // Fine delay of entry 0 in memory 0 and of entry 1 in memory 1
  assign fine_delay_over = ((word[7:6] == 2'd0) && (word[23:19] > 5'(FINE_DELAY_MAX)))
                        || ((word[7:6] == 2'd1) && (word[46:42] > 5'(FINE_DELAY_MAX)));

  // The lock and opcode terms stand apart from the check compare, which
  // settles last.
  assign locked_write = locked && (opcode != OP_NONE) && (opcode < OP_MUTE);

  always_comb begin
    if (check != word[63:58]) begin
      reason = 3'd1;
    end else if (opcode > OP_LOCK) begin
      reason = 3'd2;
    end else if (pending != '0) begin
      reason = 3'd5;
    end else if ((opcode == OP_ROUTE) && (word[7:6] == 2'd3)) begin
      reason = 3'd3;
    end else if ((opcode == OP_ROUTE) && fine_delay_over) begin
      reason = 3'd4;
    end else if (locked_write) begin
      reason = 3'd6;
    end else begin
      reason = 3'd0;
    end
  end

  // DECISION
  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
    end else begin
      decided <= commit;
    end
  end

  dxb_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    record_accepted <= (opcode != OP_NONE) && (reason == 3'd0);
    record_reason <= (opcode == OP_NONE) ? 3'd0 : reason;
    route_write <= (opcode == OP_ROUTE) && (reason == 3'd0);
    record_delay_write <= (opcode == OP_DELAY) && (reason == 3'd0);
    swap_request <= (opcode == OP_SWAP) && (reason == 3'd0);
    record_mute_write <= (opcode == OP_MUTE) && (reason == 3'd0);
    fields <= word[57:4];
  end

  // CONFIGURATION LOCK
  // An accepted lock write is the accepted packet that set no write flag,
  // taken from the decision registers in the cycle after the decision.
  // It applies from the next frame's packet on.
  assign lock_write = decided && record_accepted && !route_write && !record_delay_write && !swap_request
                   && !record_mute_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
    end else if (lock_write) begin
      locked <= fields[12];
    end
  end

  // SWAP TIMING
  // A swap accepted in frame n takes effect at max(n + 1, G + 32), which is
  // 31 - (n - G) frames of rejection before it, or none.
  assign since_now = swap_armed ? '0 : (since_swap == SWAP_SPACING) ? SWAP_SPACING : since_swap + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      page <= 1'b0;
      since_swap <= SWAP_SPACING;
      pending <= '0;
      swap_armed <= 1'b0;
    end else if (decided) begin
      page <= page ^ swap_armed;
      since_swap <= since_now;
      if (pending != '0) begin
        pending <= pending - 5'd1;
        swap_armed <= (pending == 5'd1);
      end else if (swap_request) begin
        pending <= SWAP_SPACING - since_now;
        swap_armed <= (since_now == SWAP_SPACING);
      end else begin
        pending <= '0;
        swap_armed <= 1'b0;
      end
    end
  end

  assign record_page = page;
  assign record_pending = pending;

  // OUTPUT TIMING
  // The record leaves once the state is settled, late enough that entry n
  // is still held when the egress reads it for output frame n. The
  // route-table write reaches the slices two cycles after the swap that
  // rides with the frame's last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[2:0], decided};
    end
  end

  assign record_valid = step[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cfg_valid[s] <= step[3] && route_write && (fields[5:4] == 2'(s));
      end
    end
  end

  assign cfg_mem = fields[7:6];
  assign cfg_addr = fields[11:8];
  assign cfg_data = fields[57:12];
  assign record_delay_remote = fields[7:4];
  assign record_delay_value = fields[21:12];
  // The mute mask is packet bits [27:12]. Its low ten bits are the delay
  // value's field, which the record carries already.
  assign record_mask_high = fields[27:22];

endmodule
