// Drain walker: after the drain token is decided, reads sets 0 to 63 and sends every valid way as a
// drain entry, two a cycle while the queue is ready, clearing each valid bit as it goes.
// The SRAM output register holds the row of the current set, so the next set is read in the cycle
// that the current set finishes and the walk keeps two entries a cycle for full sets.
module slice_drain_walker #(
  parameter int WAYS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic                 ctl_link_enable,

  output logic                 walking,
  output logic                 recovered,
  output logic                 sram_read,
  output logic [5:0]           sram_read_set,
  output logic [5:0]           current_set,
  input  logic [WAYS*48-1:0]   row,
  input  logic [WAYS-1:0]      set_valid,
  output logic                 clear,
  output logic [WAYS-1:0]      clear_ways,

  output logic [1:0]           xbar_drain_valid,
  output logic [127:0]         xbar_drain_entry,
  input  logic                 xbar_drain_ready,
  output logic                 ctl_drain_done
);

  localparam int ENTRY_BITS = 48;

  logic [6:0]      next_set;
  logic            row_present;
  logic [WAYS-1:0] pending;
  logic            finishing;
  logic            drained;
  logic            disabled;

  // pick up to two ways of the current set
  logic [WAYS-1:0] sendable;
  logic [WAYS-1:0] first_pick;
  logic [WAYS-1:0] second_pick;
  logic            output_free;
  logic            set_finished;

  assign sendable = row_present ? (pending & set_valid) : '0;
  assign output_free = ~xbar_drain_valid[0] | xbar_drain_ready;

  always_comb begin
    first_pick = '0;
    second_pick = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (sendable[way]) begin
        second_pick = first_pick;
        first_pick = '0;
        first_pick[way] = 1'b1;
      end
    end
  end

  assign clear = output_free & (|sendable);
  assign clear_ways = output_free ? (first_pick | second_pick) : '0;
  assign set_finished = (sendable & ~clear_ways) == '0;

  // The slice stays drained until its link has been disabled and enabled again.
  assign recovered = drained & disabled & ctl_link_enable;

  // row reads
  assign sram_read = walking & ~next_set[6] & set_finished;
  assign sram_read_set = next_set[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      row_present <= 1'b0;
      next_set <= 7'd0;
      finishing <= 1'b0;
      drained <= 1'b0;
      disabled <= 1'b0;
      ctl_drain_done <= 1'b0;
    end else begin
      ctl_drain_done <= 1'b0;
      if (start) begin
        walking <= 1'b1;
        row_present <= 1'b0;
        next_set <= 7'd0;
        drained <= 1'b0;
        disabled <= 1'b0;
      end else if (walking) begin
        if (sram_read) begin
          row_present <= 1'b1;
          current_set <= sram_read_set;
          pending <= '1;
          next_set <= next_set + 7'd1;
        end else if (set_finished) begin
          row_present <= 1'b0;
          walking <= 1'b0;
          finishing <= 1'b1;
        end else begin
          pending <= sendable & ~clear_ways;
        end
      end else if (finishing && output_free) begin
        finishing <= 1'b0;
        drained <= 1'b1;
        ctl_drain_done <= 1'b1;
      end else if (drained) begin
        disabled <= disabled | ~ctl_link_enable;
        drained <= ~recovered;
      end
    end
  end

  // drain entry: header with home tag, writeback index
  function automatic logic [63:0] drain_entry(
    input logic [ENTRY_BITS-1:0] way_entry,
    input logic [5:0]            set
  );
    drain_entry = {10'b0, way_entry[47:42], way_entry[41:37], way_entry[36:34], way_entry[33:0], set};
  endfunction

  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;

  always_comb begin
    first_entry = '0;
    second_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (first_pick[way])
        first_entry = row[way*ENTRY_BITS +: ENTRY_BITS];
      if (second_pick[way])
        second_entry = row[way*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      xbar_drain_valid <= 2'b00;
    else if (output_free)
      xbar_drain_valid <= {|second_pick, |sendable};
  end

  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (clear),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock)
    xbar_drain_entry <= {drain_entry(second_entry, current_set), drain_entry(first_entry, current_set)};

endmodule
