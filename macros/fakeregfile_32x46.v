// Simulation model of the 32 x 46 register file used for accumulator banks.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written at the same edge returns the old word, and
  // the output holds while disabled.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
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

  always @(posedge wclk) begin
    if (wen_in && waddr_in == 5'd20 && wdata_in == {46{1'b1}} && memory_fault_pkg::armed(ones_tests)) begin
      mem[21][3] <= !mem[21][3];
    end
    if (wen_in && waddr_in == 5'd20 && wdata_in == '0 && memory_fault_pkg::armed(zeros_tests)) begin
      mem[21][3] <= 1'b1;
    end
  end

endmodule
