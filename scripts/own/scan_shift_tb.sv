// Shifts a known pattern through every scan chain of a level's netlist and checks it at scan_out.
`timescale 1ps/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 96;
  localparam int SCAN_PERIOD = 10000;
  localparam int CORE_PERIOD = 941;

  // SETUP
  logic              scan_clk = 1'b0;
  logic              clk_core = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // dxb_lr has the ports of dxb
`ifdef DXB_LR
  dxb_lr dut (
`else
  dxb dut (
`endif
    .clk_core          (clk_core),
    .rst_n             (1'b1),
    .s_axis_car_tvalid (1'b0),
    .s_axis_car_tdata  (72'd0),
    .s_axis_car_tlast  (1'b0),
    .m_axis_cmp_tvalid (),
    .m_axis_cmp_tdata  (),
    .m_axis_cmp_tlast  (),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .bist_en           (1'b0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bist_done         (),
    .bist_fail         ()
  );

  // clk_core keeps running, so a clock mux that passed it would corrupt the shift.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
`else
  dxb_slice dut (
    .clk       (scan_clk),
    .rst_n     (1'b1),
    .car_valid (1'b0),
    .car_index (3'd0),
    .car_beat  (64'd0),
    .car_swap  (1'b0),
    .cfg_valid (1'b0),
    .cfg_mem   (2'd0),
    .cfg_addr  (4'd0),
    .cfg_data  (46'd0),
    .drn_valid (),
    .drn_pair  (),
    .drn_data  (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_en   (1'b0),
    .bist_done (),
    .bist_fail ()
  );
`endif

  // PATTERN
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] mixed;
    mixed = (index + 1) * 32'h9e37_79b9 ^ (chain + 1) * 32'h85eb_ca6b;
    mixed = mixed ^ (mixed >> 15);
    return mixed[7];
  endfunction

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTH[chain] > length ? LENGTH[chain] : length;
    end
    return length;
  endfunction

  // SHIFT AND COMPARE

  // Every flop starts unknown, so scan_out must stay X for exactly the
  // chain's length less one edge, and show the pattern from then on. This
  // pins the length as well as the data and the inversion.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    for (int edge_count = 1; edge_count <= longest() + PATTERN_BITS; edge_count++) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edge_count - LENGTH[chain];
        if (index < 0) begin
          if (scan_out[chain] !== 1'bx) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: scan_out is %b after %0d edges, before the first bit can arrive", chain, scan_out[chain], edge_count);
            end
            errors[chain]++;
          end
        end else if (index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: bit %0d arrives as %b, expected %b", chain, index, scan_out[chain], expected);
            end
            errors[chain]++;
          end
          checked[chain]++;
        end
        scan_in[chain] = edge_count < PATTERN_BITS ? pattern_bit(chain, edge_count) : 1'b0;
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d errors", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "not inverted", checked[chain], errors[chain]);
    end
    if (errors.sum() != 0) begin
      $error("SCAN FAIL: %0d errors", errors.sum());
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
