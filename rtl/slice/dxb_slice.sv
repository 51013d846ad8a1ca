// Hardened slice that builds the composite sums of four remotes.
module dxb_slice
  import dxb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        car_valid,
  input  logic [2:0]  car_index,
  input  logic [63:0] car_beat,
  input  logic        car_swap,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_mem,
  input  logic [3:0]  cfg_addr,
  input  logic [45:0] cfg_data,
  output logic        drn_valid,
  output logic        drn_pair,
  output logic [91:0] drn_data,
  input  logic        scan_en,
  // Scan chains are stitched after placement, so the RTL leaves scan_in and
  // test_mode unread and drives scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int BANK_BITS = REMOTE_BITS - $clog2(LANES);

  logic                                   rst;
  logic                                   car_valid_q;
  logic [INDEX_BITS-1:0]                  car_index_q;
  logic [BEAT_BITS-1:0]                   car_beat_q;
  logic                                   car_swap_q;
  logic                                   cfg_valid_q;
  logic [1:0]                             cfg_mem_q;
  logic [PAGE_ADDR_BITS-1:0]              cfg_addr_q;
  logic [TABLE_DATA_BITS-1:0]             cfg_data_q;
  logic                                   commit;
  logic [6:0]                             table_route;
  logic [6:0]                             entry_route;
  logic [6:0]                             lane_route;
  logic                                   drain;
  logic [SLOT_BITS-1:0]                   frame_number;
  logic                                   restart;
  logic                                   clearing;
  logic [SLOT_BITS-1:0]                   clear_addr;
  logic [BEATS*BEAT_BITS-1:0]             frame;
  logic [TABLE_MEMS*TABLE_DATA_BITS-1:0]  word;
  logic [LANES-1:0]                       route_active;
  logic [LANES-1:0][BANK_BITS-1:0]        route_bank;
  logic [LANES-1:0][SLOT_BITS-1:0]        route_slot;
  logic [LANES-1:0][PRODUCT_BITS-1:0]     product_i;
  logic [LANES-1:0][PRODUCT_BITS-1:0]     product_q;
  logic                                   bist_run;
  logic                                   bist_complete;
  logic [SLOT_BITS-1:0]                   bist_addr;
  logic                                   bist_write;
  logic                                   bist_read;
  logic [TABLE_DATA_BITS-1:0]             bist_wdata;
  logic                                   bist_check;
  logic [TABLE_DATA_BITS-1:0]             bist_expect;
  logic [TABLE_MEMS-1:0]                  table_error;
  logic [SLICE_REMOTES-1:0]               bank_error;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      car_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      car_valid_q <= car_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    car_index_q <= car_index;
    car_beat_q <= car_beat;
    car_swap_q <= car_swap;
    cfg_mem_q <= cfg_mem;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign commit = car_valid_q && (car_index_q == INDEX_BITS'(BEATS - 1));

  // SCHEDULE AND CLEAR
  dxb_slice_schedule u_schedule (
    .clk          (clk),
    .rst          (rst),
    .commit       (commit),
    .swap         (car_swap_q),
    .table_route  (table_route),
    .entry_route  (entry_route),
    .lane_route   (lane_route),
    .drain        (drain),
    .frame_number (frame_number),
    .restart      (restart)
  );

  dxb_slice_clear u_clear (
    .clk        (clk),
    .rst        (rst),
    .clearing   (clearing),
    .clear_addr (clear_addr)
  );

  // FRAME BUFFER
  dxb_slice_frame_buffer u_frame_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_valid (car_valid_q),
    .beat_index (car_index_q),
    .beat       (car_beat_q),
    .commit     (commit),
    .frame      (frame)
  );

  // ROUTE TABLE
  dxb_slice_route_table #(
    .LANES (LANES)
  ) u_route_table (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .commit      (commit),
    .swap        (car_swap_q),
    .table_route (table_route),
    .cfg_valid   (cfg_valid_q),
    .cfg_mem     (cfg_mem_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_data    (cfg_data_q),
    .clearing    (clearing),
    .clear_addr  (clear_addr),
    .word        (word),
    .bist_run    (bist_run),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (table_error)
  );

  // LANES
  // With one lane, odd routes take entry 1 of the word read for the route
  // before. With two lanes, lane l always takes entry l.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ENTRY_BITS-1:0] entry;

    if (LANES == 1) begin : g_entry_pair
      assign entry = (entry_route[1] || entry_route[3] || entry_route[5]) ? word[ENTRY_BITS +: ENTRY_BITS] : word[0 +: ENTRY_BITS];
    end else begin : g_entry_own
      assign entry = word[l * ENTRY_BITS +: ENTRY_BITS];
    end

    dxb_slice_lane #(
      .BANK_BITS (BANK_BITS)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .frame        (frame),
      .entry        (entry),
      .entry_route  (entry_route),
      .lane_route   (lane_route),
      .frame_number (frame_number),
      .restart      (restart),
      .route_active (route_active[l]),
      .route_bank   (route_bank[l]),
      .route_slot   (route_slot[l]),
      .product_i    (product_i[l]),
      .product_q    (product_q[l])
    );
  end

  // ACCUMULATOR
  dxb_slice_accumulator #(
    .LANES     (LANES),
    .BANK_BITS (BANK_BITS)
  ) u_accum (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .route_active (route_active),
    .route_bank   (route_bank),
    .route_slot   (route_slot),
    .product_i    (product_i),
    .product_q    (product_q),
    .drain        (drain),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .drn_valid    (drn_valid),
    .drn_pair     (drn_pair),
    .drn_data     (drn_data),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bank_error)
  );

  // MEMORY BIST
  dxb_mbist_ctrl #(
    .ADDR_BITS (SLOT_BITS),
    .DATA_BITS (TABLE_DATA_BITS)
  ) u_mbist (
    .clk      (clk),
    .rst      (rst),
    .bist_en  (bist_en),
    .run      (bist_run),
    .done     (bist_complete),
    .addr     (bist_addr),
    .write    (bist_write),
    .read     (bist_read),
    .wdata    (bist_wdata),
    .check    (bist_check),
    .expected (bist_expect)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_complete;
      bist_fail <= |{table_error, bank_error};
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
