// Simulation model of the 32 x 46 single-port route-table memory.
module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input  wire [4:0]  addr_in,
  input  wire        we_in,
  input  wire [45:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [45:0] mem [0:31];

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
  // write of all ones to word 20 inverts bit 3 of word 21, or with @zeros a
  // write of all zeros to word 20 sets that bit. The first inverts on every
  // such write, not on a change, so a test that writes the word twice in a
  // row cancels it.
  longint unsigned ones_tests;
  longint unsigned zeros_tests;

  initial begin
    ones_tests = memory_fault_pkg::plant($sformatf("%m"), "ones", "a write of all ones to word 20 inverts bit 3 of word 21");
    zeros_tests = memory_fault_pkg::plant($sformatf("%m"), "zeros", "a write of all zeros to word 20 sets bit 3 of word 21");
  end

  always @(posedge clk) begin
    if (ce_in && we_in && addr_in == 5'd20 && wd_in == {46{1'b1}} && memory_fault_pkg::armed(ones_tests)) begin
      mem[21][3] <= !mem[21][3];
    end
    if (ce_in && we_in && addr_in == 5'd20 && wd_in == '0 && memory_fault_pkg::armed(zeros_tests)) begin
      mem[21][3] <= 1'b1;
    end
  end

endmodule
