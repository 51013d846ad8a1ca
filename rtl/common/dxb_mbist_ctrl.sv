// March C- controller for memories that share an address width.
module dxb_mbist_ctrl #(
  parameter int ADDR_BITS = 5,
  parameter int DATA_BITS = 46
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 bist_en,
  output logic                 run,
  output logic                 done,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 write,
  output logic                 read,
  output logic [DATA_BITS-1:0] wdata,
  output logic                 check,
  output logic [DATA_BITS-1:0] expected  // expect is a reserved word
);

  // March elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;  // up, w0
  localparam logic [2:0] UP_ZERO = 3'd1;     // up, r0 w1
  localparam logic [2:0] UP_ONE = 3'd2;      // up, r1 w0
  localparam logic [2:0] DOWN_ZERO = 3'd3;   // down, r0 w1
  localparam logic [2:0] DOWN_ONE = 3'd4;    // down, r1 w0
  localparam logic [2:0] READ_ZERO = 3'd5;   // up, r0

  logic [2:0] element;
  logic       write_phase;  // second operation of a read-write pair
  logic       expect_one;
  logic       pair_element;
  logic       descending;
  logic       last_addr;
  logic       element_end;
  logic [ADDR_BITS-1:0] next_addr;

  // OPERATION DECODE
  assign pair_element = (element != WRITE_ZERO) && (element != READ_ZERO);
  assign descending = (element == DOWN_ZERO) || (element == DOWN_ONE);
  assign last_addr = descending ? (addr == '0) : (addr == '1);
  assign element_end = last_addr && (write_phase || !pair_element);
  assign next_addr = descending ? addr - ADDR_BITS'(1) : addr + ADDR_BITS'(1);

  assign write = run && ((element == WRITE_ZERO) || (pair_element && write_phase));
  assign read = run && ((element == READ_ZERO) || (pair_element && !write_phase));
  assign wdata = {DATA_BITS{(element == UP_ZERO) || (element == DOWN_ZERO)}};

  // SEQUENCE
  // The up elements end on the top address and the down elements on zero.
  // Moving on simply wraps the address, except into DOWN_ZERO and READ_ZERO,
  // which start where the element before them ended.
  always_ff @(posedge clk) begin
    if (rst || !bist_en) begin
      run <= 1'b0;
      done <= 1'b0;
      element <= WRITE_ZERO;
      write_phase <= 1'b0;
      addr <= '0;
    end else if (run) begin
      write_phase <= pair_element && !write_phase;
      if (element_end && (element == READ_ZERO)) begin
        run <= 1'b0;
      end else if (element_end) begin
        element <= element + 3'd1;
        if ((element != UP_ONE) && (element != DOWN_ONE)) begin
          addr <= next_addr;
        end
      end else if (write_phase || !pair_element) begin
        addr <= next_addr;
      end
    end else if (check) begin
      done <= 1'b1;
    end else if (!done) begin
      run <= 1'b1;
    end
  end

  // READ CHECK
  // The wrappers compare in the cycle after the read edge, and done rises
  // together with the flag that the last read may set.
  always_ff @(posedge clk) begin
    if (rst || !bist_en) begin
      check <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      check <= read;
      expect_one <= (element == UP_ONE) || (element == DOWN_ONE);
    end
  end

  assign expected = {DATA_BITS{expect_one}};

endmodule
