// Dumps the design's nets over the virus window of the top bench.
module virus_dump;

  string file;

  initial begin
    if ($value$plusargs("activity=%s", file)) begin
      wait (dxb_tb.bench != null);
      do @(posedge dxb_tb.clk_core); while (!dxb_tb.bench.counting_routes);
      $dumpfile(file);
      $dumpvars(0, dxb_tb.dut);
      do @(posedge dxb_tb.clk_core); while (dxb_tb.bench.counting_routes);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
