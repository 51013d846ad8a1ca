// Accumulator bank memory with its BIST port.
module dxb_mem_rf32x46 (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] rdata,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] wdata,
  input  logic        bist_run,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [4:0]  bist_addr,
  input  logic [45:0] bist_wdata,
  input  logic        bist_check,
  input  logic [45:0] bist_expect,
  output logic        bist_error
);

  logic        ram_read;
  logic [4:0]  ram_read_addr;
  logic        ram_write;
  logic [4:0]  ram_write_addr;
  logic [45:0] ram_wdata;

  // BIST SELECT
  assign ram_read = bist_run ? bist_read : read_enable;
  assign ram_read_addr = bist_run ? bist_addr : read_addr;
  assign ram_write = bist_run ? bist_write : write_enable;
  assign ram_write_addr = bist_run ? bist_addr : write_addr;
  assign ram_wdata = bist_run ? bist_wdata : wdata;

  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .ren_in    (ram_read),
    .raddr_in  (ram_read_addr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (ram_write),
    .waddr_in  (ram_write_addr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({46{1'b1}})
  );

  // FAIL FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_error <= 1'b0;
    end else if (bist_check && (rdata != bist_expect)) begin
      bist_error <= 1'b1;
    end
  end

endmodule
