// Simulation model of the 256 x 64 single-port delay memory.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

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
  // write of all ones to word 200 inverts bit 17 of word 201, or with @zeros a
  // write of all zeros to word 200 sets that bit. The first inverts on every
  // such write, not on a change, so a test that writes the word twice in a
  // row cancels it.
  longint unsigned ones_tests;
  longint unsigned zeros_tests;

  initial begin
    ones_tests = memory_fault_pkg::plant($sformatf("%m"), "ones", "a write of all ones to word 200 inverts bit 17 of word 201");
    zeros_tests = memory_fault_pkg::plant($sformatf("%m"), "zeros", "a write of all zeros to word 200 sets bit 17 of word 201");
  end

  always @(posedge clk) begin
    if (ce_in && we_in && addr_in == 8'd200 && wd_in == {64{1'b1}} && memory_fault_pkg::armed(ones_tests)) begin
      mem[201][17] <= !mem[201][17];
    end
    if (ce_in && we_in && addr_in == 8'd200 && wd_in == '0 && memory_fault_pkg::armed(zeros_tests)) begin
      mem[201][17] <= 1'b1;
    end
  end

endmodule
