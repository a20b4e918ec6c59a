// March C- engine for one single-port SRAM, with all-zero and all-one data words.
// The six elements are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up. A read is
// checked in the cycle after it, while the SRAM output still holds the data. fail is cleared by
// start and stays set after done until the next start.
module march_engine #(
  parameter  int DEPTH        = 64,
  parameter  int WIDTH        = 256,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    done,
  output logic                    fail,
  output logic                    ce,
  output logic                    we,
  output logic [ADDRESS_BITS-1:0] addr,
  output logic [WIDTH-1:0]        wdata,
  input  logic [WIDTH-1:0]        rdata
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(DEPTH - 1);

  logic                    running;
  logic [2:0]              element;
  logic [ADDRESS_BITS-1:0] address;
  logic                    write_phase;
  logic                    check;
  logic                    expect_one;

  // element decode
  logic single_operation;
  logic descending;
  logic write_one;
  logic read_operation;
  logic element_last;
  logic address_last;
  logic step_address;

  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign write_one = (element == 3'd1) | (element == 3'd3);
  assign read_operation = running & (element != 3'd0) & ~write_phase;
  assign address_last = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign step_address = running & (single_operation | write_phase);
  assign element_last = step_address & address_last;

  // SRAM request
  assign ce = running;
  assign we = running & ((element == 3'd0) | write_phase);
  assign addr = address;
  assign wdata = {WIDTH{write_one}};

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      write_phase <= ~single_operation & ~write_phase;
      if (element_last) begin
        running <= (element != 3'd5);
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? LAST_ADDRESS : '0;
      end else if (step_address) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expect_one <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      check <= read_operation;
      expect_one <= (element == 3'd2) | (element == 3'd4);
      done <= check & ~running;
      if (start)
        fail <= 1'b0;
      else if (check && (rdata != {WIDTH{expect_one}}))
        fail <= 1'b1;
    end
  end

endmodule
