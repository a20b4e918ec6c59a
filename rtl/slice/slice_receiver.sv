// Receiver: eight-entry header FIFO with credit return, completions to the tracker and snoops to
// the snoop router. After the link becomes active the eight buffer credits are granted one a
// cycle, then one for each header taken out of the FIFO. The state is cleared in every cycle in
// which ctl_link_enable is low, one cycle ahead of link_active, so the buffer is empty and no
// snoop is offered while link_active is low. Headers that arrive meanwhile are discarded.
module slice_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        link_enable,
  input  logic        link_active,
  input  logic        link_rx_valid,
  input  logic [47:0] link_rx_hdr,
  output logic        link_rx_credit,

  output logic        completion_valid,
  output logic [39:0] completion_line,
  output logic [1:0]  completion_way,
  input  logic        completion_take,

  output logic        xbar_snoop_valid,
  output logic [47:0] xbar_snoop_hdr,
  input  logic        xbar_snoop_ready
);

  localparam int FIFO_ENTRIES = 8;
  localparam logic [2:0] OPCODE_SNOOP = 3'd3;
  localparam logic [2:0] OPCODE_COMPLETION = 3'd4;

  // header FIFO
  logic [47:0] fifo_entry [FIFO_ENTRIES];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        push;
  logic        pop;
  logic        enabled;

  assign enabled = link_enable & link_active;
  assign push = enabled & link_rx_valid;

  for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : g_fifo
    logic        entry_clock;
    logic [47:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= link_rx_hdr;

    assign fifo_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_enable) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // head dispatch
  logic [47:0] head;
  logic        head_valid;
  logic        head_snoop;
  logic        snoop_move;

  logic        head_completion;
  logic        completion_move;

  assign head = fifo_entry[read_pointer];
  assign head_valid = count != 4'd0;
  assign head_snoop = head[42:40] == OPCODE_SNOOP;
  assign head_completion = head[42:40] == OPCODE_COMPLETION;
  assign snoop_move = head_valid & head_snoop & (~xbar_snoop_valid | xbar_snoop_ready);
  assign completion_move = head_valid & head_completion & (~completion_valid | completion_take);

  // Headers with any other opcode are dropped.
  assign pop = completion_move
             | snoop_move
             | (head_valid & ~head_snoop & ~head_completion);

  // completion register in front of the tracker
  logic completion_clock;

  clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (completion_move),
    .test_enable (scan_en),
    .gated_clk   (completion_clock)
  );

  always_ff @(posedge completion_clock) begin
    completion_line <= head[39:0];
    completion_way <= head[44:43];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_enable)
      completion_valid <= 1'b0;
    else
      completion_valid <= (completion_valid & ~completion_take) | completion_move;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_enable)
      xbar_snoop_valid <= 1'b0;
    else
      xbar_snoop_valid <= (xbar_snoop_valid & ~xbar_snoop_ready) | snoop_move;
  end

  logic snoop_clock;

  clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (snoop_move),
    .test_enable (scan_en),
    .gated_clk   (snoop_clock)
  );

  always_ff @(posedge snoop_clock)
    xbar_snoop_hdr <= head;

  // credits owed to the link layer
  logic [3:0] credits_owed;
  logic       grant;

  assign grant = enabled & (credits_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_enable)
      credits_owed <= 4'd8;
    else
      credits_owed <= credits_owed - 4'(grant) + 4'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_rx_credit <= 1'b0;
    else
      link_rx_credit <= grant;
  end

endmodule
