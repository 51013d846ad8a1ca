// Remote banks with the one-cycle read-modify-write, the drain and the clear.
module dxb_slice_accumulator
  import dxb_pkg::*;
#(
  parameter int LANES = 1,
  parameter int BANK_BITS = 2
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic [LANES-1:0]                            route_active,
  input  logic [LANES-1:0][BANK_BITS-1:0]             route_bank,
  input  logic [LANES-1:0][SLOT_BITS-1:0]             route_slot,
  input  logic [LANES-1:0][PRODUCT_BITS-1:0]          product_i,
  input  logic [LANES-1:0][PRODUCT_BITS-1:0]          product_q,
  input  logic                                        drain,
  input  logic                                        clearing,
  input  logic [SLOT_BITS-1:0]                        clear_addr,
  output logic                                        drn_valid,
  output logic                                        drn_pair,
  output logic [DRAIN_BITS-1:0]                       drn_data,
  input  logic                                        bist_run,
  input  logic                                        bist_write,
  input  logic                                        bist_read,
  input  logic [SLOT_BITS-1:0]                        bist_addr,
  input  logic [BANK_DATA_BITS-1:0]                   bist_wdata,
  input  logic                                        bist_check,
  input  logic [BANK_DATA_BITS-1:0]                   bist_expect,
  output logic [SLICE_REMOTES-1:0]                    bist_error
);

  localparam int BANKS = SLICE_REMOTES;
  localparam int LANE_BANKS = BANKS / LANES;

  logic [BANKS-1:0]                       read_enable;
  logic [BANKS-1:0][SLOT_BITS-1:0]        read_addr;
  logic [BANKS-1:0]                       route_read;
  logic [BANKS-1:0]                       select;       // bank read by the route in the add
  logic [BANKS-1:0]                       forward;      // bank value comes from the forward register
  logic [BANKS-1:0][BANK_DATA_BITS-1:0]   rdata;
  logic [BANKS-1:0][BANK_DATA_BITS-1:0]   bank_value;
  logic [BANKS-1:0]                       write_enable;
  logic [BANKS-1:0][SLOT_BITS-1:0]        write_addr;
  logic [BANKS-1:0][BANK_DATA_BITS-1:0]   wdata;
  logic [LANES-1:0][SLOT_BITS-1:0]        write_slot;
  logic [LANES-1:0][BANK_DATA_BITS-1:0]   operand;
  logic [LANES-1:0][BANK_DATA_BITS-1:0]   sum;
  logic [LANES-1:0][BANK_DATA_BITS-1:0]   forward_sum;
  logic [SLOT_BITS-1:0]                   drain_slot;
  logic                                   drain_clear;
  logic                                   drain_second;
  logic                                   drain_clk;
  logic                                   held_clk;
  logic [DRAIN_BITS-1:0]                  held_pair;

  // BANK READ
  // A bank returns the old word when the route in the add writes the slot
  // being read, so that bank's value is taken from the forward register.
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    localparam int LANE = b / LANE_BANKS;

    assign route_read[b] = route_active[LANE] && (route_bank[LANE] == BANK_BITS'(b % LANE_BANKS));
    assign read_enable[b] = drain || route_read[b];
    assign read_addr[b] = drain ? drain_slot : route_slot[LANE];

    always_ff @(posedge clk) begin
      if (rst) begin
        select[b] <= 1'b0;
        forward[b] <= 1'b0;
      end else begin
        select[b] <= route_read[b];
        forward[b] <= select[b] && (write_slot[LANE] == read_addr[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= route_slot;
  end

  // ADD
  // Bank data, forward select, read select and the add form the one-cycle
  // loop. In a clear cycle no bank is selected and the product is zero, so
  // the sum written is zero without a multiplexer behind the adder.
  for (genvar b = 0; b < BANKS; b++) begin : g_value
    assign bank_value[b] = forward[b] ? forward_sum[b / LANE_BANKS] : rdata[b];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_add
    always_comb begin
      operand[l] = '0;
      for (int k = 0; k < LANE_BANKS; k++) begin
        if (select[l * LANE_BANKS + k]) begin
          operand[l] = operand[l] | bank_value[l * LANE_BANKS + k];
        end
      end
    end

    assign sum[l][ACC_BITS-1:0] = operand[l][ACC_BITS-1:0] + ACC_BITS'($signed(product_i[l]));
    assign sum[l][2*ACC_BITS-1:ACC_BITS] = operand[l][2*ACC_BITS-1:ACC_BITS] + ACC_BITS'($signed(product_q[l]));
  end

  always_ff @(posedge clk) begin
    forward_sum <= sum;
  end

  // BANK WRITE
  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign write_enable[b] = select[b] || drain_clear || clearing;
    assign wdata[b] = sum[b / LANE_BANKS];

    always_comb begin
      if (clearing) begin
        write_addr[b] = clear_addr;
      end else if (drain_clear) begin
        write_addr[b] = drain_slot;
      end else begin
        write_addr[b] = write_slot[b / LANE_BANKS];
      end
    end
  end

  // DRAIN
  // Route 6 holds the write ports in the drain cycle, so the drained slot is
  // written to zero one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_clear <= 1'b0;
      drain_second <= 1'b0;
      drain_slot <= '0;
      drn_valid <= 1'b0;
      drn_pair <= 1'b0;
    end else begin
      drain_clear <= drain;
      drain_second <= drain_clear;
      drain_slot <= drain_slot + SLOT_BITS'(drain_clear);
      drn_valid <= drain_clear || drain_second;
      drn_pair <= drain_second;
    end
  end

  dxb_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (drain_clear),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_pair <= {bank_value[3], bank_value[2]};
  end

  dxb_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_clear || drain_second),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drn_data <= drain_clear ? {bank_value[1], bank_value[0]} : held_pair;
  end

  // BANKS
  dxb_mem_rf32x46 u_bank0 (
    .clk          (clk),
    .rst          (rst),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .rdata        (rdata[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .wdata        (wdata[0]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[0])
  );

  dxb_mem_rf32x46 u_bank1 (
    .clk          (clk),
    .rst          (rst),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .rdata        (rdata[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .wdata        (wdata[1]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[1])
  );

  dxb_mem_rf32x46 u_bank2 (
    .clk          (clk),
    .rst          (rst),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[2]),
    .rdata        (rdata[2]),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[2]),
    .wdata        (wdata[2]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[2])
  );

  dxb_mem_rf32x46 u_bank3 (
    .clk          (clk),
    .rst          (rst),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[3]),
    .rdata        (rdata[3]),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr[3]),
    .wdata        (wdata[3]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[3])
  );

endmodule
