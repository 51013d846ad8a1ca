// Resets the top for the minimum length from an unknown state and checks that no control output is unknown after the clear.
`timescale 1ps/1fs

module reset_tb;

  localparam realtime CORE_PERIOD = 941.176;
  localparam int RESET_EDGES = 4;
  localparam int CLEAR_EDGES = 260;
  localparam int CHECKED_EDGES = 1000;

  // SETUP
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  wire         m_axis_cmp_tvalid;
  wire  [71:0] m_axis_cmp_tdata;
  wire         m_axis_cmp_tlast;
  wire  [19:0] scan_out;
  wire         bist_done;
  wire         bist_fail;

  dxb dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .s_axis_car_tvalid (1'b0),
    .s_axis_car_tdata  (72'd0),
    .s_axis_car_tlast  (1'b0),
    .m_axis_cmp_tvalid (m_axis_cmp_tvalid),
    .m_axis_cmp_tdata  (m_axis_cmp_tdata),
    .m_axis_cmp_tlast  (m_axis_cmp_tlast),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .bist_en           (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // CHECK
  int unknown [string];

  task automatic check_known(input string name, input logic [71:0] value, input int edge_count);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("%s is first unknown at edge %0d after the release: %0b", name, edge_count, value);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endtask

  // Outputs whose value the interface defines after reset are checked.
  // scan_out is defined in shift alone: in function mode it shows the last
  // flop of each chain, which may be a data register without a reset.

  // Every register and memory starts unknown. rst_n is low at exactly
  // RESET_EDGES rising edges and rises in the low phase after the last.
  initial begin
    repeat (RESET_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;

    // Outputs are sampled in the low phase ahead of each edge, from the edge
    // that ends the clear on, so they are the values taken at that edge.
    for (int edge_count = 2; edge_count < CLEAR_EDGES + CHECKED_EDGES; edge_count++) begin
      @(negedge clk_core);
      if (edge_count >= CLEAR_EDGES) begin
        check_known("m_axis_cmp_tvalid", m_axis_cmp_tvalid, edge_count);
        check_known("m_axis_cmp_tlast", m_axis_cmp_tlast, edge_count);
        check_known("bist_done", bist_done, edge_count);
        check_known("bist_fail", bist_fail, edge_count);
        check_known("m_axis_cmp_tdata", m_axis_cmp_tdata, edge_count);
      end
    end

    foreach (unknown[name]) begin
      $display("%s is unknown at %0d of %0d edges after the clear", name, unknown[name], CHECKED_EDGES);
    end
    if (unknown.num() != 0) begin
      $error("RESET FAIL: %0d control outputs are unknown after the clear", unknown.num());
    end else begin
      $display("RESET PASS: every control output is known for %0d edges after the clear", CHECKED_EDGES);
    end
    $finish;
  end

endmodule
