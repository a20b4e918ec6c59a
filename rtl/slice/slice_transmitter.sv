// Transmitter: 16-entry transmit queue, one-entry snoop reply buffer, link credits and the flit
// register. Snoop replies go first, then the queue in order. A writeback starts only with two
// credits, reads both banks in one cycle and sends its two flits in the next two cycles; the
// header is loaded into the flit register in the read cycle while the valid is still low.
// Nothing is sent from the cycle ctl_link_enable is low, one cycle ahead of link_active, and a
// pending snoop reply is dropped then, because the link layer discards it.
module slice_transmitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_enable,
  input  logic         link_active,
  input  logic         draining,

  input  logic         decision,
  input  logic         push,
  input  logic [50:0]  push_entry,
  output logic         queue_full,
  output logic         queue_low,
  output logic         queue_empty,

  input  logic         xbar_reply_valid,
  input  logic [47:0]  xbar_reply_hdr,
  output logic         xbar_reply_ready,

  input  logic         bank_slot_free,
  output logic         bank_read,
  output logic [5:0]   bank_index,
  input  logic [255:0] bank0_rdata,
  input  logic [255:0] bank1_rdata,

  input  logic         link_tx_credit,
  output logic         link_tx_valid,
  output logic [303:0] link_tx_flit
);

  localparam int QUEUE_ENTRIES = 16;
  localparam logic [2:0] OPCODE_WRITEBACK = 3'd2;

  // transmit queue
  logic [50:0] queue_entry [QUEUE_ENTRIES];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        pop;

  // The entry at the write pointer is written for every decision and counted only on an accept,
  // which keeps the clock gate enables off the decision path.
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    logic        entry_clock;
    logic [50:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (decision & ~queue_full & (write_pointer == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= push_entry;

    assign queue_entry[entry] = stored;
  end

  // The queue is kept empty while draining, the walker sends its lines instead.
  always_ff @(posedge clk) begin
    if (!rst_n || draining) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(pop);
    end
  end

  assign queue_full = count[4];
  assign queue_low = count >= 5'd12;
  assign queue_empty = count == 5'd0;

  // queue head: {writeback index, way, opcode, line}
  logic [50:0] head;
  logic [47:0] head_header;
  logic        head_writeback;

  assign head = queue_entry[read_pointer];
  assign head_header = {3'b000, head[44:43], head[42:40], head[39:0]};
  assign head_writeback = head[42:40] == OPCODE_WRITEBACK;

  // snoop reply buffer
  logic        reply_full;
  logic [47:0] reply_header;
  logic        reply_take;
  logic        send_reply;

  assign reply_take = xbar_reply_valid & xbar_reply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_full <= 1'b0;
      xbar_reply_ready <= 1'b0;
    end else begin
      reply_full <= link_enable & ((reply_full & ~send_reply) | reply_take);
      xbar_reply_ready <= ~(link_enable & ((reply_full & ~send_reply) | reply_take));
    end
  end

  logic reply_clock;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_take),
    .test_enable (scan_en),
    .gated_clk   (reply_clock)
  );

  always_ff @(posedge reply_clock)
    reply_header <= xbar_reply_hdr;

  // selection
  logic [4:0] credits;
  logic       first_beat;
  logic       second_beat;
  logic       idle;
  logic       enabled;
  logic       beat;
  logic       queue_ready;
  logic       send_read;
  logic       start_writeback;
  logic       sent;

  assign idle = ~first_beat & ~second_beat;
  assign enabled = link_enable & link_active;
  assign beat = (first_beat | second_beat) & link_enable;
  assign queue_ready = idle & ~reply_full & ~queue_empty & ~draining & enabled;
  assign send_reply = idle & reply_full & enabled & (credits != 5'd0);
  assign send_read = queue_ready & ~head_writeback & (credits != 5'd0);
  assign start_writeback = queue_ready & head_writeback & (credits >= 5'd2) & bank_slot_free;
  assign pop = send_read | start_writeback;
  assign bank_read = start_writeback;
  assign bank_index = head[50:45];
  assign sent = send_reply | send_read | beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b0;
      second_beat <= 1'b0;
      credits <= 5'd0;
      link_tx_valid <= 1'b0;
    end else begin
      first_beat <= start_writeback;
      second_beat <= first_beat & link_enable;
      link_tx_valid <= sent;
      if (!link_active)
        credits <= 5'd0;
      else
        credits <= credits + 5'(link_tx_credit) - 5'(sent);
    end
  end

  // flit register
  logic header_clock;
  logic data_clock;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (send_reply | pop),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  logic [47:0]  flit_header;
  logic [255:0] flit_data;

  always_ff @(posedge header_clock)
    flit_header <= send_reply ? reply_header : head_header;

  always_ff @(posedge data_clock) begin
    if (first_beat)
      flit_data <= bank0_rdata;
    else if (second_beat)
      flit_data <= bank1_rdata;
    else
      flit_data <= '0;
  end

  assign link_tx_flit = {flit_header, flit_data};

endmodule
