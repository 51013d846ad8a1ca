// Simulation model of the 2048 x 39 single-port long-reach delay memory.
module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] mem [0:2047];

  // A write cycle returns the old word, and the output holds while disabled.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // PLANTED FAULTS
  // In the memory tests whose +memory_fault entry names this instance, a
  // write of all ones to word 1224 inverts bit 17 of word 1225, or with @zeros
  // a write of all zeros to word 1224 sets that bit. Both words have the top
  // address bit set. The first inverts on every such write, not on a change,
  // so a test that writes the word twice in a row cancels it.
  longint unsigned ones_tests;
  longint unsigned zeros_tests;

  initial begin
    ones_tests = memory_fault_pkg::plant($sformatf("%m"), "ones", "a write of all ones to word 1224 inverts bit 17 of word 1225");
    zeros_tests = memory_fault_pkg::plant($sformatf("%m"), "zeros", "a write of all zeros to word 1224 sets bit 17 of word 1225");
  end

  always @(posedge clk) begin
    if (ce_in && we_in && addr_in == 11'd1224 && wd_in == {39{1'b1}} && memory_fault_pkg::armed(ones_tests)) begin
      mem[1225][17] <= !mem[1225][17];
    end
    if (ce_in && we_in && addr_in == 11'd1224 && wd_in == '0 && memory_fault_pkg::armed(zeros_tests)) begin
      mem[1225][17] <= 1'b1;
    end
  end

endmodule
