// Tracker of the lines outstanding on the link: lookup pipeline, accept-or-hold decision, valid
// bits and per-line fields in flip-flops, and the eight-entry write buffer in front of the SRAM.
// The SRAM is read from the input register and the row is compared in the decision cycle. A row
// that the previous decision put in the write buffer is missing from the registered buffer match,
// so the lookup takes that entry through the decision register instead. The buffer writes one row
// back to the SRAM in any cycle without an SRAM read, and snoop queries take the lookup slot when
// no request is there.
module slice_tracker #(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   request_first,
  input  logic                   request_new,
  input  logic [39:0]            request_line,
  input  logic [2:0]             request_opcode,
  input  logic [4:0]             request_home_tag,
  input  logic                   request_after_drain,
  input  logic                   epoch_token,
  input  logic                   drain_token,
  input  logic                   draining,
  input  logic                   mbist_running,

  output logic                   xbar_rsp_valid,
  output logic                   xbar_rsp_hold,

  input  logic                   xbar_query_valid,
  input  logic [39:0]            xbar_query_line,
  output logic                   xbar_query_ready,
  output logic                   xbar_answer_valid,
  output logic [1:0]             xbar_answer_code,
  output logic                   query_busy,
  output logic                   query_answer,
  output logic                   query_stalled,

  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [5:0]             sram_addr,
  output logic [255:0]           sram_wdata,
  input  logic [255:0]           sram_rdata,

  input  logic                   writeback_free_any,
  input  logic [5:0]             writeback_free_index,
  output logic                   writeback_allocate,
  output logic                   writeback_release,
  output logic [5:0]             writeback_release_index,
  output logic                   decision_writeback,

  input  logic                   transmit_full,
  output logic                   transmit_decision,
  output logic                   transmit_push,
  output logic [50:0]            transmit_entry,

  input  logic                   completion_valid,
  input  logic [39:0]            completion_line,
  input  logic [1:0]             completion_way,
  output logic                   completion_take,
  output logic                   xbar_cpl_valid,
  output logic [47:0]            xbar_cpl_hdr,
  input  logic                   xbar_cpl_ready,

  output logic                   walker_start,
  input  logic                   walker_walking,
  input  logic                   walker_read,
  input  logic [5:0]             walker_read_set,
  input  logic [5:0]             walker_set,
  output logic [WAYS*48-1:0]     walker_row,
  output logic [WAYS-1:0]        walker_valid,
  input  logic                   walker_clear,
  input  logic [WAYS-1:0]        walker_clear_ways,

  output logic                   epoch_snapshot,
  output logic [64*WAYS-1:0]     line_valid,
  output logic [64*WAYS-1:0]     line_clear,
  output logic                   write_buffer_low,
  output logic                   write_buffer_empty
);

  localparam int SETS = 64;
  localparam int ENTRY_BITS = 48;
  localparam int ROW_BITS = WAYS * ENTRY_BITS;
  localparam int BUFFER_ENTRIES = 8;
  localparam int FILTER_ENTRIES = 8;
  localparam logic [2:0] OPCODE_WRITEBACK = 3'd2;
  localparam logic [2:0] OPCODE_COMPLETION = 3'd4;
  localparam logic [1:0] ANSWER_MISS = 2'd0;
  localparam logic [1:0] ANSWER_HIT = 2'd1;
  localparam logic [1:0] ANSWER_RETRY = 2'd2;

  // per-line state
  logic [WAYS-1:0] valid [SETS];
  logic [4:0]      line_home_tag [SETS][WAYS];
  logic [5:0]      line_writeback_index [SETS][WAYS];
  logic            line_writeback [SETS][WAYS];

  // write buffer
  logic [BUFFER_ENTRIES-1:0] buffer_valid;
  logic [5:0]                buffer_set [BUFFER_ENTRIES];
  logic [ROW_BITS-1:0]       buffer_row [BUFFER_ENTRIES];

  // SRAM row without the zero bits
  logic [ROW_BITS-1:0] sram_row;

  always_comb begin
    for (int way = 0; way < WAYS; way++)
      sram_row[way*ENTRY_BITS +: ENTRY_BITS] = sram_rdata[way*64 +: ENTRY_BITS];
  end

  // query register
  logic        query_waiting;
  logic [39:0] query_line;
  logic [4:0]  query_wait_count;
  logic        query_take;
  logic        query_issue;

  assign query_take = xbar_query_valid & xbar_query_ready;
  assign query_issue = query_waiting & ~request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_waiting <= 1'b0;
      query_busy <= 1'b0;
      xbar_query_ready <= 1'b0;
      query_wait_count <= 5'd0;
    end else begin
      query_waiting <= (query_waiting & ~query_issue) | query_take;
      query_busy <= (query_busy & ~query_answer) | query_take;
      xbar_query_ready <= ~((query_busy & ~query_answer) | query_take);
      if (query_waiting && !query_issue && !query_stalled)
        query_wait_count <= query_wait_count + 5'd1;
      else if (!query_waiting || query_issue)
        query_wait_count <= 5'd0;
    end
  end

  assign query_stalled = query_wait_count[4];

  logic query_clock;

  clock_gate u_query_gate (
    .clk         (clk),
    .enable      (query_take),
    .test_enable (scan_en),
    .gated_clk   (query_clock)
  );

  always_ff @(posedge query_clock)
    query_line <= xbar_query_line;

  // lookup stage
  logic                      lookup_read;
  logic [39:0]               lookup_line;
  logic [5:0]                lookup_set;
  logic [BUFFER_ENTRIES-1:0] lookup_match;
  logic [2:0]                lookup_entry;

  assign lookup_read = (request_first & ~request_after_drain) | (query_issue & ~draining);
  assign lookup_line = request_first ? request_line : query_line;
  assign lookup_set = lookup_line[5:0];

  always_comb begin
    lookup_entry = 3'd0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      lookup_match[entry] = buffer_valid[entry] & (buffer_set[entry] == lookup_set);
      if (lookup_match[entry])
        lookup_entry = 3'(entry);
    end
  end

  // decision stage registers
  logic        decide_request;
  logic        decide_new;
  logic        decide_query;
  logic        decide_epoch;
  logic        decide_drain;
  logic        decide_after_drain;
  logic [39:0] decide_line;
  logic [2:0]  decide_opcode;
  logic [4:0]  decide_home_tag;
  logic        decide_buffer_hit;
  logic [2:0]  decide_buffer_entry;
  logic        decide_same_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_request <= 1'b0;
      decide_new <= 1'b0;
      decide_query <= 1'b0;
      decide_epoch <= 1'b0;
      decide_drain <= 1'b0;
    end else begin
      decide_request <= request_first;
      decide_new <= request_new;
      decide_query <= query_issue;
      decide_epoch <= epoch_token;
      decide_drain <= drain_token;
    end
  end

  // decide_same_set compares with the operation now in the decision stage, for the bypass
  always_ff @(posedge clk) begin
    decide_after_drain <= request_after_drain;
    decide_line <= lookup_line;
    decide_opcode <= request_opcode;
    decide_home_tag <= request_home_tag;
    decide_buffer_hit <= |lookup_match;
    decide_buffer_entry <= lookup_entry;
    decide_same_set <= decide_line[5:0] == lookup_set;
  end

  // row selection with the decision register bypass
  logic                previous_accept;
  logic [2:0]          previous_entry;
  logic                bypass;
  logic                row_from_buffer;
  logic [2:0]          row_entry;
  logic [ROW_BITS-1:0] decide_row;
  logic [5:0]          decide_set;
  logic [33:0]         decide_tag;
  logic [WAYS-1:0]     set_valid;
  logic [WAYS-1:0]     way_match;
  logic                line_hit;

  // walker row through the write buffer
  logic [BUFFER_ENTRIES-1:0] walker_match;
  logic [2:0]                walker_entry;

  always_comb begin
    walker_entry = 3'd0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      walker_match[entry] = buffer_valid[entry] & (buffer_set[entry] == walker_set);
      if (walker_match[entry])
        walker_entry = 3'(entry);
    end
  end

  // The walker shares the row multiplexer, every decision during the walk is a hold.
  logic       read_from_buffer;
  logic [2:0] read_entry;

  assign decide_set = decide_line[5:0];
  assign decide_tag = decide_line[39:6];
  assign bypass = decide_same_set & previous_accept;
  assign row_from_buffer = decide_buffer_hit | bypass;
  assign row_entry = bypass ? previous_entry : decide_buffer_entry;
  assign read_from_buffer = walker_walking ? (|walker_match) : row_from_buffer;
  assign read_entry = walker_walking ? walker_entry : row_entry;
  assign decide_row = read_from_buffer ? buffer_row[read_entry] : sram_row;
  assign walker_row = decide_row;
  assign set_valid = valid[decide_set];

  always_comb begin
    for (int way = 0; way < WAYS; way++)
      way_match[way] = set_valid[way] & (decide_row[way*ENTRY_BITS +: 34] == decide_tag);
  end

  assign line_hit = |way_match;

  // free way
  logic [1:0] free_way;

  always_comb begin
    free_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!set_valid[way])
        free_way = 2'(way);
    end
  end

  // held-line filter
  logic [FILTER_ENTRIES-1:0] filter_valid;
  logic [39:0]               filter_line [FILTER_ENTRIES];
  logic [2:0]                filter_pointer;
  logic                      filter_hit;

  always_comb begin
    filter_hit = 1'b0;
    for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
      if (filter_valid[entry] && (filter_line[entry] == decide_line))
        filter_hit = 1'b1;
    end
  end

  // free write buffer entry
  logic [2:0] buffer_free_entry;
  logic       buffer_full;

  assign buffer_full = &buffer_valid;

  always_comb begin
    buffer_free_entry = 3'd0;
    for (int entry = BUFFER_ENTRIES - 1; entry >= 0; entry--) begin
      if (!buffer_valid[entry])
        buffer_free_entry = 3'(entry);
    end
  end

  // accept or hold
  logic decide_writeback;
  logic hold;
  logic accept;

  assign decide_writeback = decide_opcode == OPCODE_WRITEBACK;
  assign hold = decide_after_drain
              | mbist_running
              | (decide_new & filter_hit)
              | line_hit
              | (&set_valid)
              | (decide_writeback & ~writeback_free_any)
              | (~row_from_buffer & buffer_full)
              | transmit_full;
  assign accept = decide_request & ~hold;

  // updated row
  logic [2:0]            target_entry;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ROW_BITS-1:0]   updated_row;

  assign target_entry = row_from_buffer ? row_entry : buffer_free_entry;
  assign new_entry = {writeback_free_index, decide_home_tag, decide_opcode, decide_tag};

  always_comb begin
    updated_row = decide_row;
    for (int way = 0; way < WAYS; way++) begin
      if (free_way == 2'(way))
        updated_row[way*ENTRY_BITS +: ENTRY_BITS] = new_entry;
    end
  end

  // decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rsp_valid <= 1'b0;
      previous_accept <= 1'b0;
      xbar_answer_valid <= 1'b0;
    end else begin
      xbar_rsp_valid <= decide_request;
      previous_accept <= accept;
      xbar_answer_valid <= decide_query;
    end
  end

  always_ff @(posedge clk) begin
    xbar_rsp_hold <= hold;
    previous_entry <= target_entry;
    if (draining)
      xbar_answer_code <= ANSWER_RETRY;
    else if (line_hit)
      xbar_answer_code <= ANSWER_HIT;
    else
      xbar_answer_code <= ANSWER_MISS;
  end

  assign query_answer = decide_query;
  assign decision_writeback = decide_request & decide_writeback;
  assign writeback_allocate = accept & decide_writeback;
  assign transmit_decision = decide_request;
  assign transmit_push = accept;
  assign transmit_entry = {writeback_free_index, free_way, decide_opcode, decide_line};
  assign epoch_snapshot = decide_epoch;
  assign walker_start = decide_drain;

  // filter update, one entry per cycle so an entry lives for eight cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_pointer <= 3'd0;
      filter_valid <= '0;
    end else begin
      filter_pointer <= filter_pointer + 3'd1;
      filter_valid[filter_pointer] <= decide_new & hold;
    end
  end

  for (genvar entry = 0; entry < FILTER_ENTRIES; entry++) begin : g_filter
    logic        entry_clock;
    logic [39:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (filter_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= decide_line;

    assign filter_line[entry] = stored;
  end

  // write buffer to SRAM
  logic       buffer_drain;
  logic [2:0] drain_entry;

  assign buffer_drain = (|buffer_valid) & ~lookup_read & ~walker_walking & ~mbist_running;

  always_comb begin
    drain_entry = 3'd0;
    for (int entry = BUFFER_ENTRIES - 1; entry >= 0; entry--) begin
      if (buffer_valid[entry])
        drain_entry = 3'(entry);
    end
  end

  assign sram_ce = lookup_read | walker_read | buffer_drain;
  assign sram_we = buffer_drain;

  always_comb begin
    if (lookup_read)
      sram_addr = lookup_set;
    else if (walker_read)
      sram_addr = walker_read_set;
    else
      sram_addr = buffer_set[drain_entry];
  end

  always_comb begin
    sram_wdata = '0;
    for (int way = 0; way < WAYS; way++)
      sram_wdata[way*64 +: ENTRY_BITS] = buffer_row[drain_entry][way*ENTRY_BITS +: ENTRY_BITS];
  end

  // Rows and per-line fields are written for every request that has a free way, before the
  // decision is known. Only ways that are not valid change, so a held request leaves no trace,
  // and the clock gate enables stay off the path from the SRAM output. The walk is excluded
  // because the row multiplexer then carries the walker's set.
  logic speculative_write;
  logic speculative_row_write;

  assign speculative_write = decide_request & ~decide_after_drain & ~(&set_valid);
  assign speculative_row_write = speculative_write & (row_from_buffer | ~buffer_full);

  // write buffer entries
  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_buffer
    logic                write;
    logic                entry_clock;
    logic [5:0]          entry_set;
    logic [ROW_BITS-1:0] entry_row;

    assign write = accept & (target_entry == 3'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (speculative_row_write & (target_entry == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_set <= decide_set;
      entry_row <= updated_row;
    end

    assign buffer_set[entry] = entry_set;
    assign buffer_row[entry] = entry_row;

    // A row written by a decision in the same cycle as its drain stays in the buffer.
    always_ff @(posedge clk) begin
      if (!rst_n)
        buffer_valid[entry] <= 1'b0;
      else if (write)
        buffer_valid[entry] <= 1'b1;
      else if (buffer_drain && (drain_entry == 3'(entry)))
        buffer_valid[entry] <= 1'b0;
    end
  end

  always_comb begin
    int used;
    used = 0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++)
      used += int'(buffer_valid[entry]);
    write_buffer_low = used >= 2;
  end

  assign write_buffer_empty = ~|buffer_valid;

  // retire by completion
  logic [5:0] completion_set;
  logic       completion_hit;
  logic [4:0] completion_home_tag;
  logic [5:0] completion_writeback_index;
  logic       completion_writeback;
  logic       completion_slot_free;
  logic       retire;

  assign completion_set = completion_line[5:0];

  // The walker takes a line in the same cycle, so the completion sees it cleared.
  always_comb begin
    completion_hit = 1'b0;
    completion_home_tag = line_home_tag[completion_set][0];
    completion_writeback_index = line_writeback_index[completion_set][0];
    completion_writeback = line_writeback[completion_set][0];
    for (int way = 0; way < WAYS; way++) begin
      if (completion_way == 2'(way)) begin
        completion_hit = valid[completion_set][way]
                       & ~(walker_clear & (walker_set == completion_set) & walker_clear_ways[way]);
        completion_home_tag = line_home_tag[completion_set][way];
        completion_writeback_index = line_writeback_index[completion_set][way];
        completion_writeback = line_writeback[completion_set][way];
      end
    end
  end

  assign completion_slot_free = ~xbar_cpl_valid | xbar_cpl_ready;
  assign retire = completion_valid & completion_hit & completion_slot_free;
  assign completion_take = completion_valid & (~completion_hit | completion_slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n)
      xbar_cpl_valid <= 1'b0;
    else
      xbar_cpl_valid <= (xbar_cpl_valid & ~xbar_cpl_ready) | retire;
  end

  logic completion_clock;

  clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (completion_clock)
  );

  always_ff @(posedge completion_clock)
    xbar_cpl_hdr <= {completion_home_tag, OPCODE_COMPLETION, completion_line};

  assign writeback_release = retire & completion_writeback;
  assign writeback_release_index = completion_writeback_index;

  assign walker_valid = valid[walker_set];

  // valid bits and per-line fields
  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic       selected;
      logic       allocate;
      logic       clear;
      logic       line_clock;
      logic [4:0] home_tag;
      logic [5:0] writeback_index;
      logic       writeback;

      assign selected = (decide_set == 6'(set)) & (free_way == 2'(way));
      assign allocate = accept & selected;
      assign clear = (retire & (completion_set == 6'(set)) & (completion_way == 2'(way)))
                   | (walker_clear & (walker_set == 6'(set)) & walker_clear_ways[way]);
      assign line_clear[set*WAYS + way] = clear;
      assign line_valid[set*WAYS + way] = valid[set][way];

      always_ff @(posedge clk) begin
        if (!rst_n)
          valid[set][way] <= 1'b0;
        else if (allocate)
          valid[set][way] <= 1'b1;
        else if (clear)
          valid[set][way] <= 1'b0;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (speculative_write & selected),
        .test_enable (scan_en),
        .gated_clk   (line_clock)
      );

      always_ff @(posedge line_clock) begin
        home_tag <= decide_home_tag;
        writeback_index <= writeback_free_index;
        writeback <= decide_writeback;
      end

      assign line_home_tag[set][way] = home_tag;
      assign line_writeback_index[set][way] = writeback_index;
      assign line_writeback[set][way] = writeback;
    end
  end

endmodule
