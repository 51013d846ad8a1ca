// Carrier port register, beat counter and framing check.
module dxb_ingress
  import dxb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    s_axis_car_tvalid,
  input  logic [71:0]             s_axis_car_tdata,
  input  logic                    s_axis_car_tlast,
  input  logic                    bist_en,
  input  logic                    accept_start,
  output logic                    beat_valid,
  output logic [INDEX_BITS-1:0]   beat_index,
  output logic [BEAT_BITS-1:0]    beat_data,
  output logic [CONTROL_BITS-1:0] beat_control,
  output logic [7:0]              error_count
);

  logic                  accepting;
  logic                  port_valid;
  logic                  port_last;
  logic [71:0]           port_data;
  logic [INDEX_BITS-1:0] beat_count;
  logic                  discard;   // dropping beats up to the next tlast
  logic                  last_slot;
  logic                  good_beat;
  logic                  framing_error;

  // ACCEPTANCE
  // Beats are taken from the end of the post-reset clear on, and never
  // while the memory test runs.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else if (accept_start) begin
      accepting <= 1'b1;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_car_tvalid && accepting && !bist_en;
    end
  end

  always_ff @(posedge clk) begin
    port_last <= s_axis_car_tlast;
    port_data <= s_axis_car_tdata;
  end

  // FRAMING CHECK
  assign last_slot = (beat_count == INDEX_BITS'(BEATS - 1));
  assign good_beat = port_valid && !discard && (port_last == last_slot);
  assign framing_error = port_valid && !discard && (port_last != last_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      discard <= 1'b0;
      error_count <= '0;
    end else if (port_valid) begin
      if (discard) begin
        discard <= !port_last;
      end else if (framing_error) begin
        beat_count <= '0;
        discard <= !port_last;
        error_count <= error_count + 8'd1;
      end else begin
        beat_count <= beat_count + INDEX_BITS'(1);
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= good_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= beat_count;
    beat_data <= port_data[BEAT_BITS-1:0];
    beat_control <= port_data[71:64];
  end

endmodule
