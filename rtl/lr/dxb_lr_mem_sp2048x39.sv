// Long-reach delay memory with its BIST port.
module dxb_lr_mem_sp2048x39 (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,
  input  logic        bist_run,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [10:0] bist_addr,
  input  logic [38:0] bist_wdata,
  input  logic        bist_check,
  input  logic [38:0] bist_expect,
  output logic        bist_error
);

  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;

  // BIST SELECT
  assign ram_enable = bist_run ? (bist_read || bist_write) : enable;
  assign ram_write = bist_run ? bist_write : write_enable;
  assign ram_addr = bist_run ? bist_addr : addr;
  assign ram_wdata = bist_run ? bist_wdata : wdata;

  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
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
