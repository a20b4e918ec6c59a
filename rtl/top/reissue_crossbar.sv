// The reissue crossbar collects drain entries from the draining slice, schedules tokens and
// reissued lines onto the request stations, fetches writeback data from the origin slice and
// carries it on one data trunk to the survivor's station, and collects the survivor's
// decision. A schedule decision is taken at most every second cycle; its flits reach the
// station five and six cycles later, and the decision returns nine cycles later. The queue's head is
// issued from the decision's register, one cycle after the decision.
module reissue_crossbar
  import fagnano_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // drain collection
  input  logic [3:0][1:0]                  xbar_drain_valid,
  input  logic [3:0][2*ENTRY_WIDTH-1:0]    xbar_drain_entry,
  output logic [3:0]                       xbar_drain_ready,
  input  logic [3:0]                       drain_grant,
  input  logic [1:0]                       drain_room_next,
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
  output logic [3:0]                       xbar_fetch_valid,
  output logic [3:0][5:0]                  xbar_fetch_index,
  input  logic [3:0]                       xbar_fetch_data_valid,
  input  logic [3:0][DATA_WIDTH-1:0]       xbar_fetch_data,
  input  logic [3:0]                       xbar_rsp_valid,
  input  logic [3:0]                       xbar_rsp_hold
);

  localparam int STAGES = 9;
  localparam logic [1:0] KIND_REISSUE = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_EPOCH = 2'd2;

  // drain collection
  logic [1:0]                   take_valid;
  logic [1:0]                   take_origin;
  logic [1:0][ENTRY_WIDTH-1:0]  take_entry;
  logic                         drain_room;

  // The take logic has its own copy of the ready registers, so that the copy driving each partition's
  // pin can be placed near that partition.
  logic [3:0] drain_ready_local;

  always_comb begin
    take_valid = '0;
    take_entry = '0;
    take_origin = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (drain_ready_local[slice]) begin
        take_valid = take_valid | xbar_drain_valid[slice];
        take_entry = take_entry | xbar_drain_entry[slice];
        take_origin = take_origin | 2'(slice);
      end
    end
  end

  // The queue gives the room left after this cycle for a take of none and of two entries. A cycle in which a
  // drain port is ready counts as a take of two, whatever the partition sends, so the ready registers do not
  // wait for the partitions' late drain outputs. Near a full queue the ready then falls for one cycle where an
  // exact count would have kept it; the places that can be filled are the same.
  assign drain_room = drain_room_next[|drain_ready_local];

  // The walker pulses ctl_drain_done in the cycle after its last entry is taken, and link_active
  // falls two cycles after that. Entries are written to the queue two cycles after they are
  // taken, so link_active falls in the cycle after the last write.
  logic [1:0][ENTRY_WIDTH-1:0] collect_entry;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_drain_ready <= '0;
    end else begin
      xbar_drain_ready <= drain_grant & {4{drain_room}};
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready_local <= '0;
    end else begin
      drain_ready_local <= drain_grant & {4{drain_room}};
    end
  end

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
  logic [3:0]            drain_pick;

  assign head_origin = head_entry[55:54];
  assign head_writeback = head_entry[OPCODE_LSB +: 3] == OPCODE_WRITEBACK;
  assign head_row_index = head_entry[61:56];
  assign head_link = head_row.link;
  // head_free_link gives the head row's link and move hold one bit a link, so the late slice_busy and the
  // head's row index meet only in the last gates; with the shared port free it equals the head row's fields.
  assign head_ready = head_valid && head_row_valid && link_failed[head_origin]
                      && |(head_free_link & link_live & ~slice_busy) && return_room;
  assign schedule_free = !stage[1].valid && !memory_test;

  always_comb begin
    drain_pick = '0;
    for (int link = 3; link >= 0; link--) begin
      if (drain_token_request[link]) begin
        drain_pick = 4'b0001 << link;
      end
    end
  end

  always_comb begin
    decision = '0;
    decision.slot = allocate_slot;
    if (schedule_free) begin
      if (|drain_token_request) begin
        decision.valid = 1'b1;
        decision.kind = KIND_DRAIN;
        decision.stations = drain_pick;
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

  // The head leaves the queue from the decision's register, so the head's loop through the table and the
  // schedule ends at that register and not at the return buffer's clock gates. No decision can follow in
  // that cycle, and the next head is in place for the one after it.
  assign issue = stage[1].valid && stage[1].kind == KIND_REISSUE;
  assign drain_token_sent = decision.valid && decision.kind == KIND_DRAIN ? drain_pick : 4'b0000;
  assign epoch_token_sent = decision.valid && decision.kind == KIND_EPOCH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-1:1], decision};
    end
  end

  // fetch of writeback data, from the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_fetch_valid <= '0;
    end else begin
      xbar_fetch_valid <= decision.valid && decision.kind == KIND_REISSUE && decision.two_flits
                          ? 4'b0001 << head_origin : 4'b0000;
    end
  end

  // one copy of the index for each partition, placed near its pins
  (* keep *) always_ff @(posedge clk) begin
    xbar_fetch_index <= {4{head_entry[53:48]}};
  end

  // path claims in front of the station cycle
  logic [3:0] first_flit_stations;
  logic [3:0] second_flit_stations;

  assign first_flit_stations = stage[5].valid && stage[5].kind == KIND_REISSUE
                               ? stage[5].stations : 4'b0000;
  assign second_flit_stations = stage[6].valid && stage[6].kind == KIND_REISSUE
                                && stage[6].two_flits ? stage[6].stations : 4'b0000;

  assign path_claimed_writeback = stage[3].valid ? stage[3].stations : 4'b0000;
  assign path_claimed = (stage[4].valid ? stage[4].stations : 4'b0000)
                        | (stage[5].two_flits ? first_flit_stations : 4'b0000);

  // station use
  assign reissue_first = first_flit_stations;
  assign reissue_second = second_flit_stations;
  assign drain_token = stage[5].valid && stage[5].kind == KIND_DRAIN ? stage[5].stations : 4'b0000;
  assign epoch_token = stage[5].valid && stage[5].kind == KIND_EPOCH ? stage[5].stations : 4'b0000;

  // data trunk, bank 0 three cycles after the decision and bank 1 one cycle later
  logic [HEADER_WIDTH-1:0] trunk_header;
  logic [DATA_WIDTH-1:0]   trunk_data;
  logic [DATA_WIDTH-1:0]   fetch_data;

  assign return_read_slot = stage[4].slot;

  always_comb begin
    fetch_data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (xbar_fetch_data_valid[slice]) begin
        fetch_data = fetch_data | xbar_fetch_data[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4].valid) begin
      trunk_header <= return_read_entry[HEADER_WIDTH-1:0];
    end
    trunk_data <= fetch_data;
  end

  assign trunk_flit = {trunk_header, trunk_data};

  // survivor decision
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
