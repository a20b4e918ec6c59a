// The reissue crossbar collects drain entries from the draining slice's station, schedules tokens and
// reissued lines onto the request stations, fetches writeback data from the origin slice and carries it on
// one data trunk to the survivor's station, and collects the survivor's decision. A schedule decision is
// taken at most every second cycle, and the queue's head is issued from its register one cycle later. A drain
// token reaches its station one cycle after the decision, a reissued line or an epoch token seven cycles
// after it, when the fetched data is on the trunk, and the survivor's decision is sampled at the eleventh.
module reissue_crossbar
  import fagnano_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // drain collection
  input  logic [3:0][1:0]                  drain_valid,
  input  logic [3:0][2*ENTRY_WIDTH-1:0]    drain_entry,
  output logic [3:0]                       drain_ready,
  input  logic [3:0]                       drain_grant,
  input  logic [3:0]                       drain_room_next,
  output logic [3:0]                       drain_in_flight,
  output logic [1:0]                       collect_valid,
  output logic [1:0]                       collect_origin,
  output logic [1:0]                       write_valid,
  output logic [1:0][ENTRY_WIDTH-1:0]      write_entry,

  // queue head and return buffer
  input  logic                             head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_WIDTH-1:0]           head_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             return_room,
  input  logic [2:0]                       allocate_slot,
  output logic                             issue,
  output logic [2:0]                       return_read_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_WIDTH-1:0]           return_read_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             decide_valid,
  output logic                             decide_hold,

  // table row of the head, read on the shared port when it is free
  output logic [5:0]                       head_row_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  table_row_t                       head_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             head_row_valid,
  // for each link, whether the head's row names it and holds no move
  input  logic [3:0]                       head_free_link,

  // state
  input  logic [3:0]                       link_live,
  input  logic [3:0]                       link_failed,
  input  logic [3:0]                       slice_busy,
  input  logic                             memory_test,

  // tokens
  input  logic [3:0]                       steer_writeback,
  input  logic [3:0]                       drain_token_request,
  input  logic                             epoch_token_request,
  input  logic [3:0]                       epoch_mask,
  output logic [3:0]                       drain_token_sent,
  output logic                             epoch_token_sent,

  // stations
  output logic [3:0]                       path_claimed,
  output logic [3:0]                       path_claimed_writeback,
  output logic [3:0]                       reissue_first,
  output logic [3:0]                       reissue_second,
  output logic [3:0]                       drain_token,
  output logic [3:0]                       epoch_token,
  output logic [FLIT_WIDTH-1:0]            trunk_flit,

  // writeback data fetch and decisions
  output logic [3:0]                       fetch_valid,
  output logic [3:0][5:0]                  fetch_index,
  input  logic [3:0]                       fetch_data_valid,
  input  logic [3:0][DATA_WIDTH-1:0]       fetch_data,
  input  logic [3:0]                       xbar_rsp_valid,
  input  logic [3:0]                       xbar_rsp_hold
);

  localparam int STAGES = 11;
  localparam int DRAIN_STAGE = 1;
  localparam int FLIT_STAGE = 7;
  localparam logic [1:0] KIND_REISSUE = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_EPOCH = 2'd2;

  // drain ready registers
  // The take logic has its own copy of the ready registers, so that the copy driving each station can be
  // placed near that station. A ready in cycle t is at the pin in t + 1, and the entries taken there come
  // from the station in t + 2.
  logic [3:0] drain_ready_local;
  logic [3:0] drain_ready_pin;
  logic [3:0] drain_ready_taken;
  logic [1:0] readies_in_flight;
  logic       drain_room;

  // The queue gives the room left after this cycle for none to three readies in flight. Each ready counts as
  // a take of two entries, whatever the partition sends, because its entries reach the centre two cycles
  // after it. Near a full queue the ready then falls for a few cycles where an exact count would have kept
  // it; the places that can be filled are the same.
  assign readies_in_flight = 2'(|drain_ready_local) + 2'(|drain_ready_pin) + 2'(|drain_ready_taken);
  assign drain_room = drain_room_next[readies_in_flight];
  assign drain_in_flight = drain_ready_local | drain_ready_pin | drain_ready_taken;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= '0;
    end else begin
      drain_ready <= drain_grant & {4{drain_room}};
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready_local <= '0;
      drain_ready_pin <= '0;
      drain_ready_taken <= '0;
    end else begin
      drain_ready_local <= drain_grant & {4{drain_room}};
      drain_ready_pin <= drain_ready_local;
      drain_ready_taken <= drain_ready_pin;
    end
  end

  // drain collection
  logic [1:0]                   take_valid;
  logic [1:0]                   take_origin;
  logic [1:0][ENTRY_WIDTH-1:0]  take_entry;

  // The station's entries pass only this select before the collect register.
  always_comb begin
    take_valid = '0;
    take_entry = '0;
    take_origin = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (drain_ready_taken[slice]) begin
        take_valid = take_valid | drain_valid[slice];
        take_entry = take_entry | drain_entry[slice];
        take_origin = take_origin | 2'(slice);
      end
    end
  end

  // entries come from a station only for a ready two cycles earlier
  for (genvar slice = 0; slice < 4; slice++) begin : g_take_check
    a_take: assert property (@(posedge clk) disable iff (!rst_n)
                             drain_valid[slice] != 2'b00 |-> drain_ready_taken[slice]);
  end

  logic [1:0][ENTRY_WIDTH-1:0] collect_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= '0;
      write_valid <= '0;
    end else begin
      collect_valid <= take_valid;
      write_valid <= collect_valid;
    end
  end

  assign collect_origin = collect_entry[0][55:54];

  // The origin link goes into the unused entry bits 55:54 and the table row of the line's bucket into bits
  // 61:56, so that the head's table read needs no hash.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      collect_entry[slot] <= {8'd0, take_origin, take_entry[slot][53:0]};
      write_entry[slot] <= {2'd0, bucket_row(line_bucket(collect_entry[slot][LINE_WIDTH-1:0])),
                            collect_entry[slot][55:0]};
    end
  end

  // schedule decision
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [3:0] stations;
    logic       two_flits;
    logic [2:0] slot;
  } stage_t;

  stage_t [STAGES:1] stage;
  stage_t            decision;

  logic [1:0]            head_origin;
  logic                  head_writeback;
  logic [1:0]            head_link;
  logic                  head_ready;
  logic                  schedule_free;

  assign head_origin = head_entry[55:54];
  assign head_writeback = head_entry[OPCODE_LSB +: 3] == OPCODE_WRITEBACK;
  assign head_row_index = head_entry[61:56];
  assign head_link = head_row.link;
  // head_free_link gives the head row's link and move hold one bit a link, so the late slice_busy and the
  // head's row index meet only in the last gates; with the shared port free it equals the head row's fields.
  assign head_ready = head_valid && head_row_valid && link_failed[head_origin]
                      && |(head_free_link & link_live & ~slice_busy) && return_room;
  assign schedule_free = !stage[1].valid && !memory_test;

  // Flits still to come on each request path from decisions in flight: first flits and epoch tokens at
  // FLIT_STAGE, second flits one stage later.
  function automatic logic [3:0] first_uses(input stage_t entry);
    return entry.valid && entry.kind != KIND_DRAIN ? entry.stations : 4'b0000;
  endfunction

  function automatic logic [3:0] second_uses(input stage_t entry);
    return entry.valid && entry.kind == KIND_REISSUE && entry.two_flits ? entry.stations : 4'b0000;
  endfunction

  // A drain token reaches its station in the cycle after its decision, and its slice stops being live at the
  // failure mark, before the token is requested. From then on the station uses below drop whatever earlier
  // decisions still send to that slice, so the token only has to keep off the second flit of a writeback
  // steered in the cycle before the mark. The tokens of links that fail together are decided together,
  // since the oldest of them starts the first drain.
  logic drain_blocked;

  assign drain_blocked = |(drain_token_request & steer_writeback);

  a_drain_not_live: assert property (@(posedge clk) disable iff (!rst_n)
                                     (drain_token_request & link_live) == 4'b0000);

  // While a drain token waits nothing else is scheduled, so it goes in the first cycle its path is clear.
  always_comb begin
    decision = '0;
    decision.slot = allocate_slot;
    if (schedule_free) begin
      if (|drain_token_request) begin
        decision.valid = !drain_blocked;
        decision.kind = KIND_DRAIN;
        decision.stations = drain_token_request;
      end else if (epoch_token_request) begin
        decision.valid = 1'b1;
        decision.kind = KIND_EPOCH;
        decision.stations = epoch_mask & link_live;
      end else if (head_ready) begin
        decision.valid = 1'b1;
        decision.kind = KIND_REISSUE;
        decision.stations = 4'b0001 << head_link;
        decision.two_flits = head_writeback;
      end
    end
  end

  assign drain_token_sent = decision.valid && decision.kind == KIND_DRAIN ? decision.stations : 4'b0000;
  assign epoch_token_sent = decision.valid && decision.kind == KIND_EPOCH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-1:1], decision};
    end
  end

  // The head leaves the queue from the decision's register, so the head's loop through the table and the
  // schedule ends at that register and not at the return buffer's clock gates. No decision can follow in
  // that cycle, and the next head is in place for the one after it.
  assign issue = stage[1].valid && stage[1].kind == KIND_REISSUE;

  // fetch of writeback data, from the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= decision.valid && decision.kind == KIND_REISSUE && decision.two_flits
                     ? 4'b0001 << head_origin : 4'b0000;
    end
  end

  // one copy of the index for each station
  (* keep *) always_ff @(posedge clk) begin
    fetch_index <= {4{head_entry[53:48]}};
  end

  // Path claims one and two cycles ahead of the station cycle. Drain tokens need none, because their
  // slice is no longer live when they are requested, so the only new flit that can still reach its
  // station is the second flit of a writeback, which the token waits for.
  assign path_claimed = first_uses(stage[FLIT_STAGE - 1]) | second_uses(stage[FLIT_STAGE]);
  assign path_claimed_writeback = first_uses(stage[FLIT_STAGE - 2]);

  // Station use. A reissued line or epoch token for a slice that is no longer live is dropped here and never
  // reaches the slice, which after its failure mark would hold it anyway. The line's survivor decision then
  // finds no answer and the line goes back to the queue. The move has stopped waiting for that slice's
  // acknowledge at the mark. A writeback's second flit follows its first flit, so it is dropped only with it.
  logic [3:0] live_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_before <= '0;
    end else begin
      live_before <= link_live;
    end
  end

  assign reissue_first = stage[FLIT_STAGE].valid && stage[FLIT_STAGE].kind == KIND_REISSUE
                         ? stage[FLIT_STAGE].stations & link_live : 4'b0000;
  assign reissue_second = second_uses(stage[FLIT_STAGE + 1]) & live_before;
  assign epoch_token = stage[FLIT_STAGE].valid && stage[FLIT_STAGE].kind == KIND_EPOCH
                       ? stage[FLIT_STAGE].stations & link_live : 4'b0000;
  assign drain_token = stage[DRAIN_STAGE].valid && stage[DRAIN_STAGE].kind == KIND_DRAIN
                       ? stage[DRAIN_STAGE].stations : 4'b0000;

  // Data trunk. Bank 0 of a fetch reaches the centre five cycles after the fetch register, which is loaded
  // with the decision, and is on the trunk at FLIT_STAGE. Bank 1 follows one cycle later.
  logic [HEADER_WIDTH-1:0] trunk_header;
  logic [DATA_WIDTH-1:0]   trunk_data;
  logic [DATA_WIDTH-1:0]   fetched;

  assign return_read_slot = stage[FLIT_STAGE - 1].slot;

  always_comb begin
    fetched = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (fetch_data_valid[slice]) begin
        fetched = fetched | fetch_data[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[FLIT_STAGE - 1].valid) begin
      trunk_header <= return_read_entry[HEADER_WIDTH-1:0];
    end
    trunk_data <= fetched;
  end

  assign trunk_flit = {trunk_header, trunk_data};

  // fetched data arrives one cycle ahead of each flit of a reissued writeback
  a_fetch_first: assert property (@(posedge clk) disable iff (!rst_n)
                                  second_uses(stage[FLIT_STAGE - 1]) != 4'b0000
                                  |-> fetch_data_valid != 4'b0000);
  a_fetch_second: assert property (@(posedge clk) disable iff (!rst_n)
                                   second_uses(stage[FLIT_STAGE]) != 4'b0000
                                   |-> fetch_data_valid != 4'b0000);

  // survivor decision, three cycles after the first flit at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= stage[STAGES].valid && stage[STAGES].kind == KIND_REISSUE;
    end
  end

  always_ff @(posedge clk) begin
    decide_hold <= !(|(stage[STAGES].stations & xbar_rsp_valid & ~xbar_rsp_hold));
  end

endmodule
