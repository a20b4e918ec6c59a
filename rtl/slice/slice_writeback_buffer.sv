// Writeback buffer: free map of the 64 entries, the port of the two data banks, and the fetch
// of drained writeback data. Bank 0 holds bits 255:0 of a line and bank 1 bits 511:256.
// Both banks are read in one cycle and their outputs hold the data while no other access
// follows, so a reader takes bank 0 one cycle and bank 1 the next. The transmitter may read
// only when no staged write can fall into the cycle after its read.
module slice_writeback_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         allocate,
  output logic         free_any,
  output logic [5:0]   free_index,
  input  logic         release_line,
  input  logic [5:0]   release_index,
  input  logic         xbar_free_valid,
  input  logic [5:0]   xbar_free_index,

  input  logic         decision_writeback,
  input  logic [255:0] writeback_low,
  input  logic [255:0] writeback_high,

  input  logic         xbar_fetch_valid,
  input  logic [5:0]   xbar_fetch_index,
  output logic         xbar_fetch_data_valid,
  output logic [255:0] xbar_fetch_data,

  input  logic         transmit_read,
  input  logic [5:0]   transmit_index,
  output logic         bank_slot_free,

  output logic         bank_ce,
  output logic         bank_we,
  output logic [5:0]   bank_addr,
  output logic [255:0] bank0_wdata,
  output logic [255:0] bank1_wdata,
  input  logic [255:0] bank0_rdata,
  input  logic [255:0] bank1_rdata
);

  // free map
  logic [63:0] free_map;

  always_comb begin
    free_index = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (free_map[index])
        free_index = 6'(index);
    end
  end

  assign free_any = |free_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int index = 0; index < 64; index++) begin
        if ((release_line && (release_index == 6'(index))) || (xbar_free_valid && (xbar_free_index == 6'(index))))
          free_map[index] <= 1'b1;
        else if (allocate && (free_index == 6'(index)))
          free_map[index] <= 1'b0;
      end
    end
  end

  // staged write one cycle after the decision
  logic       write_pending;
  logic [5:0] write_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= allocate;
  end

  always_ff @(posedge clk) begin
    write_index <= free_index;
  end

  // The fetch is registered at the pin before it reaches the bank port, so that the wire from the
  // top's station has the whole cycle.
  logic       fetch_request;
  logic [5:0] fetch_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_request <= 1'b0;
    else
      fetch_request <= xbar_fetch_valid;
  end

  always_ff @(posedge clk) begin
    fetch_index <= xbar_fetch_index;
  end

  // bank port
  assign bank_slot_free = ~write_pending & ~decision_writeback & ~fetch_request;
  assign bank_ce = write_pending | fetch_request | transmit_read;
  assign bank_we = write_pending;
  assign bank0_wdata = writeback_low;
  assign bank1_wdata = writeback_high;

  always_comb begin
    if (write_pending)
      bank_addr = write_index;
    else if (fetch_request)
      bank_addr = fetch_index;
    else
      bank_addr = transmit_index;
  end

  // fetch data, bank 0 then bank 1
  logic fetch_first;
  logic fetch_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_first <= 1'b0;
      fetch_second <= 1'b0;
      xbar_fetch_data_valid <= 1'b0;
    end else begin
      fetch_first <= fetch_request;
      fetch_second <= fetch_first;
      xbar_fetch_data_valid <= fetch_first | fetch_second;
    end
  end

  logic fetch_clock;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_first | fetch_second),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock)
    xbar_fetch_data <= fetch_first ? bank0_rdata : bank1_rdata;

endmodule
