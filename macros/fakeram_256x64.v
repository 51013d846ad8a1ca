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

  // PLANTED FAULT
  // +memory_fault=fakeram_256x64 gives a coupling fault to every instance
  // whose path holds the text of +memory_fault_in, or to all without it.
  // Each write of all ones to word 200 then inverts bit 17 of word 201. It
  // inverts on every such write, not on a change, so a test that writes the
  // word twice in a row cancels it.
  reg    fault_on;
  string fault_kind;
  string fault_part;
  string fault_path;

  initial begin
    fault_on = 1'b0;
    fault_part = "";
    fault_path = $sformatf("%m");
    if ($value$plusargs("memory_fault=%s", fault_kind) && fault_kind == "fakeram_256x64") begin
      void'($value$plusargs("memory_fault_in=%s", fault_part));
      for (int start = 0; start + fault_part.len() <= fault_path.len(); start++)
        if (fault_path.substr(start, start + fault_part.len() - 1) == fault_part)
          fault_on = 1'b1;
    end
    if (fault_on)
      $display("memory fault in %m: a write of all ones to word 200 inverts bit 17 of word 201");
  end

  always @(posedge clk) begin
    if (fault_on && ce_in && we_in && addr_in == 8'd200 && wd_in == {64{1'b1}}) begin
      mem[201][17] <= !mem[201][17];
    end
  end

endmodule
