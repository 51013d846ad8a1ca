`timescale 1ns/1ps

// Reset bench of dxb and dxb_lr, written from the Blenheim-DXB interface
// document (Reset; Output stream). It checks the composite stream's framing
// and the reset of its port registers at every edge, with a reset whose
// assertion lands at each beat of an output frame and at each edge before
// the receiver must see the outputs cleared.
//
// The receiver sees at edge X what the design drove before X. An output
// frame is due 40 edges after the edge that took the last beat of its input
// frame: beat k is seen at edge t + 40 + k, with tlast on beat 7 alone, and
// tdata and tlast are zero whenever tvalid is low. rst_n low at edges P + 1
// to P + 4 loses every frame in flight. The outputs are free at edges P + 1
// to P + 3 and must be low from edge P + 4 until a frame is due again.
// Edge 1 is the first edge with rst_n high, and the first beat taken is the
// one sampled at edge 260.
//
// Eleven resets are timed so that beat 7 of an output frame is seen at edge
// P + j, for j = 0 to 10. At j = 0 the frame ends at the last edge before
// the reset, at j = 1 to 3 it ends at a free edge, and at j = 4 to 10 the
// reset cuts it at beat 11 - j. At j = 3 the reset reaches the port
// registers right after they took beat 7 with tlast high. A run prints BENCH
// PASS as its last line only when every check passed.

/* verilator lint_off ZERODLY */

module dxb_reset_tb;

  localparam int LATENCY = 40;
  localparam int FIRST_BEAT_EDGE = 260;
  localparam int RESET_EDGES = 4;
  localparam int FREE_EDGES = 3;
  localparam int ERROR_LIMIT = 12;
  localparam longint WATCHDOG_EDGES = 20000;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axis_car_tvalid = 1'b0;
  logic [71:0] s_axis_car_tdata = '0;
  logic        s_axis_car_tlast = 1'b0;
  logic        m_axis_cmp_tvalid;
  logic [71:0] m_axis_cmp_tdata;
  logic        m_axis_cmp_tlast;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        bist_en = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

`ifdef DXB_LR
  dxb_lr dut (
`else
  dxb dut (
`endif
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .s_axis_car_tvalid (s_axis_car_tvalid),
    .s_axis_car_tdata  (s_axis_car_tdata),
    .s_axis_car_tlast  (s_axis_car_tlast),
    .m_axis_cmp_tvalid (m_axis_cmp_tvalid),
    .m_axis_cmp_tdata  (m_axis_cmp_tdata),
    .m_axis_cmp_tlast  (m_axis_cmp_tlast),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  real         period_ns;
  longint      edge_number;      // the edge at which the inputs now driven are sampled
  longint      release_edge;     // edge 1 of the last reset
  longint      drop_edge = -1;   // P: rst_n falls after this edge
  longint      due[$];           // edges at which beat 0 of a frame is seen
  int          errors;
  int          frames_checked;
  int          resets;
  bit          checking;
  logic [63:0] random_state;

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // rst_n falls a tenth of a period after edge P, so its assertion is
  // asynchronous, and edge P + 1 is the first that samples it low
  always @(posedge clk_core)
    if (drop_edge >= 0 && edge_number == drop_edge) begin
      #(0.1 * period_ns);
      rst_n = 1'b0;
      drop_edge = -1;
    end

  // CHECKS
  task automatic fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_number, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    $display("resets %0d, output frames checked %0d, edges %0d", resets, frames_checked, edge_number);
    if (errors == 0 && frames_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d frames checked", errors, frames_checked);
    $finish;
  endtask

  // What the receiver sees at edge_number. A reset's first low edges are
  // free; from its fourth on, and outside any due frame, every output of the
  // stream is low.
  task automatic check_outputs(longint low_edge);
    longint beat;
    if (!checking || (low_edge >= 1 && low_edge <= FREE_EDGES))
      return;
    beat = (due.size() > 0) ? edge_number - due[0] : -1;
    if (beat >= 0 && beat < 8) begin
      if (m_axis_cmp_tvalid !== 1'b1 || m_axis_cmp_tlast !== (beat == 7))
        fail($sformatf("beat %0d of the frame due at edge %0d: tvalid %b tlast %b",
                       beat, due[0], m_axis_cmp_tvalid, m_axis_cmp_tlast));
      if (beat == 7) begin
        void'(due.pop_front());
        frames_checked++;
      end
    end
    else if (m_axis_cmp_tvalid !== 1'b0 || m_axis_cmp_tlast !== 1'b0 || m_axis_cmp_tdata !== '0)
      fail($sformatf("output where none is due%s: tvalid %b tlast %b tdata %h",
                     low_edge > 0 ? $sformatf(" at edge %0d with rst_n low", low_edge) : "",
                     m_axis_cmp_tvalid, m_axis_cmp_tlast, m_axis_cmp_tdata));
  endtask

  // CYCLE
  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  longint low_edges;

  // Drives the inputs sampled at edge_number, after checking what the
  // receiver sees there, and waits for the falling edge after it
  task automatic step(bit valid, logic [71:0] data, bit last);
    if (rst_n === 1'b0)
      low_edges++;
    else
      low_edges = 0;
    check_outputs(low_edges);
    s_axis_car_tvalid = valid;
    s_axis_car_tdata = valid ? data : {8'(random64()), random64()};
    s_axis_car_tlast = valid ? last : random64() & 1;
    @(negedge clk_core);
    edge_number++;
    if (edge_number > WATCHDOG_EDGES) begin
      fail("watchdog");
      finish_run();
    end
  endtask

  task automatic idle_until(longint until_edge);
    while (edge_number < until_edge)
      step(1'b0, '0, 1'b0);
  endtask

  // A frame of eight beats back to back whose packet is a no-operation, so
  // that it changes no setting; its output frame is due 40 edges after the
  // edge that takes its last beat
  task automatic send_frame();
    logic [63:0] packet;
    packet = random64();
    packet[3:0] = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (k == 7)
        due.push_back(edge_number + LATENCY);
      step(1'b1, {packet[8*k +: 8], random64()}, k == 7);
    end
  endtask

  // rst_n low at edges P + 1 to P + 4, high again from edge 1 = P + 5, then
  // the clear: beats sampled at edges 1 to 259 are ignored
  task automatic reset_after(longint p);
    drop_edge = p;
    idle_until(p + 1);
    due.delete();
    idle_until(p + 1 + RESET_EDGES);
    if (low_edges != RESET_EDGES)
      fail($sformatf("rst_n low at %0d edges, meant %0d", low_edges, RESET_EDGES));
    rst_n = 1'b1;
    release_edge = edge_number;
    resets++;
    // Random beats during the clear, which must all be ignored
    while (edge_number < release_edge + FIRST_BEAT_EDGE - 1)
      step(random64() & 1, {8'(random64()), random64()}, random64() & 1);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    edge_number = 0;
    @(negedge clk_core);
    edge_number = 1;

    // Power-up reset of 8 edges, checked from its fifth edge
    repeat (4)
      step(1'b0, '0, 1'b0);
    checking = 1;
    repeat (4)
      step(1'b0, '0, 1'b0);
    rst_n = 1'b1;
    release_edge = edge_number;
    idle_until(release_edge + FIRST_BEAT_EDGE - 1);

    for (int j = 0; j <= FREE_EDGES + 7; j++) begin
      longint seen;
      send_frame();
      send_frame();
      // beat 7 of the second frame is seen at edge P + j
      seen = due[1] + 7;
      $display("reset %0d: beat 7 of the frame due at edge %0d seen at edge P + %0d, rst_n low at edges %0d to %0d",
               resets + 1, due[1], j, seen - j + 1, seen - j + RESET_EDGES);
      reset_after(seen - j);
    end

    // Frames after the last clear, all seen whole
    repeat (3)
      send_frame();
    idle_until(due[$] + 10);
    if (due.size() != 0)
      fail("frames still due at the end");
    finish_run();
  end

endmodule
