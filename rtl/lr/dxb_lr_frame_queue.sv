// Decoder results of the frames in flight, read by the long-reach delay unit and the egress.
module dxb_lr_frame_queue
  import dxb_pkg::*;
  import dxb_lr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     write,
  input  logic                     write_page,
  input  logic                     write_accepted,
  input  logic [2:0]               write_reason,
  input  logic [4:0]               write_pending,
  input  logic [7:0]               write_errors,
  input  logic                     write_delay_write,
  input  logic [3:0]               write_delay_remote,
  input  logic [LR_DELAY_BITS-1:0] write_delay_value,
  input  logic                     write_mute_write,
  input  logic [REMOTES-LR_DELAY_BITS-1:0] write_mask_high,
  input  logic                     delay_advance,
  output logic                     delay_page,
  output logic                     delay_write,
  output logic [3:0]               delay_remote,
  output logic [LR_DELAY_BITS-1:0] delay_value,
  input  logic                     egress_advance,
  output logic                     egress_page,
  output logic                     egress_accepted,
  output logic [2:0]               egress_reason,
  output logic [4:0]               egress_pending,
  output logic [7:0]               egress_errors,
  output logic                     egress_mute_write,
  output logic [REMOTES-1:0]       egress_mute_mask
);

  // A record is written eight cycles after its frame's last beat and read
  // for the last time 38 cycles after it. Frames are at least eight cycles
  // apart, so four entries never overrun.
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]                  entry_clk;
  logic [ENTRIES-1:0]                  mute_clk;
  logic [ENTRIES-1:0]                  entry_page;
  logic [ENTRIES-1:0]                  entry_accepted;
  logic [ENTRIES-1:0][2:0]             entry_reason;
  logic [ENTRIES-1:0][4:0]             entry_pending;
  logic [ENTRIES-1:0][7:0]             entry_errors;
  logic [ENTRIES-1:0]                  entry_delay_write;
  logic [ENTRIES-1:0][3:0]             entry_delay_remote;
  logic [ENTRIES-1:0][LR_DELAY_BITS-1:0] entry_delay_value;
  logic [ENTRIES-1:0]                  entry_mute_write;
  logic [ENTRIES-1:0][REMOTES-1:0]     entry_mute_mask;
  logic [1:0]                          write_pointer;
  logic [1:0]                          delay_pointer;
  logic [1:0]                          egress_pointer;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      delay_pointer <= '0;
      egress_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(write);
      delay_pointer <= delay_pointer + 2'(delay_advance);
      egress_pointer <= egress_pointer + 2'(egress_advance);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    dxb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic                  page;
    logic                  accepted;
    logic [2:0]            reason;
    logic [4:0]            pending;
    logic [7:0]            errors;
    logic                  delay_store;
    logic [3:0]            remote;
    logic [LR_DELAY_BITS-1:0] value;
    logic                  mute_store;
    logic [REMOTES-LR_DELAY_BITS-1:0] mask_high;

    always_ff @(posedge entry_clk[e]) begin
      page <= write_page;
      accepted <= write_accepted;
      reason <= write_reason;
      pending <= write_pending;
      errors <= write_errors;
      delay_store <= write_delay_write;
      remote <= write_delay_remote;
      value <= write_delay_value;
    end

    // The mute fields have a gate of their own with the same enable, so that
    // the entry's gate keeps the load it had before they were added.
    dxb_clock_gate u_mute_gate (
      .clk       (clk),
      .enable    (write && (write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (mute_clk[e])
    );

    always_ff @(posedge mute_clk[e]) begin
      mute_store <= write_mute_write;
      mask_high <= write_mask_high;
    end

    assign entry_page[e] = page;
    assign entry_accepted[e] = accepted;
    assign entry_reason[e] = reason;
    assign entry_pending[e] = pending;
    assign entry_errors[e] = errors;
    assign entry_delay_write[e] = delay_store;
    assign entry_delay_remote[e] = remote;
    assign entry_delay_value[e] = value;
    assign entry_mute_write[e] = mute_store;
    // The mute mask is packet bits [27:12], whose low ten bits are the
    // delay value's field.
    assign entry_mute_mask[e] = {mask_high, value};
  end

  // READ PORTS
  assign delay_page = entry_page[delay_pointer];
  assign delay_write = entry_delay_write[delay_pointer];
  assign delay_remote = entry_delay_remote[delay_pointer];
  assign delay_value = entry_delay_value[delay_pointer];

  assign egress_page = entry_page[egress_pointer];
  assign egress_accepted = entry_accepted[egress_pointer];
  assign egress_reason = entry_reason[egress_pointer];
  assign egress_pending = entry_pending[egress_pointer];
  assign egress_errors = entry_errors[egress_pointer];
  assign egress_mute_write = entry_mute_write[egress_pointer];
  assign egress_mute_mask = entry_mute_mask[egress_pointer];

endmodule
