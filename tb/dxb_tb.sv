`timescale 1ns/1ps

// Delays follow +period_ns, so they are unknown when the bench is built
/* verilator lint_off ZERODLY */

interface dxb_pins;
  logic        rst_n;
  logic        s_axis_car_tvalid;
  logic [71:0] s_axis_car_tdata;
  logic        s_axis_car_tlast;
  logic        scan_clk;
  logic        test_mode;
  logic        bist_en;
  logic        scan_en;
  logic [19:0] scan_in;
endinterface

module dxb_tb;
  import dxb_model_pkg::*;

  // The bench drives the inputs through an interface, since the simulator
  // does not always wake logic on a module variable written from a class.
  // Outputs stay plain variables: an output on an interface did not settle.
  logic        clk_core;
  logic        m_axis_cmp_tvalid;
  logic [71:0] m_axis_cmp_tdata;
  logic        m_axis_cmp_tlast;
  logic [19:0] scan_out;
  logic        bist_done;
  logic        bist_fail;
  dxb_pins     pins ();
  real         period_ns;
  bit          reset_drop;

  // The module drops rst_n for the bench. Dropped from the class, it reached
  // an asynchronous set behind a gate one edge late in the simulator.
  always @(posedge clk_core)
    if (reset_drop) begin
      #(0.1 * period_ns);
      pins.rst_n = 0;
      pins.bist_en = 0;
      reset_drop = 0;
    end

  // The scan clock runs at 100 MHz for the pulses that the bench asks for.
  // scan_en and scan_in change only while it is low.
  localparam real SCAN_PERIOD_NS = 10.0;
  int          scan_pulses;
  logic [63:0] scan_bits;

  always @(posedge clk_core)
    if (scan_pulses > 0) begin
      pins.scan_en = 1;
      repeat (scan_pulses) begin
        pins.scan_in = scan_bits[19:0];
        scan_bits = {scan_bits[50:0], scan_bits[63:51]};
        #(SCAN_PERIOD_NS / 2.0);
        pins.scan_clk = 1;
        #(SCAN_PERIOD_NS / 2.0);
        pins.scan_clk = 0;
      end
      pins.scan_en = 0;
      pins.scan_in = '0;
      scan_pulses = 0;
    end

  // dxb_lr has the ports of dxb
`ifdef DXB_LR
  dxb_lr dut (
`else
  dxb dut (
`endif
    .clk_core          (clk_core),
    .rst_n             (pins.rst_n),
    .s_axis_car_tvalid (pins.s_axis_car_tvalid),
    .s_axis_car_tdata  (pins.s_axis_car_tdata),
    .s_axis_car_tlast  (pins.s_axis_car_tlast),
    .m_axis_cmp_tvalid (m_axis_cmp_tvalid),
    .m_axis_cmp_tdata  (m_axis_cmp_tdata),
    .m_axis_cmp_tlast  (m_axis_cmp_tlast),
    .scan_clk          (pins.scan_clk),
    .test_mode         (pins.test_mode),
    .bist_en           (pins.bist_en),
    .scan_en           (pins.scan_en),
    .scan_in           (pins.scan_in),
    .scan_out          (scan_out),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  class expected_frame;
    int          number;
    longint      last_edge;
    logic [71:0] beats[8];
  endclass

  // CARRIER STYLES
  localparam int CARRIER_RANDOM = 0;
  localparam int CARRIER_SMALL = 1;
  localparam int CARRIER_FULL = 2;
  localparam int CARRIER_FIXED = 3;

  localparam int ERROR_LIMIT = 12;
  localparam longint FIRST_BEAT_OFFSET = 64'(FIRST_BEAT_EDGE) - 1;   // edge 260 counted from edge 1
  localparam int ACCEPT = -1;

  // A break of a memory test with a fault armed falls on the read of word 4
  // in the slices' first read-write element, before the faulty word, and in
  // the first element of the delay memories
  localparam int FAULT_BREAK_EDGE = 41;

  class dxb_bench;

    virtual dxb_pins ports;

    // RUN STATE
    string          test_name;
    int             seed;
    logic [63:0]    random_state;
    dxb_model       model;
    expected_frame  expected[$];
    longint         edge_number;         // edge at which the inputs now driven are sampled
    longint         release_edge;        // edge 1 of the last reset
    longint         bist_start_edge;
    longint         bist_done_edge;
    int             bist_high[BIST_OUTPUT_EDGES + 1];   // edges in a row with bist_en high, now and before
    bit             bist_since_reset;
    bit             memory_fault;        // a planted fault was armed since the last reset
    bit             frozen;              // test_mode raised since the last reset
    bit             scanned;             // scan shift since the last reset
    logic [75:0]    held_outputs;
    bit             in_reset;
    bit             checking;
    int             low_edges;
    int             errors;
    string          first_error;
    int             frames_sent;
    int             frames_checked;
    int             max_idle_run;
    int             watchdog_cycles;
    bit             verbose;

    // STIMULUS SETTINGS
    int             gap_inside_percent;
    int             gap_between_percent;
    int             gap_limit;
    int             carrier_style;
    int             carrier_style_mix;
    logic [31:0]    fixed_carrier;
    route_entry_t   plan[4][16][2];
    int             delay_plan[16];

    // LEVEL OF ONE REMOTE
    int             level_remote;
    int             level_peak;

    // VIRUS FIGURES
    bit             counting_routes;
    longint         route_samples;
    longint         counted_frames;

    // RANDOM NUMBERS

    // Own generator so that every simulator gives the same stimulus for a seed.
    // Random calls stay out of the arms of ?: and out of argument lists that
    // hold another one, because the order is free and Verilator evaluated
    // both arms.
    function logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [71:0] random_beat();
      logic [71:0] beat;
      beat[63:0] = random64();
      beat[71:64] = 8'(random64());
      return beat;
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= ERROR_LIMIT)
        $display("ERROR edge %0d: %s", edge_number, message);
    endfunction

    task finish_run();
      if (errors == 0 && frames_checked == 0)
        fail("no output frame was checked");
      $display("frames sent %0d, output frames checked %0d, longest idle run %0d cycles",
               frames_sent, frames_checked, max_idle_run);
      $display("FIGURE cycles %0d", edge_number);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    endtask

    // OUTPUT CHECKS
    function string field_name(int beat, int field);
      int remote;
      remote = 2 * beat + field / 2;
      if (field == 4)
        return $sformatf("status byte %0d", beat);
      return $sformatf("remote %0d %s", remote, (field % 2 == 0) ? "I" : "Q");
    endfunction

    function logic [15:0] field_bits(logic [71:0] beat, int field);
      if (field == 4)
        return {8'd0, beat[71:64]};
      return beat[16*field +: 16];
    endfunction

    function void compare_beat(expected_frame frame, int beat);
      for (int field = 0; field < 5; field++)
        if (field_bits(m_axis_cmp_tdata, field) !== field_bits(frame.beats[beat], field))
          fail($sformatf("frame %0d (last beat at edge %0d) beat %0d %s: expected %h, observed %h",
                         frame.number, frame.last_edge, beat, field_name(beat, field),
                         field_bits(frame.beats[beat], field), field_bits(m_axis_cmp_tdata, field)));
      if (m_axis_cmp_tlast !== (beat == 7))
        fail($sformatf("frame %0d beat %0d: tlast %b", frame.number, beat, m_axis_cmp_tlast));
    endfunction

    function logic [75:0] output_bits();
      return {m_axis_cmp_tvalid, m_axis_cmp_tlast, m_axis_cmp_tdata, bist_done, bist_fail};
    endfunction

    function void check_outputs();
      bit want_done;
      bit want_fail;
      if (!checking)
        return;

      // The reset reaches the output registers through the synchronizer and
      // the registered tree, so the outputs are free for the first three edges
      // with rst_n low
      if (in_reset && low_edges <= RESET_OUTPUT_EDGES)
        return;

      // A scan shift leaves every register as the chains leave it, so
      // nothing is judged until the reset that must follow
      if (scanned)
        return;

      if (frozen) begin
        if (output_bits() !== held_outputs)
          fail($sformatf("outputs %h changed while test_mode stopped the clock, held %h", output_bits(), held_outputs));
        return;
      end

      if (expected.size() > 0 && expected[0].last_edge + longint'(LATENCY) <= edge_number) begin
        expected_frame frame;
        int beat;
        frame = expected[0];
        beat = int'(edge_number - frame.last_edge - longint'(LATENCY));
        if (m_axis_cmp_tvalid !== 1'b1)
          fail($sformatf("frame %0d (last beat at edge %0d): beat %0d missing at edge %0d, L = %0d",
                         frame.number, frame.last_edge, beat, edge_number, LATENCY));
        else
          compare_beat(frame, beat);
        if (beat == 7) begin
          void'(expected.pop_front());
          frames_checked++;
        end
      end
      else if (m_axis_cmp_tvalid !== 1'b0 || m_axis_cmp_tdata !== '0 || m_axis_cmp_tlast !== 1'b0)
        fail($sformatf("output beat where none is due: tvalid %b tlast %b tdata %h",
                       m_axis_cmp_tvalid, m_axis_cmp_tlast, m_axis_cmp_tdata));

      // bist_done is seen two edges after bist_en, and only once bist_en has
      // been high for the whole test, so it also falls two edges after bist_en
      want_done = bist_high[BIST_OUTPUT_EDGES] >= BIST_RUN_EDGES;
      if (bist_done !== want_done)
        fail($sformatf("bist_done %b, expected %b, at cycle %0d of the memory test (bist_en high at %0d edges in a row two edges before)",
                       bist_done, want_done, edge_number - bist_start_edge, bist_high[BIST_OUTPUT_EDGES]));
      // A fault stays recorded until the next reset, and bist_fail shows it
      // whenever bist_done is high
      want_fail = memory_fault && want_done;
      if (bist_fail !== want_fail)
        fail($sformatf("bist_fail %b, expected %b, with bist_done %b", bist_fail, want_fail, bist_done));
      if (want_done && bist_done_edge < 0) begin
        bist_done_edge = edge_number;
        $display("bist_done at cycle %0d of the memory test", edge_number - bist_start_edge);
      end
    endfunction

    // CYCLE
    function bit beat_taken();
      return ports.rst_n === 1'b1 && !in_reset && ports.bist_en === 1'b0 && edge_number >= release_edge + FIRST_BEAT_OFFSET;
    endfunction

    task step(bit valid, logic [71:0] data, bit last);
      if (ports.rst_n === 1'b0) begin
        if (!in_reset) begin
          in_reset = 1;
          low_edges = 0;
          model.reset();
          expected.delete();
        end
        low_edges++;
        if (low_edges > MIN_RESET_EDGES)
          checking = 1;
      end

      for (int k = BIST_OUTPUT_EDGES; k > 0; k--)
        bist_high[k] = bist_high[k - 1];
      if (ports.rst_n !== 1'b1) begin
        bist_high[0] = 0;
        bist_since_reset = 0;
        memory_fault = 0;
        frozen = 0;
        scanned = 0;
      end
      else if (ports.bist_en === 1'b1) begin
        bist_high[0]++;
        bist_since_reset = 1;
      end
      else
        bist_high[0] = 0;
      if (bist_high[0] == 1) begin
        bist_start_edge = edge_number;
        bist_done_edge = -1;
      end
      check_outputs();

      // The memory test overwrites the tables, so no beat may follow it before a reset
      if (valid && bist_since_reset && ports.bist_en !== 1'b1)
        fail("a beat is sent after the memory test without a reset");
      if (valid && (frozen || scanned))
        fail("a beat is sent after test_mode without a reset");

      ports.s_axis_car_tvalid = valid;
      // Junk on the data lines while tvalid is low
      if (valid) begin
        ports.s_axis_car_tdata = data;
        ports.s_axis_car_tlast = last;
      end
      else begin
        ports.s_axis_car_tdata = random_beat();
        ports.s_axis_car_tlast = chance(50);
      end
      if (valid && beat_taken() && model.beat(data, last)) begin
        expected_frame frame;
        frame = new();
        frame.number = model.frame - 1;
        frame.last_edge = edge_number;
        frame.beats = model.out_beats;
        expected.push_back(frame);
        if (verbose)
          $display("frame %0d last beat at edge %0d packet %h %s page %0d pending %0d",
                   frame.number, edge_number, model.last_packet, outcome_name(model_outcome()),
                   model.active_page, model.pending);
        if (counting_routes) begin
          route_samples += longint'(model.routes_added);
          counted_frames++;
        end
        if (level_remote >= 0) begin
          if (model.composite_i[level_remote] > level_peak)
            level_peak = model.composite_i[level_remote];
          if (-model.composite_i[level_remote] > level_peak)
            level_peak = -model.composite_i[level_remote];
        end
      end

      @(negedge clk_core);
      edge_number++;
      if (errors >= ERROR_LIMIT)
        finish_run();
    endtask

    // Beats that must be ignored, valid and with tlast at the given rates
    task step_random(int valid_percent, int last_percent);
      bit valid;
      logic [71:0] data;
      bit last;
      valid = chance(valid_percent);
      data = random_beat();
      last = chance(last_percent);
      step(valid, data, last);
    endtask

    task idle(int cycles);
      if (cycles > max_idle_run)
        max_idle_run = cycles;
      repeat (cycles)
        step(0, '0, 0);
    endtask

    task random_gap(int percent);
      if (gap_limit > 0 && chance(percent))
        idle(random_range(1, gap_limit));
    endtask

    // CARRIERS
    function logic [15:0] carrier_sample(int style);
      case (style)
        CARRIER_SMALL: return 16'(random_range(-4096, 4095));
        CARRIER_FULL: return chance(50) ? 16'h7fff : 16'h8000;
        default: return 16'(random64());
      endcase
    endfunction

    function logic [63:0] carrier_beat();
      logic [63:0] pair;
      int style;
      if (carrier_style == CARRIER_FIXED)
        return {fixed_carrier, fixed_carrier};
      style = carrier_style;
      for (int half = 0; half < 4; half++)
        pair[16*half +: 16] = carrier_sample(style);
      return pair;
    endfunction

    // FRAMES

    // Sends eight beats with the packet's bytes and tlast on the position given
    // (8 for none), with the run's gaps inside the frame.
    task send_beats(logic [63:0] packet, int beats, int last_position);
      for (int k = 0; k < beats; k++) begin
        if (k > 0)
          random_gap(gap_inside_percent);
        step(1, {packet[8*(k % 8) +: 8], carrier_beat()}, k == last_position);
      end
    endtask

    task send_frame(logic [63:0] packet);
      if (carrier_style_mix != 0)
        carrier_style = random_below(3);
      send_beats(packet, 8, 7);
      frames_sent++;
      random_gap(gap_between_percent);
    endtask

    function logic [63:0] filler_packet();
      logic [63:0] packet;
      packet = random64();
      packet[3:0] = 4'(OP_NOP);
      return packet;
    endfunction

    task send_filler(int frames);
      repeat (frames)
        send_frame(filler_packet());
    endtask

    function string outcome_name(int reason);
      if (reason == ACCEPT)
        return "accepted";
      if (reason == 0)
        return "ignored";
      return $sformatf("rejected with reason %0d", reason);
    endfunction

    function int model_outcome();
      if (model.last_accepted)
        return ACCEPT;
      return model.last_reason;
    endfunction

    // Sends a packet whose fate the test states, and checks that the model
    // agrees, so that each directed case is known to reach its rule.
    task send_expect(logic [63:0] packet, int outcome, string what);
      send_frame(packet);
      if (model_outcome() != outcome)
        fail($sformatf("%s: the model gives %s, the test intends %s", what,
                       outcome_name(model_outcome()), outcome_name(outcome)));
    endtask

    // RESET AND CLEAR

    // Pulls rst_n low a tenth of a period after the coming edge, so that the
    // edge after it is the first with rst_n low
    task drop_reset_after_edge();
      reset_drop = 1;
    endtask

    // Holds rst_n low for the given number of edges and releases it before
    // the edge that follows, which becomes edge 1
    task hold_reset(int edges, bit traffic);
      repeat (edges)
        step_random(traffic ? 70 : 0, 15);
      if (low_edges != edges)
        fail($sformatf("reset held %0d edges, meant %0d", low_edges, edges));
      ports.rst_n = 1;
      in_reset = 0;
      release_edge = edge_number;
      $display("rst_n low at edges %0d to %0d, edge 1 of the clear is edge %0d",
               release_edge - longint'(edges), release_edge - 1, release_edge);
    endtask

    task pulse_reset(int edges, bit traffic);
      drop_reset_after_edge();
      step_random(traffic ? 100 : 0, 15);
      hold_reset(edges, traffic);
    endtask

    // Runs edges 1 to 259 after a release, with beats that must all be ignored,
    // the last one at edge 259.
    task run_clear(bit traffic);
      while (edge_number < release_edge + FIRST_BEAT_OFFSET - 1)
        step_random(traffic ? 60 : 0, 15);
      step_random(100, 0);
      if (edge_number != release_edge + FIRST_BEAT_OFFSET)
        fail("clear sequence count is off");
    endtask

    task power_up();
      ports.rst_n = 0;
      checking = 0;
      repeat (8)
        step(0, '0, 0);
      ports.rst_n = 1;
      in_reset = 0;
      release_edge = edge_number;
      run_clear(1);
    endtask

    // ROUTE PLANS
    function bit position_used(int word, int index);
      if (LANES == 2)
        return word < 7;
      return word < 3 || (word == 3 && index == 0);
    endfunction

    function void route_position(int lane, int route, output int word, output int index);
      if (LANES == 2) begin
        word = route;
        index = lane;
      end
      else begin
        word = route / 2;
        index = route % 2;
      end
    endfunction

    function route_entry_t make_route(bit enable, int carrier, int remote, int fine_delay,
                                                int frequency, int gain_i, int gain_q);
      route_entry_t route;
      route.enable = enable;
      route.carrier = 4'(carrier);
      route.remote = 2'(remote);
      route.fine_delay = 5'(fine_delay);
      route.frequency = 25'(frequency);
      route.gain_i = 16'(gain_i);
      route.gain_q = 16'(gain_q);
      return route;
    endfunction

    function int random_gain();
      int pick;
      pick = random_below(10);
      if (pick < 4)
        return random_range(-16384, 16384);
      if (pick < 6)
        return random_range(-2048, 2048);
      if (pick < 7)
        return chance(50) ? 16384 : -16384;
      return int'(signed'(16'(random64())));
    endfunction

    function int random_frequency();
      int pick;
      pick = random_below(10);
      if (pick < 2)
        return 0;
      if (pick < 3)
        return 1 << 24;
      if (pick < 5)
        return random_below(1 << 14);
      return int'(random64() % (64'd1 << 25));
    endfunction

    function int random_fine_delay();
      int pick;
      pick = random_below(10);
      if (pick < 2)
        return 0;
      if (pick < 3)
        return 24;
      return random_range(0, 24);
    endfunction

    function int random_delay();
      if (chance(12))
        return MAX_DELAY;
      return random_range(0, 40);
    endfunction

    function route_entry_t random_route_to(bit enable, int carrier, int remote, int fine_delay);
      int frequency;
      int gain_i;
      int gain_q;
      frequency = random_frequency();
      gain_i = random_gain();
      gain_q = random_gain();
      return make_route(enable, carrier, remote, fine_delay, frequency, gain_i, gain_q);
    endfunction

    function route_entry_t random_route();
      bit enable;
      int carrier;
      int remote;
      enable = chance(85);
      carrier = random_below(16);
      remote = random_below(4);
      return random_route_to(enable, carrier, remote, random_fine_delay());
    endfunction

    function void plan_silent();
      foreach (plan[s, w, e])
        plan[s][w][e] = '0;
    endfunction

    function void plan_random();
      foreach (plan[s, w, e])
        plan[s][w][e] = random_route();
      foreach (delay_plan[r])
        delay_plan[r] = random_delay();
    endfunction

    // OUTBOX

    // Packets wait here and go one a frame. A write held back by a pending
    // swap is sent again later.
    logic [63:0] outbox[$];

    task queue_word(int slice, int word);
      logic [137:0] bits;
      bits = table_word(plan[slice][word][0], plan[slice][word][1]);
      for (int memory = 0; memory < 3; memory++)
        outbox.push_back(route_packet(slice, memory, word, memory_part(bits, memory)));
    endtask

    task queue_page();
      for (int slice = 0; slice < 4; slice++)
        for (int word = 0; word < 16; word++)
          if (position_used(word, 0))
            queue_word(slice, word);
    endtask

    task queue_delays();
      for (int remote = 0; remote < 16; remote++)
        outbox.push_back(delay_packet(remote, delay_plan[remote], 38'(random64())));
    endtask

    function void shuffle_outbox();
      for (int k = outbox.size() - 1; k > 0; k--) begin
        int other;
        logic [63:0] held;
        other = random_below(k + 1);
        held = outbox[k];
        outbox[k] = outbox[other];
        outbox[other] = held;
      end
    endfunction

    task send_outbox(int noise_percent);
      while (outbox.size() > 0) begin
        logic [63:0] packet;
        if (chance(noise_percent)) begin
          send_noise();
          continue;
        end
        packet = outbox.pop_front();
        send_frame(packet);
        if (model.last_reason == REASON_PENDING)
          outbox.push_back(packet);
        else if (model.last_reason == REASON_LOCKED) begin
          send_unlock();
          outbox.push_back(packet);
        end
        else if (!model.last_accepted)
          fail($sformatf("configuration packet %h rejected with reason %0d", packet, model.last_reason));
      end
    endtask

    // Requests a swap, repeating the request while an earlier one is pending,
    // and sends filler frames until it takes effect.
    task swap_and_wait(int noise_percent);
      int limit;
      int reason;
      limit = 0;
      do begin
        send_frame(swap_packet());
        limit++;
        reason = model.last_reason;
        if (reason == REASON_LOCKED)
          send_unlock();
      end while ((reason == REASON_PENDING || reason == REASON_LOCKED) && limit < 40);
      if (reason != 0)
        fail($sformatf("swap request rejected with reason %0d", reason));
      while (model.pending) begin
        if (chance(noise_percent))
          send_noise();
        else
          send_filler(1);
      end
    endtask

    // LOCK
    task send_unlock();
      logic [63:0] packet;
      packet = lock_packet(0, 53'(random64()));
      send_expect(packet, ACCEPT, "unlock write after a packet rejected with reason 6");
    endtask

    task queue_random_lock();
      bit lock;
      logic [52:0] filler;
      lock = chance(70);
      filler = 53'(random64());
      outbox.push_back(lock_packet(lock, filler));
    endtask

    // NOISE PACKETS
    task send_noise();
      logic [63:0] packet;
      int pick;
      packet = random64();
      pick = random_below(6);
      case (pick)
        0: packet[3:0] = 4'(OP_NOP);
        1: packet = seal_packet({packet[57:4], 4'(random_range(6, 15))});
        2: begin
          int flipped;
          flipped = 58 + random_below(6);
          packet = seal_packet(packet[57:0]);
          packet[flipped] ^= 1'b1;
        end
        3: begin
          packet = seal_packet({packet[57:8], 2'd3, packet[5:4], 4'(OP_ROUTE)});
        end
        4: begin
          int flipped;
          flipped = 58 + random_below(6);
          packet = lock_packet(packet[12], packet[52:0]);
          packet[flipped] ^= 1'b1;
        end
        default: begin
          packet[3:0] = 4'(OP_ROUTE);
          packet[12 + 11:12 + 7] = 5'(random_range(25, 31));
          packet[7:6] = 2'd0;
          packet = seal_packet(packet[57:0]);
        end
      endcase
      send_frame(packet);
      if (model.last_accepted)
        fail($sformatf("noise packet %h accepted", packet));
    endtask

    // SELF TEST OF THE MODEL

    // Hand-worked values, so that a model fault shows before any traffic.
    task model_self_test();
      dxb_model probe;
      int table_sum;
      longint product_i;
      longint product_q;
      route_entry_t route;
      probe = new();
      table_sum = 0;
      foreach (probe.table_values[index])
        table_sum += probe.table_values[index];
      if (probe.table_values[0] != 101 || probe.table_values[1] != 302 || probe.table_values[127] != 23099 ||
          probe.table_values[128] != 23241 || probe.table_values[254] != 32766 ||
          probe.table_values[255] != 32767 || table_sum != 5340196)
        fail("model quarter-wave table differs from the hand values");

      if (packet_check(64'h0) != 6'h00 || packet_check(64'h3f) != 6'h3f ||
          packet_check(64'h0040_0000_0000_0000) != 6'h01 || packet_check(64'h0020_0000_0000_0000) != 6'h20 ||
          packet_check(64'hfc00_0000_0000_0000) != 6'h00 || packet_check(64'h0000_0000_0000_0fff) != 6'h00)
        fail("model packet check differs from the hand values");

      // Full scale, unity gain, phase 0: cos T[255] = 32767, sin T[0] = 101
      route = make_route(1, 0, 0, 0, 0, 16384, 0);
      probe.product(route, 25'd0, 16'h7fff, 16'h8000, product_i, product_q);
      if (product_i != 32867 || product_q != -32667)
        fail($sformatf("model product %0d %0d, hand values 32867 -32667", product_i, product_q));

      // Quadrant 1, index 0: cos -T[0], sin T[255]
      probe.product(route, 25'h0800000, 16'h4000, 16'h0000, product_i, product_q);
      if (product_i != -51 || product_q != 16383)
        fail($sformatf("model quadrant 1 product %0d %0d, hand values -51 16383", product_i, product_q));

      // Largest gain on the largest mixer output
      route = make_route(1, 0, 0, 0, 0, 32767, 32767);
      probe.product(route, 25'd0, 16'h7fff, 16'h8000, product_i, product_q);
      if (product_i != 131064 || product_q != 400)
        fail($sformatf("model product at maximum gain %0d %0d, hand values 131064 400", product_i, product_q));

      // Reject order
      probe.pending = 1;
      if (probe.reject_reason(route_packet(0, 3, 0, '0)) != REASON_PENDING ||
          probe.reject_reason(seal_packet(58'h6)) != REASON_OPCODE)
        fail("model reject order differs from the interface");
      probe.pending = 0;
      if (probe.reject_reason(route_packet(0, 0, 0, 46'd25 << 7)) != REASON_FINE_DELAY ||
          probe.reject_reason(route_packet(0, 1, 0, 46'd25 << 30)) != REASON_FINE_DELAY ||
          probe.reject_reason(route_packet(0, 0, 0, 46'd24 << 7)) != 0 ||
          probe.reject_reason(route_packet(0, 2, 0, '1)) != 0 ||
          probe.reject_reason(route_packet(0, 3, 0, 46'd31 << 7)) != REASON_MEMORY)
        fail("model fine delay or memory rule differs from the interface");

      // Saturation of a 23-bit sum
      if (saturate16(slot_value(23'h3fffff)) != 32767 || saturate16(slot_value(23'h400000)) != -32768 ||
          saturate16(slot_value(23'h7f8000)) != -32768 || saturate16(slot_value(23'h007fff)) != 32767)
        fail("model saturation differs from the hand values");

      // Mute write in the reject order
      probe.pending = 1;
      if (probe.reject_reason(mute_packet(16'h0001)) != REASON_PENDING ||
          probe.reject_reason(seal_packet(58'h4)) != REASON_PENDING)
        fail("model rejects a mute write while a swap is pending with another reason");
      probe.pending = 0;
      if (probe.reject_reason(mute_packet(16'hffff, '1)) != 0 || probe.reject_reason(seal_packet(58'h4)) != 0 ||
          probe.reject_reason(mute_packet(16'h0001) ^ 64'h1) != REASON_CHECK ||
          probe.reject_reason(mute_packet(16'h0001) ^ 64'h2 ^ (64'h1 << 59)) != REASON_OPCODE)
        fail("model reject order for opcodes 4 and 6 differs from the interface");

      // Lock write in the reject order, and reason 6 last
      probe.pending = 1;
      if (probe.reject_reason(lock_packet(1)) != REASON_PENDING || probe.reject_reason(lock_packet(0, '1)) != REASON_PENDING)
        fail("model rejects a lock write while a swap is pending with another reason");
      probe.pending = 0;
      if (probe.reject_reason(lock_packet(1, '1)) != 0 || probe.reject_reason(seal_packet(58'h5)) != 0 ||
          probe.reject_reason(lock_packet(1) ^ (64'h1 << 63)) != REASON_CHECK)
        fail("model lock write outcome differs from the interface");
      probe.locked = 1;
      if (probe.reject_reason(route_packet(0, 0, 0, '0)) != REASON_LOCKED ||
          probe.reject_reason(delay_packet(0, 0)) != REASON_LOCKED ||
          probe.reject_reason(swap_packet()) != REASON_LOCKED ||
          probe.reject_reason(mute_packet(16'hffff)) != 0 || probe.reject_reason(lock_packet(0)) != 0 ||
          probe.reject_reason(lock_packet(1)) != 0 ||
          probe.reject_reason(route_packet(0, 3, 0, '0)) != REASON_MEMORY ||
          probe.reject_reason(route_packet(0, 1, 0, 46'd25 << 30)) != REASON_FINE_DELAY ||
          probe.reject_reason(seal_packet(58'h6)) != REASON_OPCODE ||
          probe.reject_reason(swap_packet() ^ (64'h1 << 60)) != REASON_CHECK)
        fail("model reject order while locked differs from the interface");
      probe.locked = 0;

      // Muted halves of beat 1: remote 3 alone, then remotes 2 and 3
      if (mute_beat(72'hab_1111_2222_3333_4444, 16'h0008, 1) != 72'hab_0000_0000_3333_4444 ||
          mute_beat(72'hab_1111_2222_3333_4444, 16'h0008, 0) != 72'hab_1111_2222_3333_4444 ||
          mute_beat(72'hab_1111_2222_3333_4444, 16'h000c, 1) != 72'hab_0000_0000_0000_0000)
        fail("model zeroes other halves of a beat than the muted remotes'");

      // One route of 0x4000 at phase 0 and unity gain on remote 0 gives
      // 16383 and 50. The mute write of frame 0 reaches frame 1 alone.
      route = make_route(1, 0, 0, 0, 0, 16384, 0);
      for (int memory = 0; memory < 3; memory++)
        probe.route_table[0][memory][0] = memory_part(table_word(route, '0), memory);
      for (int frame = 0; frame < 2; frame++)
        for (int k = 0; k < 8; k++) begin
          logic [63:0] packet;
          packet = (frame == 0) ? mute_packet(16'h0101) : 64'h0;
          void'(probe.beat({packet[8*k +: 8], (k == 0) ? 64'h0000_4000 : 64'h0}, k == 7));
          if (frame == 0 && k == 7 &&
              (probe.out_beats[0] != 72'h00_0000_0000_0032_3fff || probe.out_beats[6][71:64] != 8'h00 ||
               probe.out_beats[7][71:64] != 8'h00))
            fail($sformatf("model frame of the mute write, beats 0, 6 and 7 %h %h %h, hand values 000000000000323fff 00 00",
                           probe.out_beats[0], probe.out_beats[6][71:64], probe.out_beats[7][71:64]));
        end
      if (probe.out_beats[0] != 72'h01_0000_0000_0000_0000 || probe.out_beats[6][71:64] != 8'h01 ||
          probe.out_beats[7][71:64] != 8'h01 || probe.composite_i[0] != 16383 || probe.composite_q[0] != 50)
        fail($sformatf("model frame after the mute write, beats 0, 6 and 7 %h %h %h, hand values 010000000000000000 01 01",
                       probe.out_beats[0], probe.out_beats[6][71:64], probe.out_beats[7][71:64]));
      probe.reset();
      if (probe.mute_mask != '0)
        fail("model mask not cleared by reset");

      // The lock write of frame 0 rejects the route-table write of frame 1,
      // and a reset unlocks
      for (int frame = 0; frame < 2; frame++)
        for (int k = 0; k < 8; k++) begin
          logic [63:0] packet;
          packet = (frame == 0) ? lock_packet(1) : route_packet(0, 2, 0, '0);
          void'(probe.beat({packet[8*k +: 8], 64'h0}, k == 7));
        end
      if (probe.last_reason != REASON_LOCKED || probe.out_beats[1][71:64] != 8'h68 ||
          probe.out_beats[2][71:64] != 8'h01)
        fail($sformatf("model frame after the lock write, reason %0d, status bytes 1 and 2 %h %h, hand values 6 68 01",
                       probe.last_reason, probe.out_beats[1][71:64], probe.out_beats[2][71:64]));
      probe.reset();
      if (probe.locked)
        fail("model lock not cleared by reset");

      // dxb_lr's delay field is [21:12]: 768 sets bits [21:20] and no bit
      // of the low byte, and a delay write reaches the shadow copy whole
      if (LONG_REACH) begin
        logic [63:0] packet;
        packet = delay_packet(7, 768, '1);
        if (packet[21:12] != 10'h300 || packet[7:4] != 4'd7 || packet[57:22] != '1)
          fail($sformatf("model delay write of 768 to remote 7 is %h", packet));
        probe.apply_packet(packet);
        if (probe.remote_delay[1][7] != 10'd768 || probe.remote_delay[0][7] != '0)
          fail($sformatf("model delay write of 768 sets the copies to %0d and %0d",
                         probe.remote_delay[0][7], probe.remote_delay[1][7]));
        probe.reset();
      end
    endtask

    // TESTS
    function void set_route(int slice, int lane, int route, route_entry_t entry);
      int word;
      int index;
      route_position(lane, route, word, index);
      plan[slice][word][index] = entry;
    endfunction

    // Lane that serves a slice's remote
    function int lane_for(int remote);
      return (LANES == 2) ? remote / 2 : 0;
    endfunction

    task queue_random_delay();
      int remote;
      int delay;
      remote = random_below(16);
      delay = random_delay();
      outbox.push_back(delay_packet(remote, delay, 38'(random64())));
    endtask

    task queue_random_write();
      int slice;
      int word;
      int memory;
      logic [45:0] data;
      slice = random_below(4);
      if (chance(75))
        word = random_below(LANES == 2 ? 7 : 4);
      else
        word = random_below(16);
      if (chance(50)) begin
        plan[slice][word][0] = random_route();
        plan[slice][word][1] = random_route();
        queue_word(slice, word);
        return;
      end
      memory = random_below(3);
      data = 46'(random64());
      if (data[11:7] > 5'd24)
        data[11:7] = 5'(random_fine_delay());
      if (data[34:30] > 5'd24)
        data[34:30] = 5'(random_fine_delay());
      outbox.push_back(route_packet(slice, memory, word, data));
    endtask

    // NORMAL
    task test_normal();
      gap_inside_percent = 12;
      gap_between_percent = 30;
      gap_limit = 3;
      carrier_style_mix = 1;
      send_filler(random_range(1, 4));

      plan_random();
      queue_page();
      queue_delays();
      shuffle_outbox();
      send_outbox(6);
      swap_and_wait(6);

      for (int round = 0; round < 5; round++) begin
        repeat (random_range(4, 16))
          queue_random_write();
        repeat (random_range(1, 6))
          queue_random_delay();
        if (chance(60))
          queue_random_mute();
        repeat (random_range(1, 3))
          queue_random_lock();
        shuffle_outbox();

        // An early request holds the writes back until its swap, and they go
        // again after it. Its ignored bits are random.
        if (chance(50)) begin
          logic [53:0] filler;
          filler = 54'(random64());
          send_frame(swap_packet(filler));
        end
        send_outbox(6);
        swap_and_wait(6);
        repeat (random_range(5, 30))
          if (chance(15))
            send_noise();
          else
            send_filler(1);
      end
    endtask

    // FRAMING
    task framing_error(int beats, int last_position);
      int errors_before;
      int frame_before;
      errors_before = int'(model.framing_errors);
      frame_before = model.frame;
      send_beats(swap_packet(), beats, last_position);
      if (int'(model.framing_errors) != (errors_before + 1) % 256 || model.frame != frame_before)
        fail($sformatf("framing case of %0d beats, tlast at %0d: the model counts %0d errors, the test intends %0d",
                       beats, last_position, model.framing_errors, (errors_before + 1) % 256));
    endtask

    task test_framing();
      bit page_before;
      int resync_extra[6];
      resync_extra = '{1, 2, 8, 9, 16, 17};
      gap_inside_percent = 15;
      gap_between_percent = 25;
      gap_limit = 4;
      carrier_style = CARRIER_RANDOM;
      plan_random();
      queue_page();
      queue_delays();
      send_outbox(0);
      swap_and_wait(0);
      send_filler(4);
      page_before = model.active_page;

      // Early tlast on the first to the seventh beat
      for (int position = 0; position < 7; position++) begin
        framing_error(position + 1, position);
        send_filler(1);
      end

      // No tlast on the eighth beat, then the resync on a later tlast
      foreach (resync_extra[k]) begin
        framing_error(8 + resync_extra[k], 8 + resync_extra[k] - 1);
        send_filler(2);
      end

      // Dropped frames back to back, and one between two good frames
      framing_error(5, 4);
      framing_error(8 + 3, 10);
      framing_error(1, 0);
      send_filler(1);
      framing_error(8 + 1, 8);
      send_filler(1);

      // Long stream pause right after a good frame
      send_filler(1);
      idle(700);
      send_filler(3);

      // Error count past 256
      for (int k = 0; k < 260; k++) begin
        framing_error(2, 1);
        if (k % 64 == 0)
          send_filler(1);
      end
      send_filler(4);

      if (model.active_page != page_before || model.pending)
        fail("a packet of a dropped frame was taken by the model");

      // Accepted and rejected counts past 256
      gap_inside_percent = 0;
      gap_between_percent = 0;
      for (int k = 0; k < 260; k++) begin
        logic [63:0] packet;
        send_expect(delay_packet(k % 16, k % 256), ACCEPT, "delay write for the accepted count");
        packet = delay_packet(k % 16, 0);
        packet[63] ^= 1'b1;
        send_expect(packet, REASON_CHECK, "bad check for the rejected count");
      end
    endtask

    // DELAYS
    task queue_fixed_delays();
      outbox.push_back(delay_packet(0, 255));
      outbox.push_back(delay_packet(1, 0));
      outbox.push_back(delay_packet(4, 0));
    endtask

    // The seven routes of each lane of slice 1 on one remote, all alike
    task queue_stack(int fine_delay, int gain_i, int gain_q);
      for (int lane = 0; lane < LANES; lane++)
        for (int route = 0; route < 7; route++)
          set_route(1, lane, route, make_route(1, 7, 2 * lane, fine_delay, 0, gain_i, gain_q));
      for (int word = 0; word < 16; word++)
        if (position_used(word, 0))
          queue_word(1, word);
      queue_fixed_delays();
    endtask

    // Sends frames through a swap from a stack at fine delay 24 to one at 0,
    // checking the drained sums of the stacked remotes against the hand values.
    task stack_swap(int overlap_i, int overlap_q, int single_i, int single_q, string what);
      int swap_frame;
      swap_and_wait(0);
      swap_frame = model.frame - 1;
      for (int k = 0; k < 30; k++) begin
        int want_i;
        int want_q;
        want_i = (k < 24) ? overlap_i : single_i;
        want_q = (k < 24) ? overlap_q : single_q;
        for (int lane = 0; lane < LANES; lane++)
          if (model.drained_i[4 + 2 * lane] != want_i || model.drained_q[4 + 2 * lane] != want_q)
            fail($sformatf("%s: frame %0d after the swap drains %0d %0d on remote %0d, the hand values are %0d %0d",
                           what, model.frame - 1 - swap_frame, model.drained_i[4 + 2 * lane],
                           model.drained_q[4 + 2 * lane], 4 + 2 * lane, want_i, want_q));
        send_filler(1);
      end
    endtask

    // Lock cases outside a wait, aimed at unused words. The writes accepted
    // while unlocked have bit 12 set and the mute write while locked has it
    // clear, so a write taken for a lock write changes the next outcome.
    task lock_cases();
      logic [63:0] packet;
      int gap_saved;
      for (int bit_index = 58; bit_index < 64; bit_index += 5) begin
        packet = lock_packet(1);
        packet[bit_index] ^= 1'b1;
        send_expect(packet, REASON_CHECK, $sformatf("lock write with check bit %0d flipped", bit_index));
      end
      send_expect(route_packet(3, 0, 13, 46'h1), ACCEPT, "route-table write after a lock write with a bad check");
      send_expect(mute_packet(16'h0001), ACCEPT, "mute write of remote 0 while unlocked");
      send_expect(delay_packet(7, 3), ACCEPT, "delay write after a mute write with bit 12 set");

      // Every outcome while locked
      send_expect(lock_packet(1), ACCEPT, "lock write");
      send_expect(route_packet(3, 0, 13, '0), REASON_LOCKED, "route-table write while locked");
      send_expect(delay_packet(6, 20), REASON_LOCKED, "delay write while locked");
      send_expect(swap_packet(), REASON_LOCKED, "swap request while locked");
      if (model.pending)
        fail("the model holds a swap that the lock rejected");
      send_expect(mute_packet(16'h0000, '1), ACCEPT, "mute write while locked, bit 12 clear");
      send_expect(route_packet(3, 2, 13, 46'h2), REASON_LOCKED, "route-table write after a mute write while locked");
      send_expect(route_packet(1, 3, 2, '0), REASON_MEMORY, "memory 3 while locked");
      send_expect(route_packet(3, 0, 13, 46'd25 << 7), REASON_FINE_DELAY, "fine delay 25 while locked");
      send_expect(seal_packet(58'h6), REASON_OPCODE, "reserved opcode 6 while locked");
      packet = delay_packet(6, 20);
      packet[62] ^= 1'b1;
      send_expect(packet, REASON_CHECK, "delay write with a bad check while locked");
      packet = lock_packet(0);
      packet[59] ^= 1'b1;
      send_expect(packet, REASON_CHECK, "unlock write with a bad check");
      send_expect(filler_packet(), 0, "no-operation while locked");
      send_expect(delay_packet(6, 20), REASON_LOCKED, "delay write after an unlock write with a bad check");
      send_expect(lock_packet(1, '1), ACCEPT, "lock write while locked, ignored bits set");
      send_expect(swap_packet('1), REASON_LOCKED, "swap request after a second lock write");
      send_expect(lock_packet(0, '1), ACCEPT, "unlock write, ignored bits set");
      send_expect(route_packet(3, 1, 13, 46'h1), ACCEPT, "route-table write in the frame after an unlock write");

      // Lock writes in consecutive frames, back to back
      gap_saved = gap_limit;
      gap_limit = 0;
      send_expect(lock_packet(1), ACCEPT, "lock write, back to back");
      send_expect(route_packet(3, 2, 14, 46'h1), REASON_LOCKED, "route-table write in the frame after a lock write");
      send_expect(lock_packet(0), ACCEPT, "unlock write in the frame after it");
      send_expect(route_packet(3, 2, 14, 46'h1), ACCEPT, "route-table write in the frame after an unlock write");
      send_expect(lock_packet(1), ACCEPT, "lock write after an accepted write");
      send_expect(lock_packet(0), ACCEPT, "unlock write in the next frame");
      send_expect(delay_packet(8, 5), ACCEPT, "delay write after a lock and an unlock in consecutive frames");
      send_expect(lock_packet(1), ACCEPT, "lock write");
      send_expect(lock_packet(1), ACCEPT, "lock write in the next frame");
      send_expect(delay_packet(8, 5), REASON_LOCKED, "delay write after two lock writes");
      send_expect(lock_packet(0), ACCEPT, "unlock write");
      send_expect(lock_packet(0), ACCEPT, "unlock write in the next frame");
      send_expect(route_packet(3, 0, 14, 46'h1), ACCEPT, "route-table write after two unlock writes");
      gap_limit = gap_saved;
      send_expect(mute_packet(16'h0000), ACCEPT, "unmute of remote 0");
    endtask

    task test_delays();
      int long_delay_seen;
      int wait_start;
      gap_inside_percent = 5;
      gap_between_percent = 20;
      gap_limit = 2;
      carrier_style = CARRIER_FULL;

      // Page A: routes 4 to 6 of slice s on its remote s at fine delays 24, 0 and 0,
      // and route 0 of slice 0 alone on remote 1 at unity gain
      plan_silent();
      for (int slice = 0; slice < 4; slice++) begin
        set_route(slice, lane_for(slice), 6, random_route_to(1, 4 * slice + 1, slice, 0));
        set_route(slice, lane_for(slice), 5, random_route_to(1, 4 * slice + 2, slice, 0));
        set_route(slice, lane_for(slice), 4, random_route_to(1, 4 * slice + 3, slice, 24));
        for (int route = 1; route < 4; route++) begin
          int carrier;
          carrier = random_below(16);
          set_route(slice, lane_for(2 + route % 2), route, random_route_to(1, carrier, 2 + route % 2, random_fine_delay()));
        end
      end
      set_route(0, 0, 0, make_route(1, 5, 1, 0, 0, 16384, 0));
      foreach (delay_plan[r])
        delay_plan[r] = random_range(1, 40);
      delay_plan[0] = 255;
      delay_plan[15] = 255;
      delay_plan[1] = 0;
      delay_plan[2] = 0;
      delay_plan[4] = 0;
      queue_delays();
      queue_page();
      send_outbox(0);
      swap_and_wait(0);
      level_remote = 1;
      level_peak = 0;

      // Page B: a few writes, then a swap request that is held back, a second
      // request in the next frame, and a write of each kind in every frame of the wait
      outbox.push_back(route_packet(0, 2, 1, 46'(random64())));
      outbox.push_back(delay_packet(2, 255));
      queue_fixed_delays();
      send_outbox(0);
      send_expect(swap_packet('1), ACCEPT, "swap request inside 32 frames of the last swap, ignored bits set");
      send_expect(swap_packet(), REASON_PENDING, "back-to-back swap request");
      wait_start = model.frame;
      while (model.pending_frame > model.frame) begin
        logic [63:0] packet;
        int pick;
        int outcome;

        // Kind 0, a route write, falls in the last frame of the wait
        pick = (model.pending_frame - 1 - model.frame) % 10;
        outcome = REASON_PENDING;
        case (pick)
          0: packet = route_packet(2, 1, 6, 46'(random64()) & ~(46'h1f << 7) & ~(46'h1f << 30));
          1: packet = delay_packet(9, 200);
          2: packet = swap_packet();
          3: packet = route_packet(2, 3, 4, '0);
          4: packet = route_packet(0, 0, 0, 46'd31 << 7);
          5: begin
            packet = delay_packet(3, 7);
            packet[61] ^= 1'b1;
            outcome = REASON_CHECK;
          end
          6: begin
            packet = seal_packet(58'h9);
            outcome = REASON_OPCODE;
          end
          7: begin
            packet = filler_packet();
            outcome = 0;
          end
          8: packet = lock_packet(1, 53'(random64()));
          default: packet = route_packet(3, 1, 2, 46'(random64()) & ~(46'h1f << 7) & ~(46'h1f << 30));
        endcase
        send_expect(packet, outcome, $sformatf("packet of kind %0d while a swap is pending", pick));
      end
      if (model.frame - wait_start < 20)
        fail("the pending wait was shorter than the test intends");
      send_expect(route_packet(2, 1, 6, 46'h0123_4567_89ab & ~(46'h1f << 30)), ACCEPT,
                  "route write in the frame of the swap");
      send_filler(2);

      // Single route at full scale and unity gain, live from the first swap to the second
      if (level_peak < 32600)
        fail($sformatf("a single route at full scale and unity gain peaks at %0d", level_peak));
      level_remote = -1;

      // Reject rules outside a wait, aimed at an unused word
      send_expect(route_packet(3, 0, 12, 46'd25 << 7), REASON_FINE_DELAY, "memory 0 fine delay 25");
      send_expect(route_packet(3, 0, 12, 46'd31 << 7), REASON_FINE_DELAY, "memory 0 fine delay 31");
      send_expect(route_packet(3, 1, 12, 46'd25 << 30), REASON_FINE_DELAY, "memory 1 fine delay 25");
      send_expect(route_packet(3, 1, 12, 46'd31 << 30), REASON_FINE_DELAY, "memory 1 fine delay 31");
      send_expect(route_packet(3, 0, 12, 46'd24 << 7), ACCEPT, "memory 0 fine delay 24");
      send_expect(route_packet(3, 1, 12, 46'd24 << 30), ACCEPT, "memory 1 fine delay 24");
      send_expect(route_packet(3, 2, 12, '1), ACCEPT, "memory 2 with every bit set");
      send_expect(route_packet(1, 3, 2, '0), REASON_MEMORY, "memory 3");
      send_expect(route_packet(1, 3, 2, 46'd31 << 7), REASON_MEMORY, "memory 3 with fine delay 31");
      for (int opcode = 6; opcode < 16; opcode++)
        send_expect(seal_packet(58'(opcode)), REASON_OPCODE, $sformatf("reserved opcode %0d", opcode));
      send_expect(seal_packet(58'h5), ACCEPT, "opcode 5, an unlock write");
      send_expect(seal_packet(58'h4), ACCEPT, "opcode 4, a mute write of an empty mask");
      send_expect(mute_packet(16'h0004, '1), ACCEPT, "mute write of remote 2 with the ignored bits set");
      send_expect(mute_packet(16'h0000), ACCEPT, "mute write that unmutes remote 2");
      for (int bit_index = 58; bit_index < 64; bit_index++) begin
        logic [63:0] packet;
        packet = delay_packet(5, 9);
        packet[bit_index] ^= 1'b1;
        send_expect(packet, REASON_CHECK, $sformatf("check bit %0d flipped", bit_index));
      end
      begin
        logic [63:0] packet;
        packet = seal_packet(58'h7);
        packet[60] ^= 1'b1;
        send_expect(packet, REASON_CHECK, "reserved opcode with a bad check");
      end
      send_expect(delay_packet(15, 255, '1), ACCEPT, "remote 15 delay 255 with the ignored bits set");

      // Stacked routes at moderate gain: 14 contributions while the pages overlap, then 7
      carrier_style = CARRIER_FIXED;
      fixed_carrier = {16'h8000, 16'h7fff};
      plan_silent();
      queue_stack(24, 1024, 0);
      send_outbox(0);
      swap_and_wait(0);
      send_filler(2);
      queue_stack(0, 1024, 0);
      send_outbox(0);
      stack_swap(14 * 2054, 14 * -2042, 7 * 2054, 7 * -2042, "stack at gain 1024");

      // The same at full scale and maximum gain: the sum saturates and never wraps
      queue_stack(24, 32767, 32767);
      send_outbox(0);
      swap_and_wait(0);
      send_filler(2);
      queue_stack(0, 32767, 32767);
      send_outbox(0);
      stack_swap(32767, 14 * 400, 32767, 7 * 400, "stack at maximum gain");

      // Remote 0 at delay 255 until its samples of the first page come out
      carrier_style = CARRIER_FULL;
      long_delay_seen = 0;
      while (model.frame < 360) begin
        send_filler(1);
        if (model.frame > 256 && (model.composite_i[0] != 0 || model.composite_q[0] != 0))
          long_delay_seen++;
      end
      if (long_delay_seen == 0)
        fail("no sample came through the delay of 255");

      lock_cases();
    endtask

    // LONG DELAYS
    // dxb_lr only. Routes 0 and 1 of each lane reach both of its remotes, so
    // every remote has samples, and only words 0 and 1 are written.
    function void plan_every_remote();
      plan_silent();
      for (int slice = 0; slice < 4; slice++)
        for (int lane = 0; lane < LANES; lane++)
          for (int route = 0; route < 2; route++) begin
            int carrier;
            int fine_delay;
            carrier = random_below(16);
            fine_delay = random_fine_delay();
            set_route(slice, lane, route, random_route_to(1, carrier, 2 * lane + route, fine_delay));
          end
    endfunction

    task long_delay_page();
      for (int slice = 0; slice < 4; slice++)
        for (int word = 0; word < 2; word++)
          queue_word(slice, word);
      queue_delays();
      send_outbox(0);
      swap_and_wait(0);
    endtask

    // Sends filler frames up to the last frame given, and fails unless each
    // remote named sent a non-zero sample in some frame from the first one
    task long_delay_frames(int first_frame, int last_frame, int remotes[$], string what);
      int live[16];
      live = '{default: 0};
      while (model.frame <= last_frame) begin
        send_filler(1);
        if (model.frame > first_frame)
          for (int remote = 0; remote < 16; remote++)
            if (model.composite_i[remote] != 0 || model.composite_q[remote] != 0)
              live[remote]++;
      end
      foreach (remotes[k]) begin
        $display("long delays: remote %0d at delay %0d sent %0d non-zero samples from frame %0d to %0d",
                 remotes[k], model.remote_delay[int'(model.active_page)][remotes[k]], live[remotes[k]],
                 first_frame, last_frame);
        if (live[remotes[k]] == 0)
          fail($sformatf("%s: no sample of remote %0d came through its delay", what, remotes[k]));
      end
    endtask

    task test_long_delays();
      int first_live;
      if (!LONG_REACH) begin
        fail("test=long_delays needs the delay field of dxb_lr");
        return;
      end
      carrier_style = CARRIER_RANDOM;

      // Fresh memories, frames back to back. Delays 768 and 512 have bits
      // [21:20] set and a low byte of zero. Remotes 6 and 11 swap from a
      // short delay to 1000, and remote 9 from 1020 to 3, before frame 1023.
      gap_inside_percent = 0;
      gap_between_percent = 0;
      gap_limit = 0;
      plan_every_remote();
      delay_plan = '{1023, 1023, 0, 1, 256, 255, 2, 768, 512, 1020, 1000, 5, 0, 0, 0, 0};
      for (int remote = 12; remote < 16; remote++)
        delay_plan[remote] = random_range(0, MAX_DELAY);
      long_delay_page();
      first_live = model.frame - 1;
      delay_plan[6] = 1000;
      delay_plan[9] = 3;
      delay_plan[11] = 1000;
      long_delay_page();
      if (model.frame > 1023)
        fail("the swap to the long delays comes after frame 1023");

      // On past the frame counter's limit of 1023, until the first live
      // samples, which a fine delay of 24 holds back, come out through a
      // delay of 1023
      long_delay_frames(first_live + 1000, first_live + 1023 + 40, '{0, 1, 6, 10, 11}, "fresh memories");

      // A reset leaves every delay word holding samples, and the delays
      // must still read zero while n < D
      send_filler(2);
      pulse_reset(MIN_RESET_EDGES, 1);
      restart(1);
      gap_inside_percent = 5;
      gap_between_percent = 20;
      gap_limit = 3;
      plan_every_remote();
      delay_plan = '{1023, 1000, 0, 1, 256, 255, 4, 768, 600, 3, 0, 0, 0, 0, 0, 0};
      for (int remote = 10; remote < 16; remote++)
        delay_plan[remote] = random_range(256, MAX_DELAY);
      long_delay_page();
      first_live = model.frame - 1;
      delay_plan[6] = 1000;
      delay_plan[9] = 1023;
      long_delay_page();
      long_delay_frames(first_live + 255, first_live + 256 + 40, '{4, 5}, "after the reset");
    endtask

    // RESET
    task check_silent_frame(string what);
      for (int remote = 0; remote < 16; remote++)
        if (model.composite_i[remote] != 0 || model.composite_q[remote] != 0)
          fail($sformatf("%s: the model sends remote %0d non-zero", what, remote));
    endtask

    // Raises test_mode for the given number of cycles with scan_clk held low,
    // so that no register is clocked, and checks that every output holds.
    // The outputs hold until the reset that must follow.
    task stop_clock(int cycles);
      ports.test_mode = 1;
      held_outputs = output_bits();
      frozen = 1;
      repeat (cycles)
        step(0, '0, 0);
      ports.test_mode = 0;
    endtask

    // Ends the clear and sends frame 0 from edge 260, its beats contiguous
    task restart(bit traffic);
      int gap_saved;
      run_clear(traffic);
      gap_saved = gap_inside_percent;
      gap_inside_percent = 0;
      send_frame(filler_packet());
      gap_inside_percent = gap_saved;
      if (model.frame != 1)
        fail("the frame sent from edge 260 is not frame 0 of the model");
      check_silent_frame("first frame after the reset");
    endtask

    task live_pages();
      for (int page = 0; page < 2; page++) begin
        plan_random();
        queue_page();
        queue_delays();
        send_outbox(0);
        swap_and_wait(0);
      end
    endtask

    // The last write of each slice before a reset enables route 0 from the
    // first memory of the shadow page. The clear must leave no trace of it in
    // either page: a slice that kept it and wrote it again after the clear
    // would send that route once the page is read.
    task lost_writes();
      for (int slice = 0; slice < 4; slice++) begin
        logic [137:0] bits;
        int carrier;
        int remote;
        carrier = random_below(16);
        remote = random_below(4);
        bits = table_word(make_route(1, carrier, remote, 0, 0, 16'h7fff, 16'h7fff), '0);
        outbox.push_back(route_packet(slice, 0, 0, memory_part(bits, 0)));
      end
      send_outbox(0);
    endtask

    // Raises test_mode and shifts random bits through every chain for the
    // given number of scan clock pulses. A reset must follow.
    task scan_shift(int pulses);
      ports.test_mode = 1;
      scanned = 1;
      scan_bits = random64();
      scan_pulses = pulses;
      step(0, '0, 0);
      while (scan_pulses > 0)
        step(0, '0, 0);
      idle(4);
      ports.test_mode = 0;
    endtask

    // Locks the configuration before a reset, and checks that it holds. The
    // outcomes must be seen at the ports before the reset loses them.
    task lock_before(string what);
      logic [52:0] filler;
      filler = 53'(random64());
      send_expect(lock_packet(1, filler), ACCEPT, $sformatf("lock write before %s", what));
      send_expect(route_packet(random_below(4), 2, 15, 46'h1), REASON_LOCKED,
                  $sformatf("route-table write while locked, before %s", what));
      while (expected.size() > 0)
        step(0, '0, 0);
    endtask

    // The first write after the clear must be taken: the reset unlocks
    task write_after(string what);
      send_expect(route_packet(random_below(4), 2, 15, 46'h1), ACCEPT, $sformatf("route-table write after %s", what));
    endtask

    task test_reset();
      logic [63:0] packet;
      gap_inside_percent = 8;
      gap_between_percent = 15;
      gap_limit = 2;
      carrier_style_mix = 1;

      // Live routes and delays in both pages, and a swap held back
      live_pages();
      lost_writes();
      send_filler(3);
      send_frame(swap_packet());
      if (!model.pending)
        fail("the swap before the reset is not held back as the test intends");
      send_filler(6);

      // Reset inside an input frame, with output frames in flight
      send_beats(filler_packet(), 3, 8);
      pulse_reset(MIN_RESET_EDGES, 1);
      restart(1);

      // No bound on the first swap after a reset
      send_expect(swap_packet(), ACCEPT, "swap request in frame 1 after the reset");
      if (model.pending_frame != model.frame)
        fail("the first swap after the reset is held back in the model");
      repeat (40) begin
        send_filler(1);
        check_silent_frame("frame after the reset, before any write");
      end

      // A page written in part: the other words must read as cleared
      plan_silent();
      for (int slice = 0; slice < 4; slice++) begin
        plan[slice][0][0] = random_route();
        plan[slice][0][1] = random_route();
        queue_word(slice, 0);
      end
      for (int remote = 0; remote < 16; remote++)
        if (remote % 4 == 0)
          outbox.push_back(delay_packet(remote, 255));
        else
          outbox.push_back(delay_packet(remote, random_range(0, 3)));
      send_outbox(0);
      swap_and_wait(0);
      send_filler(40);

      // Reset between frames, with no beats during it, after test_mode has
      // stopped the clock with output frames in flight
      idle(5);
      stop_clock(60);
      pulse_reset(MIN_RESET_EDGES, 0);
      restart(0);
      live_pages();
      send_filler(10);

      // Locked, then a scan shift with output frames in flight and a reset
      lock_before("a scan shift");
      send_filler(2);
      scan_shift(24);
      pulse_reset(MIN_RESET_EDGES, 0);
      restart(0);
      write_after("a scan shift and a reset while locked");
      live_pages();
      send_filler(10);

      // Locked, then a reset right after a frame's last beat, which loses
      // that frame, and a second reset in the middle of the clear that follows
      lock_before("a reset");
      send_filler(3);
      packet = filler_packet();
      send_beats(packet, 7, 8);
      drop_reset_after_edge();
      step(1, {packet[63:56], carrier_beat()}, 1);
      hold_reset(MIN_RESET_EDGES, 1);
      repeat (100)
        step_random(60, 15);
      pulse_reset(MIN_RESET_EDGES, 1);
      restart(1);
      write_after("a reset while locked");
      live_pages();
      send_filler(20);
    endtask

    // BIST

    // Runs the memory test with random beats that must be ignored, and holds
    // bist_en for the given number of cycles after bist_done
    task memory_test(int hold);
      ports.bist_en = 1;
      step_random(50, 12);
      while (bist_done_edge < 0 && edge_number - bist_start_edge <= longint'(BIST_LIMIT))
        step_random(50, 12);
      if (bist_done_edge < 0)
        fail($sformatf("bist_done still low after %0d cycles", BIST_LIMIT));
      repeat (hold)
        step_random(50, 12);
    endtask

    task test_bist();
      int break_cycles[$];
      // dxb_lr's delay memories take 2,048 writes before their first read,
      // so their read and write are broken at 2,401 and 2,402
      if (LONG_REACH)
        break_cycles = '{301, 2401, 2402, 10};
      else
        break_cycles = '{301, 302, 10};
      gap_inside_percent = 5;
      gap_between_percent = 10;
      gap_limit = 2;
      carrier_style_mix = 1;
      plan_random();
      queue_page();
      queue_delays();
      send_outbox(0);
      swap_and_wait(0);
      lock_before("the memory test");
      send_filler(10);
      idle(LATENCY + 10);
      if (expected.size() != 0)
        fail("output frames still due when the memory test starts");

      // A whole test, then bist_en falls without a reset
      memory_test(64);
      ports.bist_en = 0;
      repeat (20)
        step(0, '0, 0);

      // bist_en low at single edges restarts the test: in a read of every
      // memory, in a write of the delay memories and in the first element
      ports.bist_en = 1;
      foreach (break_cycles[k]) begin
        while (bist_high[0] < break_cycles[k])
          step_random(50, 12);
        ports.bist_en = 0;
        step(0, '0, 0);
        ports.bist_en = 1;
      end
      memory_test(64);

      pulse_reset(MIN_RESET_EDGES, 1);
      run_clear(1);
      write_after("the memory test and a reset while locked");
      plan_random();
      queue_page();
      queue_delays();
      send_outbox(0);
      swap_and_wait(0);
      send_filler(20);
    endtask

    // BIST WITH PLANTED FAULTS

    // Each entry of +memory_fault names one memory, whose fault is armed for
    // one memory test alone, with a reset before the next test, since
    // bist_fail combines every memory and a fault elsewhere would hide a
    // broken test. Each test is first broken by bist_en low at one edge, so
    // it must start again and still find the fault. The first test runs
    // again with bist_en low for 10 cycles and nothing armed, where the
    // recorded fault must still show, and a test with nothing armed after a
    // reset must pass.
    task faulty_memory_test(int test);
      if (memory_fault_pkg::named[test] != 1)
        fail($sformatf("+memory_fault names %0d memories for memory test %0d, not one",
                       memory_fault_pkg::named[test], test));
      $display("memory test %0d with its planted fault armed", test);
      memory_fault_pkg::armed_test = test;
      memory_fault = 1;
      ports.bist_en = 1;
      while (bist_high[0] < FAULT_BREAK_EDGE)
        step_random(50, 12);
      ports.bist_en = 0;
      step(0, '0, 0);
      memory_test(16);
      memory_fault_pkg::armed_test = 0;
    endtask

    task test_bist_fault();
      int tests;
      tests = memory_fault_pkg::tests();
      if (tests == 0 || tests > memory_fault_pkg::MOST_TESTS) begin
        fail($sformatf("+memory_fault names %0d memory tests, not 1 to %0d", tests, memory_fault_pkg::MOST_TESTS));
        tests = 0;
      end
      for (int test = 1; test <= tests; test++) begin
        if (test > 1) begin
          pulse_reset(MIN_RESET_EDGES, 1);
          run_clear(1);
        end
        faulty_memory_test(test);
        if (test == 1) begin
          ports.bist_en = 0;
          repeat (10)
            step(0, '0, 0);
          memory_test(16);
        end
      end

      pulse_reset(MIN_RESET_EDGES, 1);
      run_clear(1);
      $display("memory test with nothing armed");
      memory_test(16);

      pulse_reset(MIN_RESET_EDGES, 1);
      run_clear(1);
      send_filler(12);
    endtask

    // VIRUS
    task test_virus();
      int saturated;
      real per_composite;
      gap_inside_percent = 0;
      gap_between_percent = 0;
      gap_limit = 0;
      carrier_style = CARRIER_FULL;

      // Every route at maximum gain with its phasor negated every frame
      for (int slice = 0; slice < 4; slice++)
        for (int lane = 0; lane < LANES; lane++)
          for (int route = 0; route < 7; route++) begin
            int carrier;
            carrier = random_below(16);
            set_route(slice, lane, route, make_route(1, carrier, (LANES == 2) ? route % 2 : route % 4,
                                                     random_range(0, 24), 1 << 24, 32767, 32767));
          end
      foreach (delay_plan[r])
        delay_plan[r] = random_range(1, 40);
      queue_page();
      queue_delays();
      send_outbox(0);
      swap_and_wait(0);

      $display("FIGURE virus_start_ns %0d", longint'($realtime));
      counting_routes = 1;
      saturated = 0;
      repeat (240) begin
        send_filler(1);
        for (int remote = 0; remote < 16; remote++)
          if (model.drained_i[remote] == 32767 || model.drained_i[remote] == -32768)
            saturated++;
      end
      counting_routes = 0;
      $display("FIGURE virus_end_ns %0d", longint'($realtime));

      if (saturated == 0)
        fail("no drained sum saturated under the virus load");
      per_composite = real'(route_samples) / real'(counted_frames);
      $display("virus: %0d route-samples over %0d frames, %0d saturated samples", route_samples, counted_frames, saturated);
      if (route_samples != longint'(28 * LANES) * counted_frames)
        fail($sformatf("virus load adds %f route-samples a composite sample, not %0d", per_composite, 28 * LANES));
      $display("FIGURE route_samples_per_composite %0d", route_samples / counted_frames);
    endtask

    // MUTE
    logic [15:0] mask_intent;     // mask that the next output frame must use
    int          muted_samples;   // non-zero samples that a mask held back

    // About a quarter of the remotes
    function logic [15:0] random_mask();
      logic [15:0] mask;
      mask = 16'(random64());
      mask &= 16'(random64());
      return mask;
    endfunction

    task queue_random_mute();
      logic [15:0] mask;
      mask = random_mask();
      outbox.push_back(mute_packet(mask, 38'(random64())));
    endtask

    // A random page in which routes 0 and 1 of every lane reach both of its
    // remotes, and short delays, so that every remote has samples to mute
    function void plan_mute();
      plan_random();
      for (int slice = 0; slice < 4; slice++)
        for (int lane = 0; lane < LANES; lane++)
          for (int route = 0; route < 2; route++) begin
            int carrier;
            int fine_delay;
            carrier = random_below(16);
            fine_delay = random_fine_delay();
            set_route(slice, lane, route, random_route_to(1, carrier, 2 * lane + route, fine_delay));
          end
      foreach (delay_plan[r])
        delay_plan[r] = random_range(0, 6);
    endfunction

    // Sends a frame and checks that the model's output frame uses the mask
    // that the test intends
    task mute_step(logic [63:0] packet, int outcome, string what);
      send_expect(packet, outcome, what);
      if (model.frame_mask != mask_intent)
        fail($sformatf("%s: the model's output frame %0d uses mask %h, the test intends %h",
                       what, model.frame - 1, model.frame_mask, mask_intent));
      if (outcome == ACCEPT && packet[3:0] == 4'(OP_MUTE))
        mask_intent = packet[27:12];
      for (int remote = 0; remote < 16; remote++)
        if (model.frame_mask[remote] && (model.composite_i[remote] != 0 || model.composite_q[remote] != 0))
          muted_samples++;
    endtask

    task mute_filler(int frames);
      repeat (frames)
        mute_step(filler_packet(), 0, "filler frame");
    endtask

    task mute_write(logic [15:0] mask, string what);
      logic [63:0] packet;
      packet = mute_packet(mask, 38'(random64()));
      mute_step(packet, ACCEPT, what);
    endtask

    task live_mute_page();
      plan_mute();
      queue_page();
      queue_delays();
      send_outbox(0);
      swap_and_wait(0);
    endtask

    task test_mute();
      logic [15:0] masks[6];
      int swap_frame;
      gap_inside_percent = 10;
      gap_between_percent = 20;
      gap_limit = 3;
      carrier_style_mix = 1;
      mask_intent = '0;
      muted_samples = 0;
      live_mute_page();
      mute_filler(3);

      // Mute and unmute without a swap
      swap_frame = model.last_swap;
      mute_write(16'h0001, "mute of remote 0");
      mute_filler(3);
      mute_write(16'h8421, "mute of remotes 0, 5, 10 and 15");
      mute_filler(2);
      mute_write(16'h0000, "unmute of every remote");
      mute_filler(3);
      if (model.last_swap != swap_frame || model.pending)
        fail("a mute write moved the page in the model");

      // Locked: mute writes are taken and apply as usual, and neither write
      // moves the other's state
      mute_write(16'h0020, "mute of remote 5 before a lock write");
      mute_step(lock_packet(1, 53'(random64())), ACCEPT, "lock write after a mute write");
      mute_filler(1);
      mute_write(16'h0302, "mute write while locked, bit 12 clear");
      mute_step(route_packet(0, 2, 13, 46'h1), REASON_LOCKED, "route-table write after a mute write while locked");
      mute_write(16'h0000, "unmute while locked");
      mute_step(lock_packet(0, 53'(random64())), ACCEPT, "unlock write after a mute write");
      mute_write(16'h4001, "mute write after an unlock write");
      mute_step(route_packet(0, 2, 13, 46'h0), ACCEPT, "route-table write after an unlock and a mute write");
      mute_write(16'h0000, "unmute of every remote");

      // One write a frame with frames back to back: each remote alone, every
      // pattern of two alternate halves, each remote left out, random masks
      gap_limit = 0;
      for (int remote = 0; remote < 16; remote++)
        mute_write(16'(1 << remote), $sformatf("mute of remote %0d alone", remote));
      mute_write(16'hffff, "mute of every remote");
      mute_write(16'h5555, "mute of even remotes");
      mute_write(16'haaaa, "mute of odd remotes");
      mute_write(16'h0000, "unmute of every remote");
      for (int remote = 0; remote < 16; remote++)
        mute_write(~16'(1 << remote), $sformatf("mute of every remote but %0d", remote));
      repeat (6)
        mute_write(random_mask(), "random mask");
      mute_filler(2);

      // A mask held while the shadow page is written and through its swap,
      // then a swap in the frame after a mute write, and one more swap
      gap_limit = 3;
      mute_write(random_mask() | 16'h0100, "mute before a new page");
      live_mute_page();
      mute_filler(2);
      while (model.frame < model.last_swap + SWAP_SPACING - 1)
        mute_filler(1);
      mute_write(random_mask() | 16'h0002, "mute write in the frame before a swap request");
      send_expect(swap_packet(), ACCEPT, "swap request in the frame after a mute write");
      if (model.pending_frame != model.frame)
        fail("the swap after the mute write is held back in the model");
      mute_filler(4);
      swap_and_wait(0);
      mute_filler(4);

      // A swap held back: a mute write in every frame of the wait is
      // rejected, then one in each of frames F to F + 5, back to back
      send_expect(swap_packet(), ACCEPT, "swap request a few frames after a swap");
      if (model.pending_frame <= model.frame)
        fail("the swap request is not held back as the test intends");
      gap_limit = 0;
      while (model.pending_frame > model.frame) begin
        logic [63:0] packet;
        packet = mute_packet(random_mask(), 38'(random64()));
        mute_step(packet, REASON_PENDING, "mute write while a swap is pending");
      end
      swap_frame = model.pending_frame;
      foreach (masks[k])
        masks[k] = random_mask() | 16'(1 << k);
      foreach (masks[k]) begin
        mute_write(masks[k], $sformatf("mute write in frame F + %0d", k));
        if (k == 0 && model.last_swap != swap_frame)
          fail("the first mute write after the wait is not in the swap frame");
      end
      mute_filler(3);

      // Reset with every remote muted and a mute write in flight: the mask
      // must read zero after it, and a write in frame 1 applies as usual
      gap_limit = 2;
      mute_write(16'hffff, "mute of every remote before a reset");
      mute_filler(3);
      mute_write(16'h00ff, "mute write in flight at the reset");
      send_beats(filler_packet(), 2, 8);
      pulse_reset(MIN_RESET_EDGES, 1);
      mask_intent = '0;
      restart(1);
      if (model.frame_mask != '0)
        fail("the model keeps a mask through the reset");
      mute_write(16'hf00f, "mute write in frame 1 after the reset");
      mute_filler(1);
      mute_write(16'h0000, "unmute after the reset");
      live_mute_page();
      mute_filler(6);
      mute_write(random_mask() | 16'h0040, "mute after the reset");
      mute_filler(4);

      $display("mute: %0d non-zero samples muted", muted_samples);
      if (muted_samples < 100)
        fail($sformatf("only %0d non-zero samples were muted", muted_samples));
    endtask

    task run();
      test_name = "normal";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      verbose = $test$plusargs("verbose");
      random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
      if (random_state == 0)
        random_state = 1;

      ports.rst_n = 0;
      ports.s_axis_car_tvalid = 0;
      ports.s_axis_car_tdata = '0;
      ports.s_axis_car_tlast = 0;
      ports.scan_clk = 0;
      ports.test_mode = 0;
      ports.scan_en = 0;
      ports.scan_in = '0;
      ports.bist_en = 0;
      edge_number = 1;
      release_edge = 0;
      bist_start_edge = 0;
      bist_done_edge = -1;
      bist_high = '{default: 0};
      bist_since_reset = 0;
      memory_fault = 0;
      frozen = 0;
      scanned = 0;
      held_outputs = '0;
      in_reset = 0;
      checking = 0;
      low_edges = 0;
      errors = 0;
      first_error = "";
      frames_sent = 0;
      frames_checked = 0;
      max_idle_run = 0;
      gap_inside_percent = 0;
      gap_between_percent = 0;
      gap_limit = 0;
      carrier_style = CARRIER_RANDOM;
      carrier_style_mix = 0;
      fixed_carrier = '0;
      counting_routes = 0;
      level_remote = -1;
      level_peak = 0;
      route_samples = 0;
      counted_frames = 0;
      plan_silent();
      foreach (delay_plan[r])
        delay_plan[r] = 0;

      watchdog_cycles = LONG_REACH ? 120000 : 80000;
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      fork
        begin
          #(real'(watchdog_cycles) * period_ns);
          fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
          finish_run();
        end
      join_none

      $display("test=%s seed=%0d period_ns=%f LANES=%0d", test_name, seed, period_ns, LANES);
      model = new();
      model_self_test();

      power_up();
      case (test_name)
        "normal": test_normal();
        "framing": test_framing();
        "delays": test_delays();
        "long_delays": test_long_delays();
        "reset": test_reset();
        "bist": test_bist();
        "bist_fault": test_bist_fault();
        "virus": test_virus();
        "mute": test_mute();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // Drain and look for stray beats
      idle(LATENCY + 16);
      if (expected.size() != 0)
        fail($sformatf("%0d output frames never arrived", expected.size()));
      finish_run();
    endtask

  endclass

  // MAIN
  dxb_bench bench;

  initial begin
    period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", period_ns));
    reset_drop = 0;
    scan_pulses = 0;
    scan_bits = '0;
    clk_core = 0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
    join_none
    bench = new();
    bench.ports = pins;
    bench.run();
  end

endmodule
