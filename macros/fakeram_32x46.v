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

  // PLANTED FAULT
  // +memory_fault=fakeram_32x46 gives a coupling fault to every instance
  // whose path holds the text of +memory_fault_in and that of
  // +memory_fault_and, or to all without them. Netlists rename the levels
  // (u_u_accum in a slice netlist, u_u_slice3 in the top's), so a slice and
  // a memory are given as two texts.
  // Each write of all ones to word 20 then inverts bit 3 of word 21. It
  // inverts on every such write, not on a change, so a test that writes the
  // word twice in a row cancels it.
  reg    fault_on;
  string fault_kind;
  string fault_part;
  string fault_also;
  string fault_path;

  function automatic bit path_holds(string text);
    if (text.len() == 0)
      return 1'b1;
    for (int start = 0; start + text.len() <= fault_path.len(); start++)
      if (fault_path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    fault_on = 1'b0;
    fault_part = "";
    fault_also = "";
    fault_path = $sformatf("%m");
    if ($value$plusargs("memory_fault=%s", fault_kind) && fault_kind == "fakeram_32x46") begin
      void'($value$plusargs("memory_fault_in=%s", fault_part));
      void'($value$plusargs("memory_fault_and=%s", fault_also));
      fault_on = path_holds(fault_part) && path_holds(fault_also);
    end
    if (fault_on)
      $display("memory fault in %m: a write of all ones to word 20 inverts bit 3 of word 21");
  end

  always @(posedge clk) begin
    if (fault_on && ce_in && we_in && addr_in == 5'd20 && wd_in == {46{1'b1}}) begin
      mem[21][3] <= !mem[21][3];
    end
  end

endmodule
