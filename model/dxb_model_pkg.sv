// Frame-level reference model of dxb and dxb_lr, the scoreboard of the testbench.
`timescale 1ns/1ps

package dxb_model_pkg;

  // BUILD CONSTANTS
  localparam int LANES = 2;           // lanes per slice in this build
  localparam int LATENCY = 40;        // last input beat to first output beat, in edges
  localparam int FIRST_BEAT_EDGE = 260;
  localparam int BIST_OUTPUT_EDGES = 2;    // from bist_en sampled to bist_done seen
  localparam int MIN_RESET_EDGES = 4;
  localparam int RESET_OUTPUT_EDGES = 3;   // edges with rst_n low at which the outputs are free
  localparam int SWAP_SPACING = 32;

  // DESIGN
  // The long-reach derivative dxb_lr is built with DXB_LR defined. Its delay
  // field is packet bits [21:12], and its delay memories hold 2,048 words, so
  // its memory test is eight times as long.
`ifdef DXB_LR
  localparam bit LONG_REACH = 1;
`else
  localparam bit LONG_REACH = 0;
`endif
  localparam int DELAY_BITS = LONG_REACH ? 10 : 8;
  localparam int MAX_DELAY = (1 << DELAY_BITS) - 1;
  localparam int HISTORY_DEPTH = 1 << DELAY_BITS;
  localparam int BIST_RUN_EDGES = LONG_REACH ? 20482 : 2562;   // edges with bist_en high that the test takes
  localparam int BIST_LIMIT = LONG_REACH ? 21000 : 3000;

  // OPCODES AND REJECT REASONS
  localparam int OP_NOP = 0;
  localparam int OP_ROUTE = 1;
  localparam int OP_DELAY = 2;
  localparam int OP_SWAP = 3;
  localparam int OP_MUTE = 4;
  localparam int OP_LOCK = 5;

  localparam int REASON_CHECK = 1;
  localparam int REASON_OPCODE = 2;
  localparam int REASON_MEMORY = 3;
  localparam int REASON_FINE_DELAY = 4;
  localparam int REASON_PENDING = 5;
  localparam int REASON_LOCKED = 6;

  typedef struct packed {
    logic [15:0] gain_q;
    logic [15:0] gain_i;
    logic [24:0] frequency;
    logic [4:0]  fine_delay;
    logic [1:0]  remote;
    logic [3:0]  carrier;
    logic        enable;
  } route_entry_t;

  // PACKET FUNCTIONS
  function automatic logic [5:0] packet_check(logic [63:0] packet);
    logic [5:0] check;
    check = {2'b00, packet[57:54]};
    for (int group = 0; group < 9; group++)
      check ^= packet[6*group +: 6];
    return check;
  endfunction

  function automatic logic [63:0] seal_packet(logic [57:0] body);
    logic [63:0] packet;
    packet = {6'd0, body};
    packet[63:58] = packet_check(packet);
    return packet;
  endfunction

  function automatic logic [63:0] route_packet(int slice, int memory, int word, logic [45:0] data);
    logic [57:0] body;
    body = '0;
    body[3:0] = 4'(OP_ROUTE);
    body[5:4] = 2'(slice);
    body[7:6] = 2'(memory);
    body[11:8] = 4'(word);
    body[57:12] = data;
    return seal_packet(body);
  endfunction

  // The filler goes to the ignored bits above the delay field
  function automatic logic [63:0] delay_packet(int remote, int delay, logic [37:0] filler = '0);
    logic [57:0] body;
    body = '0;
    body[3:0] = 4'(OP_DELAY);
    body[7:4] = 4'(remote);
    body[12 +: DELAY_BITS] = DELAY_BITS'(delay);
    body[57:12 + DELAY_BITS] = filler[45 - DELAY_BITS:0];
    return seal_packet(body);
  endfunction

  // The filler goes to the ignored bits [57:4]
  function automatic logic [63:0] swap_packet(logic [53:0] filler = '0);
    logic [57:0] body;
    body = {filler, 4'(OP_SWAP)};
    return seal_packet(body);
  endfunction

  // The filler goes to the ignored bits [11:4] and [57:28]
  function automatic logic [63:0] mute_packet(logic [15:0] mask, logic [37:0] filler = '0);
    logic [57:0] body;
    body = '0;
    body[3:0] = 4'(OP_MUTE);
    body[11:4] = filler[7:0];
    body[27:12] = mask;
    body[57:28] = filler[37:8];
    return seal_packet(body);
  endfunction

  // The filler goes to the ignored bits [11:4] and [57:13]
  function automatic logic [63:0] lock_packet(bit lock, logic [52:0] filler = '0);
    logic [57:0] body;
    body = '0;
    body[3:0] = 4'(OP_LOCK);
    body[11:4] = filler[7:0];
    body[12] = lock;
    body[57:13] = filler[52:8];
    return seal_packet(body);
  endfunction

  function automatic logic [137:0] table_word(route_entry_t entry0, route_entry_t entry1);
    return {entry1, entry0};
  endfunction

  function automatic logic [45:0] memory_part(logic [137:0] word, int memory);
    return word[46*memory +: 46];
  endfunction

  // QUARTER-WAVE TABLE
  function automatic int quarter_wave(int index);
    real angle;
    angle = 3.14159265358979323846 / 2.0 * (real'(index) + 0.5) / 256.0;
    return $rtoi(32767.0 * $sin(angle) + 0.5);
  endfunction

  // Beat k with the halves of muted remotes 2k and 2k + 1 set to zero
  function automatic logic [71:0] mute_beat(logic [71:0] beat, logic [15:0] mask, int k);
    logic [71:0] muted;
    muted = beat;
    if (mask[2*k])
      muted[31:0] = '0;
    if (mask[2*k + 1])
      muted[63:32] = '0;
    return muted;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // Two's complement of a 23-bit slot, read back as a signed value
  function automatic longint slot_value(logic [22:0] slot);
    return longint'(signed'(slot));
  endfunction

  class dxb_model;

    int lanes;
    int table_values[256];

    // INGRESS
    int beat_count;
    bit discarding;
    logic [71:0] frame_beats[8];

    // DECODER STATE
    int frame;                      // n, frames since reset
    bit active_page;                // page and delay copy in use
    int last_swap;                  // S
    bit swapped;                    // a swap took effect since reset
    bit pending;
    int pending_frame;              // F of the held swap
    logic [15:0] mute_mask;         // after every mute write accepted so far
    bit locked;                     // for the packets of the next frame on
    logic [7:0] framing_errors;
    logic [7:0] accepted_count;
    logic [7:0] rejected_count;

    // MEMORIES
    logic [45:0] route_table[4][3][32];
    logic [DELAY_BITS-1:0] remote_delay[2][16];
    logic [22:0] slot_i[16][32];
    logic [22:0] slot_q[16][32];
    logic [15:0] history_i[16][HISTORY_DEPTH];
    logic [15:0] history_q[16][HISTORY_DEPTH];

    // RESULTS OF THE LAST GOOD FRAME
    logic [71:0] out_beats[8];
    logic [63:0] last_packet;
    bit last_accepted;
    bit last_rejected;
    int last_reason;
    logic [15:0] frame_mask;        // mask that the output frame uses
    int routes_added;
    int drained_i[16];
    int drained_q[16];
    int composite_i[16];
    int composite_q[16];

    function new(int lane_count = LANES);
      lanes = lane_count;
      for (int index = 0; index < 256; index++)
        table_values[index] = quarter_wave(index);
      reset();
    endfunction

    function void reset();
      beat_count = 0;
      discarding = 0;
      foreach (frame_beats[k])
        frame_beats[k] = '0;
      frame = 0;
      active_page = 0;
      last_swap = 0;
      swapped = 0;
      pending = 0;
      pending_frame = 0;
      mute_mask = '0;
      locked = 0;
      framing_errors = '0;
      accepted_count = '0;
      rejected_count = '0;
      foreach (route_table[s, m, w])
        route_table[s][m][w] = '0;
      foreach (remote_delay[c, r])
        remote_delay[c][r] = '0;
      foreach (slot_i[r, k]) begin
        slot_i[r][k] = '0;
        slot_q[r][k] = '0;
      end
      foreach (history_i[r, k]) begin
        history_i[r][k] = '0;
        history_q[r][k] = '0;
      end
      foreach (out_beats[k])
        out_beats[k] = '0;
      last_packet = '0;
      last_accepted = 0;
      last_rejected = 0;
      last_reason = 0;
      frame_mask = '0;
      routes_added = 0;
      foreach (drained_i[r]) begin
        drained_i[r] = 0;
        drained_q[r] = 0;
        composite_i[r] = 0;
        composite_q[r] = 0;
      end
    endfunction

    // Takes one beat as the ingress counts it. Returns 1 when the beat
    // completes a good frame, whose output frame is then in out_beats.
    function bit beat(logic [71:0] data, bit last);
      if (discarding) begin
        if (last)
          discarding = 0;
        return 0;
      end

      frame_beats[beat_count] = data;
      if (beat_count == 7) begin
        beat_count = 0;
        if (last) begin
          process_frame();
          return 1;
        end
        framing_errors++;
        discarding = 1;
        return 0;
      end

      if (last) begin
        framing_errors++;
        beat_count = 0;
        return 0;
      end
      beat_count++;
      return 0;
    endfunction

    function route_entry_t entry(int slice, int page, int word, int index);
      logic [137:0] bits;
      int address;
      address = 16 * page + word;
      bits = {route_table[slice][2][address], route_table[slice][1][address], route_table[slice][0][address]};
      return route_entry_t'(bits[69*index +: 69]);
    endfunction

    function int route_remote(int slice, int lane, route_entry_t route);
      if (lanes == 2)
        return 4 * slice + 2 * lane + int'(route.remote[0]);
      return 4 * slice + int'(route.remote);
    endfunction

    function void phasor(logic [24:0] phase, output int cosine, output int sine);
      int quadrant;
      int index;
      quadrant = int'(phase[24:23]);
      index = int'(phase[22:15]);
      case (quadrant)
        0: begin cosine = table_values[255 - index]; sine = table_values[index]; end
        1: begin cosine = -table_values[index]; sine = table_values[255 - index]; end
        2: begin cosine = -table_values[255 - index]; sine = -table_values[index]; end
        default: begin cosine = table_values[index]; sine = -table_values[255 - index]; end
      endcase
    endfunction

    function void product(route_entry_t route, logic [24:0] phase, logic [15:0] carrier_i,
                          logic [15:0] carrier_q, output longint product_i, output longint product_q);
      int cosine;
      int sine;
      longint x_i;
      longint x_q;
      longint mix_i;
      longint mix_q;
      longint gain_i;
      longint gain_q;
      phasor(phase, cosine, sine);
      x_i = longint'(signed'(carrier_i));
      x_q = longint'(signed'(carrier_q));
      mix_i = (x_i * cosine - x_q * sine) >>> 15;
      mix_q = (x_i * sine + x_q * cosine) >>> 15;
      gain_i = longint'(signed'(route.gain_i));
      gain_q = longint'(signed'(route.gain_q));
      product_i = (mix_i * gain_i - mix_q * gain_q + 64'sd8192) >>> 14;
      product_q = (mix_i * gain_q + mix_q * gain_i + 64'sd8192) >>> 14;
    endfunction

    function void add_route(int slice, int lane, route_entry_t route);
      longint product_i;
      longint product_q;
      longint elapsed;
      logic [24:0] phase;
      logic [15:0] carrier_i;
      logic [15:0] carrier_q;
      int remote;
      int slot;
      if (!route.enable)
        return;
      elapsed = longint'(frame) - longint'(last_swap);
      phase = 25'(elapsed * longint'(route.frequency));
      carrier_i = frame_beats[route.carrier[3:1]][32 * int'(route.carrier[0]) +: 16];
      carrier_q = frame_beats[route.carrier[3:1]][32 * int'(route.carrier[0]) + 16 +: 16];
      product(route, phase, carrier_i, carrier_q, product_i, product_q);
      remote = route_remote(slice, lane, route);
      slot = (frame + int'(route.fine_delay)) % 32;
      slot_i[remote][slot] = slot_i[remote][slot] + 23'(product_i);
      slot_q[remote][slot] = slot_q[remote][slot] + 23'(product_q);
      routes_added++;
    endfunction

    // Route r of lane l in the active page, as the LANES mapping gives it
    function route_entry_t route_of(int slice, int lane, int route);
      if (lanes == 2)
        return entry(slice, int'(active_page), route, lane);
      return entry(slice, int'(active_page), route / 2, route % 2);
    endfunction

    function int reject_reason(logic [63:0] packet);
      int opcode;
      int memory;
      opcode = int'(packet[3:0]);
      memory = int'(packet[7:6]);
      if (packet_check(packet) != packet[63:58])
        return REASON_CHECK;
      if (opcode > OP_LOCK)
        return REASON_OPCODE;
      if (pending)
        return REASON_PENDING;
      if (opcode == OP_ROUTE && memory == 3)
        return REASON_MEMORY;
      if (opcode == OP_ROUTE && memory == 0 && packet[12 + 11:12 + 7] > 5'd24)
        return REASON_FINE_DELAY;
      if (opcode == OP_ROUTE && memory == 1 && packet[12 + 34:12 + 30] > 5'd24)
        return REASON_FINE_DELAY;
      if (locked && opcode >= OP_ROUTE && opcode <= OP_SWAP)
        return REASON_LOCKED;
      return 0;
    endfunction

    function void apply_packet(logic [63:0] packet);
      int opcode;
      int shadow;
      opcode = int'(packet[3:0]);
      shadow = int'(!active_page);
      case (opcode)
        OP_ROUTE: route_table[packet[5:4]][packet[7:6]][16 * shadow + int'(packet[11:8])] = packet[57:12];
        OP_DELAY: remote_delay[shadow][packet[7:4]] = packet[12 +: DELAY_BITS];
        OP_SWAP: begin
          pending = 1;
          pending_frame = frame + 1;
          if (swapped && last_swap + SWAP_SPACING > pending_frame)
            pending_frame = last_swap + SWAP_SPACING;
        end
        OP_MUTE: mute_mask = packet[27:12];
        OP_LOCK: locked = packet[12];
        default: ;
      endcase
    endfunction

    function void process_frame();
      logic [63:0] packet;
      int reason;
      bit accepted;
      bit rejected;
      bit pending_next;
      int remaining;
      logic [15:0] mask;

      // Swap taking effect
      if (pending && pending_frame == frame) begin
        active_page = !active_page;
        last_swap = frame;
        swapped = 1;
        pending = 0;
      end

      // Mask of this output frame, taken before its own packet
      mask = mute_mask;

      // Packet
      for (int k = 0; k < 8; k++)
        packet[8*k +: 8] = frame_beats[k][71:64];
      // Each flag is set once, after the calls. The simulator dropped a
      // member written before a method call in the same branch.
      reason = 0;
      if (packet[3:0] != 4'(OP_NOP))
        reason = reject_reason(packet);
      accepted = packet[3:0] != 4'(OP_NOP) && reason == 0;
      rejected = reason != 0;
      if (accepted)
        apply_packet(packet);
      last_packet = packet;
      last_reason = reason;
      last_accepted = accepted;
      last_rejected = rejected;
      if (accepted)
        accepted_count++;
      if (rejected)
        rejected_count++;
      pending_next = pending && pending_frame > frame + 1;
      remaining = pending_next ? pending_frame - frame - 1 : 0;

      // Routes
      routes_added = 0;
      for (int slice = 0; slice < 4; slice++)
        for (int lane = 0; lane < lanes; lane++)
          for (int route = 0; route < 7; route++)
            add_route(slice, lane, route_of(slice, lane, route));

      // Drain, saturation and delay
      for (int remote = 0; remote < 16; remote++) begin
        int slot;
        int delay;
        slot = frame % 32;
        drained_i[remote] = saturate16(slot_value(slot_i[remote][slot]));
        drained_q[remote] = saturate16(slot_value(slot_q[remote][slot]));
        slot_i[remote][slot] = '0;
        slot_q[remote][slot] = '0;
        history_i[remote][frame % HISTORY_DEPTH] = 16'(drained_i[remote]);
        history_q[remote][frame % HISTORY_DEPTH] = 16'(drained_q[remote]);
        // dxb_lr's frame counter stops at 1023, which gives the same rule
        delay = int'(remote_delay[int'(active_page)][remote]);
        if (frame - delay < 0) begin
          composite_i[remote] = 0;
          composite_q[remote] = 0;
        end
        else begin
          composite_i[remote] = int'(signed'(history_i[remote][(frame - delay) % HISTORY_DEPTH]));
          composite_q[remote] = int'(signed'(history_q[remote][(frame - delay) % HISTORY_DEPTH]));
        end
      end

      // Output frame
      for (int k = 0; k < 8; k++) begin
        out_beats[k][15:0] = 16'(composite_i[2*k]);
        out_beats[k][31:16] = 16'(composite_q[2*k]);
        out_beats[k][47:32] = 16'(composite_i[2*k + 1]);
        out_beats[k][63:48] = 16'(composite_q[2*k + 1]);
      end
      out_beats[0][71:64] = 8'(frame);
      out_beats[1][71:64] = {4'(reason), rejected, accepted, pending_next, active_page};
      out_beats[2][71:64] = accepted_count;
      out_beats[3][71:64] = rejected_count;
      out_beats[4][71:64] = framing_errors;
      out_beats[5][71:64] = 8'(remaining);
      out_beats[6][71:64] = mask[7:0];
      out_beats[7][71:64] = mask[15:8];
      for (int k = 0; k < 8; k++)
        out_beats[k] = mute_beat(out_beats[k], mask, k);
      frame_mask = mask;

      frame++;
    endfunction

  endclass

endpackage
