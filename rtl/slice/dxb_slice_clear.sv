// Post-reset clear of every route-table word and every bank slot.
module dxb_slice_clear
  import dxb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clearing,
  output logic [SLOT_BITS-1:0] clear_addr
);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + SLOT_BITS'(1);
      clearing <= (clear_addr != '1);
    end
  end

endmodule
