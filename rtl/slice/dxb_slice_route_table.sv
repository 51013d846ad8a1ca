// Route table with active and shadow pages in three single-port memories.
module dxb_slice_route_table
  import dxb_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  commit,
  input  logic                                  swap,
  input  logic [6:0]                            table_route,
  input  logic                                  cfg_valid,
  input  logic [1:0]                            cfg_mem,
  input  logic [PAGE_ADDR_BITS-1:0]             cfg_addr,
  input  logic [TABLE_DATA_BITS-1:0]            cfg_data,
  input  logic                                  clearing,
  input  logic [TABLE_ADDR_BITS-1:0]            clear_addr,
  output logic [TABLE_MEMS*TABLE_DATA_BITS-1:0] word,
  input  logic                                  bist_run,
  input  logic                                  bist_write,
  input  logic                                  bist_read,
  input  logic [TABLE_ADDR_BITS-1:0]            bist_addr,
  input  logic [TABLE_DATA_BITS-1:0]            bist_wdata,
  input  logic                                  bist_check,
  input  logic [TABLE_DATA_BITS-1:0]            bist_expect,
  output logic [TABLE_MEMS-1:0]                 bist_error
);

  localparam int ROUTES_PER_WORD = 3 - LANES;

  logic                         active_page;
  logic                         page_next;
  logic                         read_now;
  logic [PAGE_ADDR_BITS-1:0]    read_word;
  logic                         pending;
  logic                         pending_clk;
  logic                         pending_page;
  logic [1:0]                   pending_mem;
  logic [PAGE_ADDR_BITS-1:0]    pending_word;
  logic [TABLE_DATA_BITS-1:0]   pending_data;
  logic                         write_now;
  logic [TABLE_MEMS-1:0]        mem_write;
  logic [TABLE_MEMS-1:0]        mem_enable;
  logic [TABLE_ADDR_BITS-1:0]   mem_addr;
  logic [TABLE_DATA_BITS-1:0]   mem_wdata;

  // PAGES
  // A swap takes effect with the commit beat, so the commit cycle already
  // reads the new page and a write arriving with it goes to the new shadow.
  assign page_next = active_page ^ (commit && swap);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_page <= 1'b0;
    end else begin
      active_page <= page_next;
    end
  end

  // ROUTE READS
  // With one lane a word holds two consecutive routes. The memory output holds
  // the word for the second route, so the cycle between the reads stays idle.
  always_comb begin
    read_now = 1'b0;
    read_word = '0;
    for (int r = 0; r < 7; r++) begin
      if (table_route[r] && (r % ROUTES_PER_WORD == 0)) begin
        read_now = 1'b1;
        read_word = read_word | PAGE_ADDR_BITS'(r / ROUTES_PER_WORD);
      end
    end
  end

  // CONFIGURATION WRITE
  // The write waits for the first cycle that no route read needs. Its page is
  // taken on arrival, so a later swap cannot redirect it.
  dxb_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_page <= !page_next;
    pending_mem <= cfg_mem;
    pending_word <= cfg_addr;
    pending_data <= cfg_data;
  end

  assign write_now = pending && !(|table_route);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (cfg_valid) begin
      pending <= 1'b1;
    end else if (write_now) begin
      pending <= 1'b0;
    end
  end

  // MEMORY PORTS
  for (genvar m = 0; m < TABLE_MEMS; m++) begin : g_port
    assign mem_write[m] = clearing || (write_now && (pending_mem == 2'(m)));
    assign mem_enable[m] = mem_write[m] || read_now;
  end

  always_comb begin
    if (clearing) begin
      mem_addr = clear_addr;
    end else if (read_now) begin
      mem_addr = {page_next, read_word};
    end else begin
      mem_addr = {pending_page, pending_word};
    end
  end

  assign mem_wdata = clearing ? '0 : pending_data;

  // MEMORIES
  dxb_mem_sp32x46 u_mem0 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[0]),
    .write_enable (mem_write[0]),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .rdata        (word[0*TABLE_DATA_BITS +: TABLE_DATA_BITS]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[0])
  );

  dxb_mem_sp32x46 u_mem1 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[1]),
    .write_enable (mem_write[1]),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .rdata        (word[1*TABLE_DATA_BITS +: TABLE_DATA_BITS]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[1])
  );

  dxb_mem_sp32x46 u_mem2 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[2]),
    .write_enable (mem_write[2]),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .rdata        (word[2*TABLE_DATA_BITS +: TABLE_DATA_BITS]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[2])
  );

endmodule
