// Per-remote delay in eight single-port memories, with the post-reset clear.
module dxb_delay
  import dxb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       frame_start,
  input  logic [DELAY_MEMS-1:0][DELAY_DATA_BITS-1:0] round_data,
  input  logic                                       frame_page,
  input  logic                                       frame_delay_write,
  input  logic [3:0]                                 frame_delay_remote,
  input  logic [DELAY_BITS-1:0]                      frame_delay_value,
  output logic                                       frame_advance,
  output logic [WAVE_STEPS-1:0]                      wave,
  output logic [DELAY_MEMS-1:0][DELAY_DATA_BITS-1:0] read_data,
  output logic                                       accept_start,
  input  logic                                       bist_run,
  input  logic                                       bist_write,
  input  logic                                       bist_read,
  input  logic [DELAY_ADDR_BITS-1:0]                 bist_addr,
  input  logic [DELAY_DATA_BITS-1:0]                 bist_wdata,
  input  logic                                       bist_check,
  input  logic [DELAY_DATA_BITS-1:0]                 bist_expect,
  output logic [DELAY_MEMS-1:0]                      bist_error
);

  logic [DELAY_ADDR_BITS-1:0]                    write_pointer;
  logic                                          clearing;
  logic [1:0][REMOTES-1:0][DELAY_BITS-1:0]       delay;        // two copies, roles set by the page
  logic [1:0][REMOTES-1:0]                       delay_clk;
  logic [DELAY_BITS-1:0]                         delay_store;
  logic [DELAY_MEMS-1:0]                         mem_enable;
  logic [DELAY_MEMS-1:0]                         mem_write;
  logic [DELAY_MEMS-1:0][DELAY_ADDR_BITS-1:0]    mem_addr;
  logic [DELAY_MEMS-1:0]                         mem_page;
  logic                                          clear_run;
  logic                                          clear_write;
  logic [DELAY_ADDR_BITS-1:0]                    clear_addr;

  // FRAME WAVE
  // Bit j is set j + 1 cycles after slice 0 drains pair 0 of a frame. Memory
  // k is written at step k and read at steps k + 6 and k + 7, so its three
  // operations fit in eight cycles and never meet those of the next frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      wave <= '0;
    end else begin
      wave <= {wave[WAVE_STEPS-2:0], frame_start};
    end
  end

  assign frame_advance = wave[7];

  // WRITE POINTER AND CLEAR
  // After reset the pointer runs through every word once with the clear,
  // wraps to zero for frame 0, and then moves on after each frame's writes.
  // The clear writes its last word at edge 260 after reset, and beats are
  // taken from that edge on, so the ingress is told at pointer 253: one
  // cycle here, one in its acceptance flag, and one at its port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      clearing <= 1'b1;
      accept_start <= 1'b0;
    end else begin
      if (clearing || wave[7]) begin
        write_pointer <= write_pointer + DELAY_ADDR_BITS'(1);
      end
      if (write_pointer == '1) begin
        clearing <= 1'b0;
      end
      accept_start <= clearing && (write_pointer == DELAY_ADDR_BITS'(253));
    end
  end

  // DELAY SETTINGS
  // A write from frame n goes to the copy that is shadow for frame n. It is
  // stored after frame n - 1 has made its last read, since after a swap in
  // frame n that copy was still active for frame n - 1.
  assign delay_store = rst ? '0 : frame_delay_value;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar r = 0; r < REMOTES; r++) begin : g_remote
      dxb_clock_gate u_gate (
        .clk       (clk),
        .enable    (rst || (wave[7] && frame_delay_write && (frame_delay_remote == 4'(r)) && (frame_page != 1'(c)))),
        .scan_en   (scan_en),
        .gated_clk (delay_clk[c][r])
      );

      logic [DELAY_BITS-1:0] setting;

      always_ff @(posedge delay_clk[c][r]) begin
        setting <= delay_store;
      end

      assign delay[c][r] = setting;
    end
  end

  // MEMORY CONTROL
  // The pointer moves on at step 7, so the reads made after it subtract one
  // more to address the same frame.
  for (genvar k = 0; k < DELAY_MEMS; k++) begin : g_control
    localparam logic EVEN_LATE = (k >= 2);
    localparam logic ODD_LATE = (k >= 1);

    logic [DELAY_ADDR_BITS-1:0] even_addr;
    logic [DELAY_ADDR_BITS-1:0] odd_addr;

    assign even_addr = write_pointer - delay[mem_page[k]][2*k] - DELAY_ADDR_BITS'(EVEN_LATE);
    assign odd_addr = write_pointer - delay[mem_page[k]][2*k+1] - DELAY_ADDR_BITS'(ODD_LATE);

    always_ff @(posedge clk) begin
      if (rst) begin
        mem_enable[k] <= 1'b0;
        mem_write[k] <= 1'b0;
      end else begin
        mem_enable[k] <= wave[k] || wave[k+6] || wave[k+7];
        mem_write[k] <= wave[k];
      end
    end

    always_ff @(posedge clk) begin
      if (wave[k]) begin
        mem_addr[k] <= write_pointer;
        mem_page[k] <= frame_page;
      end else if (wave[k+6]) begin
        mem_addr[k] <= even_addr;
      end else if (wave[k+7]) begin
        mem_addr[k] <= odd_addr;
      end
    end
  end

  // TEST PORT
  // The clear writes through the memories' test port. The controller drives
  // zero data while it is idle, and takes the port over when it runs.
  assign clear_run = bist_run || clearing;
  assign clear_write = bist_write || !bist_run;
  assign clear_addr = bist_run ? bist_addr : write_pointer;

  // MEMORIES
  dxb_mem_sp256x64 u_mem0 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[0]),
    .write_enable (mem_write[0]),
    .addr         (mem_addr[0]),
    .wdata        (round_data[0]),
    .rdata        (read_data[0]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[0])
  );

  dxb_mem_sp256x64 u_mem1 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[1]),
    .write_enable (mem_write[1]),
    .addr         (mem_addr[1]),
    .wdata        (round_data[1]),
    .rdata        (read_data[1]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[1])
  );

  dxb_mem_sp256x64 u_mem2 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[2]),
    .write_enable (mem_write[2]),
    .addr         (mem_addr[2]),
    .wdata        (round_data[2]),
    .rdata        (read_data[2]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[2])
  );

  dxb_mem_sp256x64 u_mem3 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[3]),
    .write_enable (mem_write[3]),
    .addr         (mem_addr[3]),
    .wdata        (round_data[3]),
    .rdata        (read_data[3]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[3])
  );

  dxb_mem_sp256x64 u_mem4 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[4]),
    .write_enable (mem_write[4]),
    .addr         (mem_addr[4]),
    .wdata        (round_data[4]),
    .rdata        (read_data[4]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[4])
  );

  dxb_mem_sp256x64 u_mem5 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[5]),
    .write_enable (mem_write[5]),
    .addr         (mem_addr[5]),
    .wdata        (round_data[5]),
    .rdata        (read_data[5]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[5])
  );

  dxb_mem_sp256x64 u_mem6 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[6]),
    .write_enable (mem_write[6]),
    .addr         (mem_addr[6]),
    .wdata        (round_data[6]),
    .rdata        (read_data[6]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[6])
  );

  dxb_mem_sp256x64 u_mem7 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[7]),
    .write_enable (mem_write[7]),
    .addr         (mem_addr[7]),
    .wdata        (round_data[7]),
    .rdata        (read_data[7]),
    .bist_run     (clear_run),
    .bist_write   (clear_write),
    .bist_read    (bist_read),
    .bist_addr    (clear_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[7])
  );

endmodule
