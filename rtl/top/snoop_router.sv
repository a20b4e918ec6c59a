// The snoop router takes one snoop at a time from the four slices, round robin, through their stations. It
// grants a slice for one cycle and learns two cycles later from the station whether the snoop was taken. A snoop
// to a held bucket or to a line whose owner is not live is answered retry at once (miss while a memory test
// runs); otherwise the owner's station is loaded with the query and the answer becomes the reply on the link that
// received the snoop. A reply is dropped if its link's enable was low at any time since the grant, because the
// link layer has discarded the snoop, and also when it would have to wait for a link that is no longer live.
module snoop_router
  import fagnano_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // table row of the snoop's bucket, read on the shared port in the lookup state
  output logic                          lookup_valid,
  output logic [5:0]                    lookup_row_index,
  input  table_row_t                    lookup_row,

  input  logic [3:0]                    link_live,
  input  logic [3:0]                    link_enable,
  input  logic                          memory_test,

  // centre side of the stations
  input  logic [3:0]                    snoop_offer,
  input  logic [3:0]                    snoop_taken,
  input  logic [3:0][HEADER_WIDTH-1:0]  snoop_hdr,
  output logic [3:0]                    snoop_grant,

  output logic [3:0]                    query_load,
  output logic [HEADER_WIDTH-1:0]       query_hdr,
  input  logic [3:0]                    answer_valid,
  input  logic [3:0][1:0]               answer_code,

  output logic [3:0]                    reply_load,
  output logic [HEADER_WIDTH-1:0]       reply_hdr,
  input  logic [3:0]                    reply_pending
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_GRANT,
    STATE_ROW,
    STATE_LOOKUP,
    STATE_ANSWER,
    STATE_REPLY
  } state_t;

  state_t                  state;
  logic [HEADER_WIDTH-1:0] header;
  logic [5:0]              row;
  logic [3:0]              source;
  logic                    source_lost;
  logic [3:0]              owner;
  logic [1:0]              last_source;
  logic [3:0]              pick;
  logic [1:0]              pick_index;
  logic                    taken;
  logic                    refused;
  logic                    answered;
  logic                    lost;
  logic                    reply_busy;
  logic                    reply_due;
  logic                    reply_leaves;
  logic                    reply_done;
  logic                    reply_sent;
  logic                    source_live;
  logic [1:0]              code;
  logic [HEADER_WIDTH-1:0] granted_hdr;

  // round robin pick, starting after the last source
  always_comb begin
    pick = '0;
    pick_index = '0;
    for (int step = 4; step >= 1; step--) begin
      if (snoop_offer[2'(last_source + 2'(step))]) begin
        pick = 4'b0001 << 2'(last_source + 2'(step));
        pick_index = 2'(last_source + 2'(step));
      end
    end
  end

  assign taken = |(snoop_taken & source);
  assign answered = |(answer_valid & owner);
  assign reply_busy = |(reply_pending & source);

  // The source's enable is watched from the grant on, so a low cycle just before the transfer counts as well. A
  // snoop transferred while the slice already saw its enable low is dropped by the station.
  assign lost = source_lost || (|(source & ~link_enable));

  assign refused = (|lookup_row.fail_hold) || lookup_row.move_hold || !link_live[lookup_row.link] || memory_test;

  // A reply leaves the router when its station register is free, or is dropped when lost. The router waits in
  // the reply state while the register still holds the last reply to a live link. A link that is no longer
  // live goes through a low enable before it is used again, and its link layer then discards the snoop, so a
  // reply that would wait for such a link is dropped instead. Otherwise a link that is down and has no
  // credits would hold every snoop in the router until its drain ends.
  assign source_live = |(source & link_live);
  assign reply_due = (state == STATE_LOOKUP && taken && refused) || (state == STATE_ANSWER && answered)
                     || state == STATE_REPLY;
  assign reply_leaves = lost || !reply_busy || !source_live;
  assign reply_done = reply_due && reply_leaves;
  assign reply_sent = reply_done && !lost && !reply_busy;

  always_comb begin
    granted_hdr = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (source[slice]) begin
        granted_hdr = granted_hdr | snoop_hdr[slice];
      end
    end
  end

  always_comb begin
    code = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (owner[slice]) begin
        code = code | answer_code[slice];
      end
    end
  end

  function automatic logic [2:0] reply_opcode(input logic [1:0] answer);
    case (answer)
      2'd0: return OPCODE_SNOOP_MISS;
      2'd1: return OPCODE_SNOOP_HIT;
      default: return OPCODE_SNOOP_RETRY;
    endcase
  endfunction

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      snoop_grant <= '0;
      query_load <= '0;
      reply_load <= '0;
      last_source <= '0;
    end else begin
      snoop_grant <= '0;
      query_load <= '0;
      reply_load <= reply_sent ? source : 4'b0000;
      case (state)
        STATE_IDLE: begin
          if (|snoop_offer) begin
            state <= STATE_GRANT;
            snoop_grant <= pick;
            last_source <= pick_index;
          end
        end
        STATE_GRANT: state <= STATE_ROW;
        STATE_ROW: state <= STATE_LOOKUP;
        STATE_LOOKUP: begin
          if (!taken) begin
            state <= STATE_IDLE;
          end else if (refused) begin
            state <= reply_leaves ? STATE_IDLE : STATE_REPLY;
          end else begin
            state <= STATE_ANSWER;
            query_load <= 4'b0001 << lookup_row.link;
          end
        end
        STATE_ANSWER: begin
          if (answered) begin
            state <= reply_leaves ? STATE_IDLE : STATE_REPLY;
          end
        end
        STATE_REPLY: begin
          if (reply_leaves) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Snoop header. The slice holds an offered snoop unchanged until it is taken, and after a withdrawal it can't
  // offer a new one for several cycles (its link restarts from zero credits), so the header seen in the grant
  // cycle is the one transferred a cycle later. Taking it here lets the row be found before the lookup.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      source <= pick;
    end
    if (state == STATE_GRANT) begin
      header <= granted_hdr;
    end
    if (state == STATE_ROW) begin
      row <= bucket_row(line_bucket(header[LINE_WIDTH-1:0]));
    end
    source_lost <= state != STATE_IDLE && lost;
  end

  assign lookup_valid = state == STATE_LOOKUP;
  assign lookup_row_index = row;
  assign query_hdr = header;

  // reply header
  always_ff @(posedge clk) begin
    if (state == STATE_LOOKUP) begin
      owner <= 4'b0001 << lookup_row.link;
      reply_hdr <= {header[47:43],
                    memory_test && (~|lookup_row.fail_hold) && !lookup_row.move_hold && link_live[lookup_row.link]
                      ? OPCODE_SNOOP_MISS : OPCODE_SNOOP_RETRY,
                    header[LINE_WIDTH-1:0]};
    end else if (state == STATE_ANSWER) begin
      reply_hdr <= {header[47:43], reply_opcode(code), header[LINE_WIDTH-1:0]};
    end
  end

endmodule
