// Per-remote delay of the long-reach top in eight single-port memories, one remote-sample a word.
module dxb_lr_delay
  import dxb_pkg::*;
  import dxb_lr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    frame_start,
  input  logic [DELAY_MEMS-1:0][DELAY_DATA_BITS-1:0] round_data,
  input  logic                                    frame_page,
  input  logic                                    frame_delay_write,
  input  logic [3:0]                              frame_delay_remote,
  input  logic [LR_DELAY_BITS-1:0]                frame_delay_value,
  output logic                                    frame_advance,
  output logic [WAVE_STEPS-1:0]                   wave,
  output logic [DELAY_MEMS-1:0][LR_HALF_BITS-1:0] read_data,
  output logic [DELAY_MEMS-1:0]                   read_zero,
  output logic                                    accept_start,
  input  logic                                    bist_run,
  input  logic                                    bist_write,
  input  logic                                    bist_read,
  input  logic [LR_ADDR_BITS-1:0]                 bist_addr,
  input  logic [LR_WORD_BITS-1:0]                 bist_wdata,
  input  logic                                    bist_check,
  input  logic [LR_WORD_BITS-1:0]                 bist_expect,
  output logic [DELAY_MEMS-1:0]                   bist_error
);

  localparam int START_BITS = 8;

  logic [START_BITS-1:0]                       start_count;
  logic                                        starting;
  logic [LR_DELAY_BITS-1:0]                    write_pointer;  // frame number mod 1024
  logic [LR_DELAY_BITS-1:0]                    frame_count;    // frames since reset, held at 1023
  logic [LR_DELAY_BITS-1:0]                    read_count;     // count of the frame read after step 7
  logic [1:0][REMOTES-1:0][LR_DELAY_BITS-1:0]  delay;          // two copies, roles set by the page
  logic [1:0][REMOTES-1:0]                     delay_clk;
  logic [LR_DELAY_BITS-1:0]                    delay_store;
  logic [DELAY_MEMS-1:0]                       mem_enable;
  logic [DELAY_MEMS-1:0]                       mem_write;
  logic [DELAY_MEMS-1:0][LR_ADDR_BITS-1:0]     mem_addr;
  logic [DELAY_MEMS-1:0]                       mem_page;
  logic [DELAY_MEMS-1:0]                       mem_zero;
  logic [DELAY_MEMS-1:0][LR_HALF_BITS-1:0]     mem_wdata;
  logic [DELAY_MEMS-1:0]                       wdata_clk;
  logic [DELAY_MEMS-1:0][LR_WORD_BITS-1:0]     write_word;
  // The spare bits are written zero and never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DELAY_MEMS-1:0][LR_WORD_BITS-1:0]     read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // FRAME WAVE
  // Bit j is set j + 1 cycles after slice 0 drains pair 0 of a frame. Memory
  // k writes its even remote at step k and its odd remote at step k + 1, and
  // reads them at steps k + 6 and k + 7, so its four operations fit in eight
  // cycles and never meet those of the next frame. The next frame's writes
  // must also follow these reads, because a delay of 1023 reads the word
  // that the next frame writes.
  always_ff @(posedge clk) begin
    if (rst) begin
      wave <= '0;
    end else begin
      wave <= {wave[WAVE_STEPS-2:0], frame_start};
    end
  end

  assign frame_advance = wave[7];

  // START COUNT
  // The memories are not cleared after reset, but the start keeps its 256
  // cycles, so that beats are taken from edge 260 after reset. The ingress is
  // told at count 253: one cycle here, one in its acceptance flag, and one at
  // its port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
      starting <= 1'b1;
      accept_start <= 1'b0;
    end else begin
      if (starting) begin
        start_count <= start_count + START_BITS'(1);
      end
      if (start_count == '1) begin
        starting <= 1'b0;
      end
      accept_start <= starting && (start_count == START_BITS'(253));
    end
  end

  // WRITE POINTER AND FRAME COUNT
  // Both move on after each frame's writes at step 7, and the reads made
  // after that step take the count from before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      frame_count <= '0;
    end else if (wave[7]) begin
      write_pointer <= write_pointer + LR_DELAY_BITS'(1);
      if (frame_count != '1) begin
        frame_count <= frame_count + LR_DELAY_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wave[7]) begin
      read_count <= frame_count;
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

      logic [LR_DELAY_BITS-1:0] setting;

      always_ff @(posedge delay_clk[c][r]) begin
        setting <= delay_store;
      end

      assign delay[c][r] = setting;
    end
  end

  // MEMORY CONTROL
  // The top address bit selects the remote, 0 for the even one. The pointer
  // moves on at step 7, so the operations made after it subtract one more to
  // address the same frame. A read of a frame n below the remote's delay is
  // flagged, since its word was not written after reset.
  for (genvar k = 0; k < DELAY_MEMS; k++) begin : g_control
    localparam logic ODD_WRITE_LATE = (k >= 7);
    localparam logic EVEN_LATE = (k >= 2);
    localparam logic ODD_LATE = (k >= 1);

    logic [LR_DELAY_BITS-1:0] even_delay;
    logic [LR_DELAY_BITS-1:0] odd_delay;
    logic [LR_DELAY_BITS-1:0] even_frame;
    logic [LR_DELAY_BITS-1:0] odd_frame;
    logic [LR_DELAY_BITS-1:0] even_index;
    logic [LR_DELAY_BITS-1:0] odd_index;

    assign even_delay = delay[mem_page[k]][2*k];
    assign odd_delay = delay[mem_page[k]][2*k+1];
    assign even_frame = EVEN_LATE ? read_count : frame_count;
    assign odd_frame = ODD_LATE ? read_count : frame_count;
    assign even_index = write_pointer - even_delay - LR_DELAY_BITS'(EVEN_LATE);
    assign odd_index = write_pointer - odd_delay - LR_DELAY_BITS'(ODD_LATE);

    always_ff @(posedge clk) begin
      if (rst) begin
        mem_enable[k] <= 1'b0;
        mem_write[k] <= 1'b0;
      end else begin
        mem_enable[k] <= wave[k] || wave[k+1] || wave[k+6] || wave[k+7];
        mem_write[k] <= wave[k] || wave[k+1];
      end
    end

    always_ff @(posedge clk) begin
      if (wave[k]) begin
        mem_addr[k] <= {1'b0, write_pointer};
        mem_page[k] <= frame_page;
      end else if (wave[k+1]) begin
        mem_addr[k] <= {1'b1, write_pointer - LR_DELAY_BITS'(ODD_WRITE_LATE)};
      end else if (wave[k+6]) begin
        mem_addr[k] <= {1'b0, even_index};
        mem_zero[k] <= (even_frame < even_delay);
      end else if (wave[k+7]) begin
        mem_addr[k] <= {1'b1, odd_index};
        mem_zero[k] <= (odd_frame < odd_delay);
      end
    end

    // The write data is registered with the controls, so that the pair can
    // be replaced by the next frame's drain before memories 6 and 7 write
    // their odd remote, and so that the register stands beside its memory
    // rather than at the rounding.
    dxb_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (wave[k] || wave[k+1]),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk[k])
    );

    always_ff @(posedge wdata_clk[k]) begin
      mem_wdata[k] <= wave[k] ? round_data[k][LR_HALF_BITS-1:0] : round_data[k][2*LR_HALF_BITS-1:LR_HALF_BITS];
    end

    assign write_word[k] = {{(LR_WORD_BITS-LR_HALF_BITS){1'b0}}, mem_wdata[k]};
    assign read_data[k] = read_word[k][LR_HALF_BITS-1:0];
  end

  // The flags follow the memory controls by one cycle, as the read data does.
  always_ff @(posedge clk) begin
    read_zero <= mem_zero;
  end

  // MEMORIES
  dxb_lr_mem_sp2048x39 u_mem0 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[0]),
    .write_enable (mem_write[0]),
    .addr         (mem_addr[0]),
    .wdata        (write_word[0]),
    .rdata        (read_word[0]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[0])
  );

  dxb_lr_mem_sp2048x39 u_mem1 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[1]),
    .write_enable (mem_write[1]),
    .addr         (mem_addr[1]),
    .wdata        (write_word[1]),
    .rdata        (read_word[1]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[1])
  );

  dxb_lr_mem_sp2048x39 u_mem2 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[2]),
    .write_enable (mem_write[2]),
    .addr         (mem_addr[2]),
    .wdata        (write_word[2]),
    .rdata        (read_word[2]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[2])
  );

  dxb_lr_mem_sp2048x39 u_mem3 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[3]),
    .write_enable (mem_write[3]),
    .addr         (mem_addr[3]),
    .wdata        (write_word[3]),
    .rdata        (read_word[3]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[3])
  );

  dxb_lr_mem_sp2048x39 u_mem4 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[4]),
    .write_enable (mem_write[4]),
    .addr         (mem_addr[4]),
    .wdata        (write_word[4]),
    .rdata        (read_word[4]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[4])
  );

  dxb_lr_mem_sp2048x39 u_mem5 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[5]),
    .write_enable (mem_write[5]),
    .addr         (mem_addr[5]),
    .wdata        (write_word[5]),
    .rdata        (read_word[5]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[5])
  );

  dxb_lr_mem_sp2048x39 u_mem6 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[6]),
    .write_enable (mem_write[6]),
    .addr         (mem_addr[6]),
    .wdata        (write_word[6]),
    .rdata        (read_word[6]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[6])
  );

  dxb_lr_mem_sp2048x39 u_mem7 (
    .clk          (clk),
    .rst          (rst),
    .enable       (mem_enable[7]),
    .write_enable (mem_write[7]),
    .addr         (mem_addr[7]),
    .wdata        (write_word[7]),
    .rdata        (read_word[7]),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[7])
  );

endmodule
