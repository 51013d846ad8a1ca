// Stand-in top whose bist_done comes from a register that no reset reaches.
module dxb (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        s_axis_car_tvalid,
  input  logic [71:0] s_axis_car_tdata,
  input  logic        s_axis_car_tlast,
  output logic        m_axis_cmp_tvalid,
  output logic [71:0] m_axis_cmp_tdata,
  output logic        m_axis_cmp_tlast,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m_axis_cmp_tvalid <= 1'b0;
      m_axis_cmp_tlast <= 1'b0;
      m_axis_cmp_tdata <= '0;
      bist_fail <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bist_en) begin
      bist_done <= 1'b1;
    end
  end

  assign scan_out = '0;

endmodule
